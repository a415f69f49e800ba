# ============================================================================
# Makefile -- physical flow of the chip, stage by stage
# ============================================================================

SHELL    := /bin/bash
THREADS  ?= 8
BUILD    := build
STAGES   := $(BUILD)/stages
STAMPS   := $(BUILD)/stamps
REPORTS  := $(BUILD)/reports
ORFS     := $(BUILD)/flow
RESULTS  := $(ORFS)/results/ihp-sg13g2/erlcorr/base
SCRATCH  := $(BUILD)/signoff

OPENROAD := PROJECT_ROOT=$(CURDIR) openroad -no_init -exit -threads $(THREADS)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/func.sdc constraints/scan.sdc constraints/crossings.sdc
VIEWS    := flow/views.tcl

.PHONY: ci bench mutants coverage views port-margins signoff all synth floorplan scan pdn place stitch detail repair cts scan-hold groute droute eco eco-scan clock-fanout final gds signoff-early \
        check-floorplan check-floorplan-bad ci-flow image clean FORCE
.DELETE_ON_ERROR:

all: repair

# ----------------------------------------------------------------------------
# Content stamps: a stage is redone only when the text of an input changes
# ----------------------------------------------------------------------------

define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk)
$(STAMPS)/floorplan.sum: $(STAGES)/1_synth.v FORCE
	$(call stamp,$(STAGES)/1_synth.v flow/floorplan.tcl flow/array_group.tcl $(VIEWS))
$(STAMPS)/scan.sum: $(STAGES)/2_floorplan.odb FORCE
	$(call stamp,$(STAGES)/2_floorplan.odb flow/scan.tcl $(VIEWS))
$(STAMPS)/pdn.sum: $(STAGES)/3_scan.odb FORCE
	$(call stamp,$(STAGES)/3_scan.odb flow/pdn.tcl $(VIEWS))
$(STAMPS)/place.sum: $(STAGES)/4_pdn.odb FORCE
	$(call stamp,$(STAGES)/4_pdn.odb flow/place.tcl flow/array_group.tcl $(VIEWS) $(SDC))
$(STAMPS)/stitch.sum: $(STAGES)/5_1_place_global.odb FORCE
	$(call stamp,$(STAGES)/5_1_place_global.odb flow/stitch.tcl $(VIEWS) $(SDC))
$(STAMPS)/detail.sum: $(STAGES)/5_2_scan_stitch.odb FORCE
	$(call stamp,$(STAGES)/5_2_scan_stitch.odb flow/detail.tcl flow/array_group.tcl $(VIEWS))
$(STAMPS)/repair.sum: $(STAGES)/5_3_place_detail.odb FORCE
	$(call stamp,$(STAGES)/5_3_place_detail.odb flow/repair.tcl flow/array_group.tcl $(VIEWS) $(SDC))
$(STAMPS)/cts.sum: $(STAGES)/6_repair.odb FORCE
	$(call stamp,$(STAGES)/6_repair.odb flow/cts.tcl flow/array_group.tcl $(VIEWS) $(SDC))
$(STAMPS)/scan_hold.sum: $(STAGES)/7_1_cts.odb FORCE
	$(call stamp,$(STAGES)/7_1_cts.odb flow/scan_hold.tcl flow/array_group.tcl $(VIEWS) $(SDC))
$(STAMPS)/groute.sum: $(STAGES)/7_2_scan_hold.odb FORCE
	$(call stamp,$(STAGES)/7_2_scan_hold.odb flow/global_route.tcl flow/decap.tcl flow/array_group.tcl $(VIEWS) $(SDC))
$(STAMPS)/droute.sum: $(STAGES)/8_1_global_route.odb FORCE
	$(call stamp,$(STAGES)/8_1_global_route.odb flow/detail_route.tcl flow/decap.tcl $(VIEWS))
$(STAMPS)/eco.sum: $(STAGES)/8_2_detail_route.odb FORCE
	$(call stamp,$(STAGES)/8_2_detail_route.odb flow/eco.tcl flow/decap.tcl $(VIEWS) $(SDC))
$(STAMPS)/eco_scan.sum: $(STAGES)/9_eco.odb FORCE
	$(call stamp,$(STAGES)/9_eco.odb flow/eco_scan.tcl flow/eco.tcl flow/decap.tcl $(VIEWS) $(SDC))
$(STAMPS)/clock_fanout.sum: $(STAGES)/9_1_eco_scan.odb FORCE
	$(call stamp,$(STAGES)/9_1_eco_scan.odb flow/clock_fanout.tcl flow/decap.tcl $(VIEWS))
$(STAMPS)/final.sum: $(STAGES)/9_2_clock_fanout.odb FORCE
	$(call stamp,$(STAGES)/9_2_clock_fanout.odb flow/trunk_width.py flow/final.tcl $(VIEWS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(STAGES)/1_synth.v

# ORFS writes 1_2_yosys.v; sign-off reads the netlist as 1_synth.v
$(STAGES)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(STAGES) $(REPORTS)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ORFS) NUM_CORES=$(THREADS) \
	  do-yosys-canonicalize do-yosys > $(REPORTS)/1_synth.log 2>&1 \
	  || { tail -20 $(REPORTS)/1_synth.log; exit 1; }
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $(RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid, placement, repair
# ----------------------------------------------------------------------------

floorplan: $(STAGES)/2_floorplan.odb
scan:      $(STAGES)/3_scan.odb
pdn:       $(STAGES)/4_pdn.odb
place:     $(STAGES)/5_1_place_global.odb
stitch:    $(STAGES)/5_2_scan_stitch.odb
detail:    $(STAGES)/5_3_place_detail.odb
repair:    $(STAGES)/6_repair.odb
cts:       $(STAGES)/7_1_cts.odb
scan-hold: $(STAGES)/7_2_scan_hold.odb
groute:    $(STAGES)/8_1_global_route.odb
droute:    $(STAGES)/8_2_detail_route.odb
eco:       $(STAGES)/9_eco.odb
eco-scan:  $(STAGES)/9_1_eco_scan.odb
clock-fanout: $(STAGES)/9_2_clock_fanout.odb
final:     $(STAGES)/final.odb

$(STAGES)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	NETLIST=$(STAGES)/1_synth.v OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl > $(REPORTS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(REPORTS)/2_floorplan.log; exit 1; }

$(STAGES)/3_scan.odb: $(STAMPS)/scan.sum
	IN_DB=$(STAGES)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/scan.tcl > $(REPORTS)/3_scan.log 2>&1 \
	  || { tail -20 $(REPORTS)/3_scan.log; exit 1; }

$(STAGES)/4_pdn.odb: $(STAMPS)/pdn.sum
	IN_DB=$(STAGES)/3_scan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl > $(REPORTS)/4_pdn.log 2>&1 \
	  || { tail -20 $(REPORTS)/4_pdn.log; exit 1; }

$(STAGES)/5_1_place_global.odb: $(STAMPS)/place.sum
	IN_DB=$(STAGES)/4_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl > $(REPORTS)/5_1_place_global.log 2>&1 \
	  || { tail -20 $(REPORTS)/5_1_place_global.log; exit 1; }

$(STAGES)/5_2_scan_stitch.odb: $(STAMPS)/stitch.sum
	IN_DB=$(STAGES)/5_1_place_global.odb OUT_DB=$@ $(OPENROAD) flow/stitch.tcl > $(REPORTS)/5_2_scan_stitch.log 2>&1 \
	  || { tail -20 $(REPORTS)/5_2_scan_stitch.log; exit 1; }

$(STAGES)/5_3_place_detail.odb: $(STAMPS)/detail.sum
	IN_DB=$(STAGES)/5_2_scan_stitch.odb OUT_DB=$@ $(OPENROAD) flow/detail.tcl > $(REPORTS)/5_3_place_detail.log 2>&1 \
	  || { tail -20 $(REPORTS)/5_3_place_detail.log; exit 1; }

$(STAGES)/6_repair.odb: $(STAMPS)/repair.sum
	IN_DB=$(STAGES)/5_3_place_detail.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/6_repair \
	  $(OPENROAD) flow/repair.tcl > $(REPORTS)/6_repair.log 2>&1 \
	  || { tail -20 $(REPORTS)/6_repair.log; exit 1; }

$(STAGES)/7_1_cts.odb: $(STAMPS)/cts.sum
	IN_DB=$(STAGES)/6_repair.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/7_1_cts \
	  $(OPENROAD) flow/cts.tcl > $(REPORTS)/7_1_cts.log 2>&1 \
	  || { tail -20 $(REPORTS)/7_1_cts.log; exit 1; }

$(STAGES)/7_2_scan_hold.odb: $(STAMPS)/scan_hold.sum
	IN_DB=$(STAGES)/7_1_cts.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/7_2_scan_hold \
	  $(OPENROAD) flow/scan_hold.tcl > $(REPORTS)/7_2_scan_hold.log 2>&1 \
	  || { tail -20 $(REPORTS)/7_2_scan_hold.log; exit 1; }

$(STAGES)/8_1_global_route.odb: $(STAMPS)/groute.sum
	IN_DB=$(STAGES)/7_2_scan_hold.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/8_1_global_route \
	  $(OPENROAD) flow/global_route.tcl > $(REPORTS)/8_1_global_route.log 2>&1 \
	  || { tail -20 $(REPORTS)/8_1_global_route.log; exit 1; }

$(STAGES)/8_2_detail_route.odb: $(STAMPS)/droute.sum
	IN_DB=$(STAGES)/8_1_global_route.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/8_2_detail_route \
	  $(OPENROAD) flow/detail_route.tcl > $(REPORTS)/8_2_detail_route.log 2>&1 \
	  || { tail -20 $(REPORTS)/8_2_detail_route.log; exit 1; }

# ----------------------------------------------------------------------------
# ECO on the routed database, final database and netlist
# ----------------------------------------------------------------------------

$(STAGES)/9_eco.odb: $(STAMPS)/eco.sum
	IN_DB=$(STAGES)/8_2_detail_route.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/9_eco \
	  $(OPENROAD) flow/eco.tcl > $(REPORTS)/9_eco.log 2>&1 \
	  || { tail -20 $(REPORTS)/9_eco.log; exit 1; }

$(STAGES)/9_1_eco_scan.odb: $(STAMPS)/eco_scan.sum
	IN_DB=$(STAGES)/9_eco.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/9_1_eco_scan \
	  $(OPENROAD) flow/eco_scan.tcl > $(REPORTS)/9_1_eco_scan.log 2>&1 \
	  || { tail -20 $(REPORTS)/9_1_eco_scan.log; exit 1; }

$(STAGES)/9_2_clock_fanout.odb: $(STAMPS)/clock_fanout.sum
	IN_DB=$(STAGES)/9_1_eco_scan.odb OUT_DB=$@ REPORT_DIR=$(REPORTS)/9_2_clock_fanout \
	  $(OPENROAD) flow/clock_fanout.tcl > $(REPORTS)/9_2_clock_fanout.log 2>&1 \
	  || { tail -20 $(REPORTS)/9_2_clock_fanout.log; exit 1; }

$(STAGES)/final.odb: $(STAMPS)/final.sum
	IN_DB=$(STAGES)/9_2_clock_fanout.odb OUT_DB=$(STAGES)/9_3_trunk_width.odb \
	  openroad -python -exit -no_init flow/trunk_width.py > $(REPORTS)/9_3_trunk_width.log 2>&1 \
	  || { tail -20 $(REPORTS)/9_3_trunk_width.log; exit 1; }
	IN_DB=$(STAGES)/9_3_trunk_width.odb OUT_DB=$@ OUT_DEF=$(STAGES)/final.def OUT_NETLIST=$(STAGES)/final.v \
	  $(OPENROAD) flow/final.tcl > $(REPORTS)/final.log 2>&1 \
	  || { tail -20 $(REPORTS)/final.log; exit 1; }
$(STAGES)/final.def $(STAGES)/final.v: $(STAGES)/final.odb

# The kit's seal ring at the die's size, then stream, seal ring and fill
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds: $(STAGES)/final.gds
$(STAGES)/final.gds: $(STAGES)/final.odb flow/finish_gds.py
	side=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(STAGES)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$side -rd height=$$side -rd output=$(STAGES)/sealring.gds > $(REPORTS)/final_gds.log 2>&1 \
	  || { tail -20 $(REPORTS)/final_gds.log; exit 1; }
	klayout -b -r flow/finish_gds.py -rd def_file=$(STAGES)/final.def -rd seal_file=$(STAGES)/sealring.gds \
	  -rd out_file=$@ >> $(REPORTS)/final_gds.log 2>&1 || { tail -20 $(REPORTS)/final_gds.log; exit 1; }
	grep '^\[' $(REPORTS)/final_gds.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF_DB ?= $(STAGES)/6_repair.odb

signoff-early: $(SIGNOFF_DB)
	signoff run signoff/erlcorr.toml --early $(SIGNOFF_DB) --out $(SCRATCH)/early -j $(THREADS)

check-floorplan: $(SIGNOFF_DB)
	DB=$(SIGNOFF_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Must fail, on the swapped pads, the turned SRAM and the Metal3 strap, and
# on nothing else
check-floorplan-bad: $(SIGNOFF_DB)
	@mkdir -p $(REPORTS)
	-DB=$(SIGNOFF_DB) CASE=tests/cases/bad_floorplan.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(REPORTS)/check_floorplan_bad.log 2>&1
	grep '^FAIL' $(REPORTS)/check_floorplan_bad.log
	grep -q '^FAIL pads on the south edge' $(REPORTS)/check_floorplan_bad.log
	grep -q '^FAIL u_long_acc.u_bank_0.u_mem in bank row 0 is R0' $(REPORTS)/check_floorplan_bad.log
	grep -q '^FAIL VDD has a wire on Metal3 at' $(REPORTS)/check_floorplan_bad.log
	grep -q '^check_floorplan: 3 failures' $(REPORTS)/check_floorplan_bad.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Worst setup and hold slack at each port, on sign-off's parasitics
port-margins: $(STAGES)/final.odb
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/port_margins.rpt
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  DB=$(STAGES)/final.odb CORNER=$${corner%%:*} SPEF=$(FULL_RUN)/parasitics/$${corner#*:}.spef \
	    $(OPENROAD) scripts/port_margins.tcl > $(REPORTS)/port_margins_$${corner%%:*}.log 2>&1 \
	    || { tail -20 $(REPORTS)/port_margins_$${corner%%:*}.log; exit 1; }; \
	  grep '^PORT ' $(REPORTS)/port_margins_$${corner%%:*}.log >> $(REPORTS)/port_margins.rpt; \
	done
	test $$(wc -l < $(REPORTS)/port_margins.rpt) -eq $$(( 3 * 38 ))

VIEWS_OUT := $(BUILD)/views

views: $(STAGES)/final.odb $(STAGES)/final.gds bonding-list power-report port-margins
	@mkdir -p $(VIEWS_OUT)/reports
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  IN_DB=$(STAGES)/final.odb CORNER=$${corner%%:*} SPEF=$(FULL_RUN)/parasitics/$${corner#*:}.spef OUT_DIR=$(VIEWS_OUT) \
	    $(OPENROAD) flow/handoff.tcl > $(REPORTS)/handoff_$${corner%%:*}.log 2>&1 \
	    || { tail -20 $(REPORTS)/handoff_$${corner%%:*}.log; exit 1; }; \
	done
	IN_DB=$(STAGES)/final.odb CORNER=typ MODE=scan OUT_DIR=$(VIEWS_OUT) \
	  $(OPENROAD) flow/handoff.tcl > $(REPORTS)/handoff_scan.log 2>&1 \
	  || { tail -20 $(REPORTS)/handoff_scan.log; exit 1; }
	cp $(STAGES)/final.gds $(VIEWS_OUT)/erlcorr.gds
	cp $(REPORTS)/bonding_list.csv $(VIEWS_OUT)/
	cp $(REPORTS)/power.rpt $(REPORTS)/port_margins.rpt $(VIEWS_OUT)/reports/
	cp $(FULL_RUN)/ir/VDD.log $(FULL_RUN)/ir/VSS.log $(FULL_RUN)/ir/*.voltage.csv $(FULL_RUN)/ir/*.current.csv \
	  $(VIEWS_OUT)/reports/
	-$(MAKE) current-density
	cp $(REPORTS)/current_density.rpt $(VIEWS_OUT)/reports/
	tail -1 $(VIEWS_OUT)/reports/current_density.rpt | grep '^\(PASS\|FAIL\) current_density:'
	cd $(VIEWS_OUT) && ls -1 erlcorr.gds erlcorr.lef erlcorr_{slow,typ,fast}.lib erlcorr.v erlcorr_physical.v \
	  erlcorr_{slow,typ,fast}.spef erlcorr_func.sdc erlcorr_scan.sdc bonding_list.csv reports/power.rpt \
	  reports/VDD.log reports/VSS.log reports/current_density.rpt

# ----------------------------------------------------------------------------
# Whole sign-off: every check of the command, then the project's own
# ----------------------------------------------------------------------------

# The project's checks run whatever the command's verdict, and the target
# fails if either does. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv after a change that moves them.
SIGNOFF_FLAGS ?=

signoff: $(STAGES)/final.odb $(STAGES)/final.gds power-sources
	signoff run signoff/erlcorr.toml -j $(THREADS) $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) -k checks; checks=$$?; \
	exit $$(( verdict != 0 || checks != 0 ))

# ----------------------------------------------------------------------------
# Project checks on the final database and netlist
# ----------------------------------------------------------------------------

FINAL_DB  := $(STAGES)/final.odb
NETLIST   ?= $(STAGES)/final.v
FULL_RUN  := $(SCRATCH)/erlcorr
CHECKS    := check-final clock-tree current-density bonding-list power-sources scan-flush reset-x wide-space
BAD_CHECKS := check-floorplan-bad clock-tree-bad clock-tree-narrow-bad current-density-cases bonding-list-bad scan-flush-bad reset-x-bad \
              wide-space-bad

.PHONY: checks $(CHECKS) $(BAD_CHECKS)

checks: $(CHECKS) $(BAD_CHECKS)

check-final: $(FINAL_DB)
	DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

clock-tree: $(FINAL_DB)
	DB=$(FINAL_DB) SPEF=$(FULL_RUN)/parasitics/slow_1p08V_125C.spef $(OPENROAD) scripts/clock_tree.tcl

clock-tree-bad: $(FINAL_DB)
	@mkdir -p $(REPORTS)
	! DB=$(FINAL_DB) CASE=tests/cases/bad_clock_tree.tcl $(OPENROAD) scripts/clock_tree.tcl > $(REPORTS)/clock_tree_bad.log 2>&1
	grep -q '^FAIL trunk nets without a rule of twice the minimum width and spacing: 1 ' $(REPORTS)/clock_tree_bad.log
	grep -q '^FAIL trunk nets with segments under twice the minimum width: ' $(REPORTS)/clock_tree_bad.log
	tail -1 $(REPORTS)/clock_tree_bad.log | grep -q '^FAIL clock_tree: '

# Must fail on a narrow trunk segment outside any pin's cell, and on
# nothing about the rule
clock-tree-narrow-bad: $(FINAL_DB)
	@mkdir -p $(REPORTS)
	! DB=$(FINAL_DB) CASE=tests/cases/bad_clock_tree_narrow.tcl $(OPENROAD) scripts/clock_tree.tcl > $(REPORTS)/clock_tree_narrow_bad.log 2>&1
	grep -Eq '^\S+ +Metal3 +0\.200 .* outside$$' $(REPORTS)/clock_tree_narrow_bad.log
	! grep -q '^FAIL trunk nets without a rule' $(REPORTS)/clock_tree_narrow_bad.log
	tail -1 $(REPORTS)/clock_tree_narrow_bad.log | grep -q '^FAIL clock_tree: '

# The IR solver's network of each rail at the workload's peak, from
# sign-off's power per instance, then every wire and via against the LEF
PYTHON3 ?= /usr/bin/python3
NETWORK := $(REPORTS)/pg_network

current-density: $(FINAL_DB)
	@mkdir -p $(NETWORK)
	for net in VDD VSS; do \
	  DB=$(FINAL_DB) NET=$$net OUT=$(NETWORK)/$$net INSTANCES=$(FULL_RUN)/power/instances.tsv \
	    FEEDS=signoff/erlcorr.power.toml $(OPENROAD) scripts/pg_network.tcl > $(NETWORK)/$$net.log 2>&1; \
	  grep -q '^wrote ' $(NETWORK)/$$net.log || { tail -20 $(NETWORK)/$$net.log; exit 1; }; \
	done
	$(PYTHON3) scripts/current_density.py --network $(NETWORK) --signoff $(FULL_RUN)/ir VDD VSS \
	  > $(REPORTS)/current_density.rpt 2>&1; status=$$?; sed -n '/^VDD:/,$$p' $(REPORTS)/current_density.rpt; exit $$status

# Hand case: a rail under three cells, fed at one end. The first segment
# carries two and a half cells' current, which the reading through the
# solver's terminals misses. Twice the current, a cut feed, a missing feed,
# an unknown cell and an unjoined sink must fail.
CURRENT_CASE := tests/cases/current_density_rail
CURRENT_OUT  := $(REPORTS)/current_density_cases

current-density-cases:
	@rm -rf $(CURRENT_OUT)
	@for variant in over island unfed unknown unjoined; do \
	  mkdir -p $(CURRENT_OUT)/$$variant; cp $(CURRENT_CASE)/VSS.shapes.tsv $(CURRENT_OUT)/$$variant/; \
	done
	$(PYTHON3) scripts/current_density.py --network $(CURRENT_CASE) VSS > $(CURRENT_OUT)/rail.log 2>&1
	grep -q '^  worst Metal1 rail   0.592 of 60% of the LEF limit, 0.1562 mA against 0.2640, Metal1 rail 0.44 um wide, x 0.000 to 2.000 ' $(CURRENT_OUT)/rail.log
	grep -q '^  worst pin finger    0.453 of 60% of the LEF limit, 0.0625 mA against 0.1380, Metal1 0.23 um wide, pin of cell_d ' $(CURRENT_OUT)/rail.log
	grep -q '^  worst via           0.391 of 60% of the LEF limit, 0.0937 mA per cut against 0.2400, Via1 x 2 cuts' $(CURRENT_OUT)/rail.log
	$(PYTHON3) scripts/current_density.py --network $(CURRENT_CASE) --through-terminals VSS > $(CURRENT_OUT)/terminals.log 2>&1
	grep -q '^  worst Metal1 rail   0.00[0-9] of 60% of the LEF limit, 0.000[0-9] mA' $(CURRENT_OUT)/terminals.log
	sed 's/DC 5.000e-05/DC 1.000e-04/' $(CURRENT_CASE)/VSS.sp > $(CURRENT_OUT)/over/VSS.sp
	! $(PYTHON3) scripts/current_density.py --network $(CURRENT_OUT)/over VSS > $(CURRENT_OUT)/over.log 2>&1
	grep -q '^FAIL VSS: wires and vias above 60% of the limit at 1.25 times the current: 1, worst Metal1 rail 0.44 um wide, x 0.000 to 2.000 at (1.000, 10.000) 1.184' $(CURRENT_OUT)/over.log
	sed '/^R6 /d' $(CURRENT_CASE)/VSS.sp > $(CURRENT_OUT)/island/VSS.sp
	! $(PYTHON3) scripts/current_density.py --network $(CURRENT_OUT)/island VSS > $(CURRENT_OUT)/island.log 2>&1
	grep -q '^FAIL VSS: 5 nodes draw current with no path to a feed' $(CURRENT_OUT)/island.log
	sed '/^V0 /d' $(CURRENT_CASE)/VSS.sp > $(CURRENT_OUT)/unfed/VSS.sp
	! $(PYTHON3) scripts/current_density.py --network $(CURRENT_OUT)/unfed VSS > $(CURRENT_OUT)/unfed.log 2>&1
	grep -q 'holds no voltage source' $(CURRENT_OUT)/unfed.log
	sed 's/Sink for cell_c/Sink for cell_x/' $(CURRENT_CASE)/VSS.sp > $(CURRENT_OUT)/unknown/VSS.sp
	! $(PYTHON3) scripts/current_density.py --network $(CURRENT_OUT)/unknown VSS > $(CURRENT_OUT)/unknown.log 2>&1
	grep -q '^FAIL VSS: terminal ITermNode_Metal1_3000_10000 of cell_x matches no cell in the shapes' $(CURRENT_OUT)/unknown.log
	sed '/^R1[01] /d' $(CURRENT_CASE)/VSS.sp > $(CURRENT_OUT)/unjoined/VSS.sp
	! $(PYTHON3) scripts/current_density.py --network $(CURRENT_OUT)/unjoined VSS > $(CURRENT_OUT)/unjoined.log 2>&1
	grep -q '^FAIL VSS: sink at ITermNode_Metal1_3000_10000 (cell_c) is joined to no node' $(CURRENT_OUT)/unjoined.log
	@echo "current-density cases: the hand figure is found, the terminal reading misses it, and five bad inputs fail"

bonding-list: $(FINAL_DB)
	@mkdir -p $(REPORTS)
	DB=$(FINAL_DB) OUT=$(REPORTS)/bonding_list.csv $(OPENROAD) scripts/bonding_list.tcl

# Must fail on a missing and an unconnected bond pad, then on two supply
# pads swapped against the pad table
bonding-list-bad: $(FINAL_DB)
	@mkdir -p $(REPORTS)
	! DB=$(FINAL_DB) OUT=$(REPORTS)/bonding_list_bad.csv CASE=tests/cases/bad_bonding_list.tcl \
	  $(OPENROAD) scripts/bonding_list.tcl > $(REPORTS)/bonding_list_bad.log 2>&1
	grep -q '^FAIL pad u_pad_rx_clk.u_cell has no bond pad' $(REPORTS)/bonding_list_bad.log
	grep -q '^FAIL bond pad of u_pad_spi_sclk.u_cell carries no signal' $(REPORTS)/bonding_list_bad.log
	tail -1 $(REPORTS)/bonding_list_bad.log | grep -q '^FAIL bonding_list: 2 failures'
	! DB=$(FINAL_DB) OUT=$(REPORTS)/bonding_list_swap.csv CASE=tests/cases/bad_bonding_list_swap.tcl \
	  $(OPENROAD) scripts/bonding_list.tcl > $(REPORTS)/bonding_list_swap.log 2>&1
	grep -q '^FAIL south site 5: u_pad_vss_s0.g_pad.u_cell stands where the pad table places VDD' $(REPORTS)/bonding_list_swap.log
	grep -q '^FAIL south site 6: u_pad_vdd_s0.g_pad.u_cell stands where the pad table places VSS' $(REPORTS)/bonding_list_swap.log
	tail -1 $(REPORTS)/bonding_list_swap.log | grep -q '^FAIL bonding_list: 2 failures'

# Power by rail and unit on sign-off's activity. The peak window comes from
# the whole sign-off run. The whole workload comes from sign-off's power
# check run again without the window, whose figure is in its own log.
RUN ?= commit $(shell git rev-parse --short HEAD)
WORKLOAD_RUN := $(SCRATCH)/workload

.PHONY: power-report
power-report: $(REPORTS)/power.rpt
$(REPORTS)/power.rpt: $(FINAL_DB) $(WORKLOAD_RUN)/activity/activity.tcl scripts/power_report.tcl
	@mkdir -p $(REPORTS)
	DB=$(FINAL_DB) SPEF=$(FULL_RUN)/parasitics/typ_1p20V_25C.spef PEAK=$(FULL_RUN)/activity/activity.tcl \
	  WORKLOAD=$(WORKLOAD_RUN)/activity/activity.tcl RUN="$(RUN)" OUT=$@ $(OPENROAD) scripts/power_report.tcl

$(WORKLOAD_RUN)/activity/activity.tcl: $(FINAL_DB)
	@mkdir -p $(SCRATCH) $(REPORTS)
	sed '/^from_ns *=/d; /^to_ns *=/d' signoff/erlcorr.toml > $(SCRATCH)/workload.toml
	test $$(( $$(wc -l < signoff/erlcorr.toml) - $$(wc -l < $(SCRATCH)/workload.toml) )) -eq 2
	signoff run $(SCRATCH)/workload.toml --only power --out $(WORKLOAD_RUN) -j $(THREADS) \
	  | tee $(REPORTS)/power_workload.log
	grep -q '^SIGNOFF PARTIAL' $(REPORTS)/power_workload.log

# Sign-off's feed points, compared with the committed copy by its check 'rebuilt'
power-sources: $(REPORTS)/power_sources.toml
$(REPORTS)/power_sources.toml: $(FINAL_DB) scripts/power_sources.tcl
	@mkdir -p $(REPORTS)
	DB=$(FINAL_DB) OUT=$@ $(OPENROAD) scripts/power_sources.tcl

scan-flush: $(NETLIST)
	python3 scripts/scan_flush.py $(NETLIST) --work $(BUILD)/gatesim/scan_flush

# Must fail on chain 7 alone
scan-flush-bad: $(NETLIST)
	@mkdir -p $(REPORTS)
	-python3 scripts/scan_flush.py $(NETLIST) --case tests/cases/scan_break.sed \
	  --work $(BUILD)/gatesim/scan_flush_bad > $(REPORTS)/scan_flush_bad.log 2>&1
	tail -1 $(REPORTS)/scan_flush_bad.log
	grep -q '^FAIL scan flush: chain 7,' $(REPORTS)/scan_flush_bad.log

reset-x: $(NETLIST)
	python3 scripts/reset_x.py $(NETLIST) --work $(BUILD)/gatesim/reset_x

# Must fail on ctl_noise_on alone
reset-x-bad: $(NETLIST)
	@mkdir -p $(REPORTS)
	-python3 scripts/reset_x.py $(NETLIST) --case tests/cases/reset_x_noise.sed \
	  --work $(BUILD)/gatesim/reset_x_bad > $(REPORTS)/reset_x_bad.log 2>&1
	tail -1 $(REPORTS)/reset_x_bad.log
	grep -q '^FAIL reset X: ctl_noise_on unknown after reset' $(REPORTS)/reset_x_bad.log

# TopMetal2 space beside lines wider than 5 um (TM2.bR). The kit's KLayout
# deck runs this rule but misses two wide lines side by side, as in the
# first miss of the case below.
wide-space: $(STAGES)/final.gds
	klayout -b -r scripts/wide_space.py -rd gds_file=$(STAGES)/final.gds -rd top=erlcorr

# Must fail on the two narrow spaces beside wide lines, and on nothing else
WIDE_CASE := $(REPORTS)/wide_space_lines

wide-space-bad:
	@mkdir -p $(REPORTS)
	klayout -b -r tests/cases/wide_space_lines.py -rd out_file=$(WIDE_CASE).gds
	! klayout -b -r scripts/wide_space.py -rd gds_file=$(WIDE_CASE).gds -rd top=erlcorr > $(WIDE_CASE).log 2>&1
	grep '^TM2.bR' $(WIDE_CASE).log
	grep -q '^TM2.bR at (50.00, 11.50): space 3.000 um beside a wide line over 100.00 um$$' $(WIDE_CASE).log
	grep -q '^TM2.bR at (230.00, 11.50): space 3.000 um beside a wide line over 60.00 um$$' $(WIDE_CASE).log
	tail -1 $(WIDE_CASE).log | grep -q '^FAIL wide_space: 2 spaces'

# Synthesis to placement, early sign-off and the floorplan check. The
# check runs on the legal placement, where the SRAM keep-outs hold.
ci-flow:
	$(MAKE) detail
	$(MAKE) signoff-early check-floorplan check-floorplan-bad SIGNOFF_DB=$(STAGES)/5_3_place_detail.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Testbench, mutants and coverage in sign-off, then the flow to a legal
# placement
ci:
	$(MAKE) bench
	$(MAKE) current-density-cases
	$(MAKE) ci-flow

bench:
	signoff run signoff/erlcorr.toml --only lock,design,bench,mutants,coverage --out $(SCRATCH)/function -j $(THREADS)

coverage:
	signoff run signoff/erlcorr.toml --only coverage --out $(SCRATCH)/coverage -j $(THREADS)

# ----------------------------------------------------------------------------
# Picture of the routed chip
# ----------------------------------------------------------------------------

image: $(STAGES)/final.odb
	IN_DB=$< IMAGE=doc/routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/save_image.tcl

clean:
	rm -rf $(STAGES) $(STAMPS) $(REPORTS) $(ORFS) $(SCRATCH)

# ============================================================================
# erlcorr.toml -- sign-off configuration of the chip
# ============================================================================

include = "signoff/erlcorr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/erlcorr/base/1_synth.v"
odb   = "build/stages/6_final.odb"
gds   = "build/stages/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/scan.sdc"]

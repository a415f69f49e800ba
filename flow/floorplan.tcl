# ============================================================================
# floorplan.tcl -- die, pad ring, SRAM placement and rows
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design erlcorr
set_parasitic_estimates

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }

proc is_pad {inst} { return [[$inst getMaster] isPad] }

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Synthesis buffers go. Cells that the RTL instantiates by name stay.
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^_[0-9]+_$} [$inst getName]] && ![string match {*$*} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
remove_buffers
foreach inst $kept { $inst setDoNotTouch 0 }

# remove_buffers leaves those that drive a port. Here a port is the bond
# side of a pad, so the pad must drive it directly.
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set pad_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    foreach moved [$pad_net getITerms] {
      $moved disconnect
      $moved connect $port_net
    }
    odb::dbNet_destroy $pad_net
  }
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set utilization   0.56
set site_width    0.48
set row_height    3.78
set seal_and_bond 140.0
set pad_depth     180.0
set ring_space    70.0

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
# Sides are whole multiples of both the site width and the row height
set grid      30.24
set core_side [expr {ceil($core_side / $grid) * $grid}]
set edge      [expr {$seal_and_bond + $pad_depth + $ring_space}]
set die_side  [expr {ceil(($core_side + 2 * $edge) / 10.0) * 10.0}]
set core_x0   [expr {round(($die_side - $core_side) / 2 / $site_width) * $site_width}]
set core_y0   [expr {round(($die_side - $core_side) / 2 / $row_height) * $row_height}]
set core_x1   [expr {$core_x0 + $core_side}]
set core_y1   [expr {$core_y0 + $core_side}]

puts [format "FLOORPLAN cell_area %.0f macro_area %.0f core %.2f die %.1f" \
  $cell_area $macro_area $core_side $die_side]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# Sites of each edge in the order of the pad table, bus bits as _<bit>
set west  {vdd_w0 vss_w0 rx_data_0 rx_data_1 vdd_w1 vss_w1 rx_data_2 rx_data_3
           rx_data_4 iovdd_w rx_data_5 rx_data_6 iovss_w rx_data_7 rx_data_8 rx_data_9}
set north {rx_data_10 rx_data_11 rx_data_12 vdd_n rx_data_13 rx_data_14 rx_data_15 iovdd_n
           iovss_n rx_data_16 rx_data_17 rx_data_18 vss_n rx_data_19 rx_data_20 rx_data_21}
set east  {rx_data_22 rx_data_23 vdd_e ctl_sync ctl_noise_on ctl_noise_high ctl_load iovdd_e
           iovss_e out_clk out_frame out_data_3 out_data_2 out_data_1 out_data_0 vss_e}
set south {irq spi_miso spi_mosi spi_cs_n spi_sclk vdd_s0 vss_s0 clk
           vdd_s1 vss_s1 rx_clk iovdd_s iovss_s rst_n test_mode scan_en}

# The kit cell inside each pad wrapper
proc pad_cells {names} {
  set cells {}
  foreach name $names {
    set found {}
    foreach inst [$::block getInsts] {
      if {[is_pad $inst] && [regexp "^u_pad_${name}\[./\]" [$inst getName]]} { lappend found [$inst getName] }
    }
    if {[llength $found] != 1} { error "pad u_pad_$name: [llength $found] kit cells found" }
    lappend cells [lindex $found 0]
  }
  return $cells
}

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $seal_and_bond

# The placer fills west and east rows upwards and north and south rows to the east
place_pads -row IO_WEST  [pad_cells $west]
place_pads -row IO_NORTH [pad_cells $north]
place_pads -row IO_EAST  [pad_cells [lreverse $east]]
place_pads -row IO_SOUTH [pad_cells [lreverse $south]]
place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} { place_io_fill -row $row {*}$io_fillers }
connect_by_abutment
set pad_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_names [$inst getName] }
}
place_bondpad -bond bondpad_70x70 $pad_names -offset {5.0 -70.0}
remove_io_rows

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set halo         10.0
set bank_channel 90.0
set bank_gap     10.0

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_sram {inst x y orient} {
  set x [expr {floor($x / $::site_width) * $::site_width}]
  set y [expr {floor($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Banks 4h+p: half h in the west or east column, phase p in row p from the south.
# Pins are on the bottom edge, so each pair of rows faces one channel.
set banks [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $banks] != 8} { error "expected 8 two-port SRAMs, found [llength $banks]" }
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set row_y [list $core_y0]
lappend row_y [expr {[lindex $row_y 0] + $bank_height + $bank_channel}]
lappend row_y [expr {[lindex $row_y 1] + $bank_height + $bank_gap}]
lappend row_y [expr {[lindex $row_y 2] + $bank_height + $bank_channel}]
set bank_top [expr {[lindex $row_y 3] + $bank_height}]

foreach inst $banks {
  if {![regexp {u_bank_([0-9]+)} [$inst getName] -> index]} { error "bank index missing in [$inst getName]" }
  set half  [expr {$index / 4}]
  set phase [expr {$index % 4}]
  set x [expr {$half == 0 ? $core_x0 : $core_x1 - $bank_width - 2 * $site_width}]
  set orient [expr {$phase % 2 == 0 ? "MX" : "R0"}]
  place_sram $inst $x [lindex $row_y $phase] $orient
}

# Frame buffer on the east edge beside the output pads, pins to the north
set singles [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $singles] != 2} { error "expected 2 single-port SRAMs, found [llength $singles]" }
foreach inst $singles {
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {[string match *frame_buffer* [$inst getName]]} {
    place_sram $inst [expr {$core_x1 - $width - 2 * $site_width}] [expr {$bank_top + 4 * $halo}] MX
  } elseif {[string match *table* [$inst getName]]} {
    set table_y [expr {$core_y1 - $height - 2 * $row_height}]
    place_sram $inst [expr {$core_x1 - $width - 2 * $site_width}] $table_y R0
  } else {
    error "single-port SRAM [$inst getName] is neither the table nor the frame buffer"
  }
}

# Rows stop a halo short of every SRAM
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Correlator array region
# ----------------------------------------------------------------------------

# Flat synthesis keeps the module path only in register names, so the
# group starts from the array's registers and takes in their logic
source $::env(PROJECT_ROOT)/flow/array_group.tcl
set array_flops {}
foreach inst [$block getInsts] {
  if {[string match u_array.* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend array_flops $inst }
}
set array_cells [concat $array_flops [grow_group $array_flops]]

set array_area 0.0
foreach inst $array_cells {
  set master [$inst getMaster]
  set array_area [expr {$array_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The region spans the core west of the solver SRAM, from the bank block
# upwards, at the placement density plus room for repair buffers
set solver_x      [expr {$core_x1 - [[[lindex $singles 0] getMaster] getWidth] / double($dbu) - 4 * $halo}]
set array_y0      [expr {$bank_top + 2 * $halo}]
set array_density 0.5
set array_height  [expr {$array_area / $array_density / ($solver_x - $core_x0)}]
set array_y1      [expr {min($array_y0 + $array_height, $core_y1)}]
puts [format "ARRAY cells %d area %.0f region %.1f x %.1f" \
  [llength $array_cells] $array_area [expr {$solver_x - $core_x0}] [expr {$array_y1 - $array_y0}]]

set region [odb::dbRegion_create $block array]
odb::dbBox_create $region [um $core_x0] [um $array_y0] [um $solver_x] [um $array_y1]
set group [odb::dbGroup_create $region array]
foreach inst $array_cells { $group addInst $inst }
puts "ARRAY group [llength [$group getInsts]] cells"

write_db $::env(OUT_DB)

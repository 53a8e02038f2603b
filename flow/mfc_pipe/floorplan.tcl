# mfc_pipe floorplan

# areas, each flop at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1} twin] } {
    set master [$db findMaster $twin]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    incr flops
  }
  set cell_area [expr { $cell_area + $area }]
}

# Taps stand at both ends of every row and about every tap distance along it, so the core
# is sized twice, the second time with the taps of the first.
set tap_master [$db findMaster $tap_cell]
set tap_area [expr { [ord::dbu_to_microns [$tap_master getWidth]] * $row_height }]
set taps 0
foreach round {1 2} {
  set core_area [expr { ($cell_area * (1 + $cell_growth) + $taps * $tap_area + $macro_area) / $utilization }]
  set rows [expr { round(sqrt($core_area * $aspect_ratio) / $row_height) }]
  set core_height [expr { $rows * $row_height }]
  set sites [expr { round($core_area / $core_height / $site_width) }]
  set core_width [expr { $sites * $site_width }]
  set taps [expr { $rows * (2 + int($core_width / $tap_distance)) }]
}
puts [format "floorplan: cells %.0f um2 with scan (%d flops) and %.0f%% growth, taps %.0f um2, macros %.0f um2" \
  $cell_area $flops [expr { $cell_growth * 100 }] [expr { $taps * $tap_area }] $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites) for %.0f%% utilization" \
  $core_width $core_height $rows $sites [expr { $utilization * 100 }]]

# the frozen outline stands in for the derived one
if { [info exists frozen_core] } {
  lassign $frozen_core rows sites
  set core_height [expr { $rows * $row_height }]
  set core_width [expr { $sites * $site_width }]
  puts [format "floorplan: frozen core %.3f x %.3f um (%d rows of %d sites), %.1f%% utilization of the derived area" \
    $core_width $core_height $rows $sites [expr { 100.0 * $core_area * $utilization / ($core_width * $core_height) }]]
}

set die_width [expr { $core_width + 2 * $core_space }]
set die_height [expr { $core_height + 2 * $core_space }]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr { $core_space + $core_width }] [expr { $core_space + $core_height }]]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl

# SRAMs: the outer column flush with the core's west edge, the inner one a channel east of it,
# one SRAM of each flush with the bottom and one with the top
set core [ord::get_db_core]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set sram [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set column_x [dict create outer $core_x inner [expr { $core_x + $sram_width + $sram_channel }]]
set row_y [dict create lower $core_y upper [expr { $core_y + $core_height - $sram_height }]]
set core_top [$core yMax]
set pin_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set placed 0
foreach inst [macros] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  regexp {u_sram[0-9]+} [$inst getName] key
  lassign [dict get $sram_places $key] column row orientation
  set x [dict get $column_x $column]
  set y [dict get $row_y $row]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]

  # The placer puts the pins on tracks, which can lift a top SRAM out of the core by part of
  # a track; it then goes down by whole tracks instead.
  set overshoot [expr { [[$inst getBBox] yMax] - $core_top }]
  if { $overshoot > 0 } {
    set steps [expr { ($overshoot + $pin_pitch - 1) / $pin_pitch }]
    set y [ord::dbu_to_microns [expr { [[$inst getBBox] yMin] - $steps * $pin_pitch }]]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y] -exact
  }
  incr placed
}
if { $placed != [dict size $sram_places] } {
  error "found $placed instances of $sram_master, the plan has [dict size $sram_places]"
}
puts [format "floorplan: SRAM columns at x %.3f and %.3f, channel %.3f um" \
  [dict get $column_x outer] [dict get $column_x inner] $sram_channel]

# halos, taps and end caps
lassign $sram_row_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y
block_halos $sram_master $halo_x $halo_y

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 {*}[strap_options $sram_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# buses on the east edge, north to south

set die [[ord::get_db_block] getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set east_pins [ordered_ports $east_ports]
set pitch [place_pin_row $east_pins east [expr { $die_y - $east_margin }] $east_margin $east_layers]
puts [format "floorplan: %d pins on the east edge at %.3f um" [llength $east_pins] $pitch]

# clock, reset and scan on the north edge, from the spine end westward

set north_pins [ordered_ports $north_ports]
set west_end [expr { $die_x - $north_margin - ([llength $north_pins] - 1) * $north_pitch }]
place_pin_row $north_pins north [expr { $die_x - $north_margin }] $west_end $north_layer

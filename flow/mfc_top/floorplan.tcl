# mfc_top floorplan

# die: two pipes and a channel high, two pipes and the spine wide
set db [ord::get_db]
set pipe [$db findMaster $pipe_master]
set pipe_width [ord::dbu_to_microns [$pipe getWidth]]
set pipe_height [ord::dbu_to_microns [$pipe getHeight]]
set rows [expr { int(ceil((2 * $edge_gap + 2 * $pipe_height + $pipe_channel - 2 * $core_space) / $row_height)) }]
set sites [expr { int(ceil((2 * $edge_gap + 2 * $pipe_width + $spine_width - 2 * $core_space) / $site_width)) }]
set die_width [expr { $sites * $site_width + 2 * $core_space }]
set die_height [expr { $rows * $row_height + 2 * $core_space }]
puts [format "floorplan: pipe %.3f x %.3f um, die %.3f x %.3f um" $pipe_width $pipe_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr { $die_width - $core_space }] [expr { $die_height - $core_space }]]
source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl

# The placer moves a pipe until its pins lie on the top's tracks, which can widen the
# channel past its limit. Only the south pipes are placed that way; each north pipe then stands
# over its south neighbour by a whole period of the tracks that its pins use, the most periods
# that keep the channel within pipe_channel.
set block [ord::get_db_block]
set period 1
foreach mterm [$pipe getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { [$layer getDirection] ne "HORIZONTAL" } {
        continue
      }
      set tracks [[$block findTrackGrid $layer] getGridY]
      set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
      set divisor $period
      set rest $pitch
      while { $rest } {
        lassign [list $rest [expr { $divisor % $rest }]] divisor rest
      }
      set period [expr { $period / $divisor * $pitch }]
    }
  }
}
set pipe_span [ord::microns_to_dbu [expr { $pipe_height + $pipe_channel }]]
set north_step [expr { $pipe_span / $period * $period }]

# pipes, west ones as drawn and east ones mirrored, both facing the spine
set column_x [dict create west $edge_gap east [expr { $die_width - $edge_gap - $pipe_width }]]
set south_places [dict create]
set placed 0
foreach row {south north} {
  foreach inst [macros] {
    if { [[$inst getMaster] getName] ne $pipe_master } {
      continue
    }
    regexp {u_pipe[0-9]+} [$inst getName] key
    lassign [dict get $pipe_places $key] column pipe_row orientation
    if { $pipe_row ne $row } {
      continue
    }
    if { $row eq "south" } {
      place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [dict get $column_x $column] $edge_gap]
      dict set south_places $column [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    } else {
      lassign [dict get $south_places $column] south_x south_y
      place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [ord::dbu_to_microns $south_x] [ord::dbu_to_microns [expr { $south_y + $north_step }]]]
    }
    incr placed
  }
}
if { $placed != [dict size $pipe_places] } {
  error "found $placed instances of $pipe_master, the plan has [dict size $pipe_places]"
}
puts [format "floorplan: north pipes %.3f um over the south ones (tracks every %.3f um), channel %.3f um" \
  [ord::dbu_to_microns $north_step] [ord::dbu_to_microns $period] \
  [ord::dbu_to_microns [expr { $north_step - [$pipe getHeight] }]]]

# halos, taps and end caps
lassign $pipe_row_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y
block_halos $pipe_master $halo_x $halo_y

# M7 straps alternate VDD and VSS at half their pitch. The pitch is fitted so that the west and
# east pipes' middles lie whole pitches apart with a VDD strap over each, so every pipe sits in
# a pattern symmetric about its middle and mirrored copies are fed at the same points.
set middles [dict create]
foreach inst [macros] {
  if { [[$inst getMaster] getName] eq $pipe_master } {
    regexp {u_pipe[0-9]+} [$inst getName] key
    set box [$inst getBBox]
    set column [lindex [dict get $pipe_places $key] 0]
    dict set middles $column [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
}
set west_middle [dict get $middles west]
set east_middle [dict get $middles east]
set m7_pitch [dict get $m7_strap pitch]
set m7_pitch [expr { ($east_middle - $west_middle) / round(($east_middle - $west_middle) / $m7_pitch) }]
set m7_width [dict get $m7_strap width]
set m7_offset [expr { fmod($west_middle - $core_space, $m7_pitch) }]

# the spacing rounds down to the manufacturing grid, so that a pair fits its pitch
set grid [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
set m7_spacing [expr { floor(($m7_pitch / 2 - $m7_width) / $grid) * $grid }]
set m7 [list width $m7_width spacing $m7_spacing pitch $m7_pitch offset $m7_offset]
puts [format "floorplan: M7 straps every %.4f um, VDD over the pipes' middles at x %.3f and %.3f" \
  $m7_pitch $west_middle $east_middle]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name pipes -voltage_domains CORE -macro -cells $pipe_master \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen

# Header buses on the north edge, west to east, each in the order in which its pipe takes it
# north to south and so mirrored for the east pipes; clock and resets between the two sides
set middle [expr { ($west_middle + $east_middle) / 2 }]
set north_pins {}
set side west
foreach group $header_groups {
  set column [lindex [dict get $pipe_places u_pipe[string range $group 3 end]] 0]
  set ports [ordered_ports [lmap field $header_fields { string cat $group _ $field }]]
  if { $column eq "east" } {
    if { $side eq "west" } {
      lappend north_pins {*}[ordered_ports $north_ports_middle]
      set side east
    }
    set ports [lreverse $ports]
  }
  lappend north_pins {*}$ports
}
set span_west [expr { $middle - $header_span / 2 }]
set span_east [expr { $middle + $header_span / 2 }]
set pitch [place_pin_row $north_pins north $span_west $span_east $header_layers]
puts [format "floorplan: %d pins on the north edge between x %.3f and %.3f at %.3f um" \
  [llength $north_pins] $span_west $span_east $pitch]

# A pin that finds its track taken moves to the next free one, so the row can run past its
# end. Every header pin must still stand over the spine, between the pipes' inner edges.
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [macros] {
  if { [[$inst getMaster] getName] eq $pipe_master } {
    set box [$inst getBBox]
    if { [$box xMax] < [ord::microns_to_dbu $middle] } {
      set spine_west [expr { max($spine_west, [$box xMax]) }]
    } else {
      set spine_east [expr { min($spine_east, [$box xMin]) }]
    }
  }
}
foreach port $north_pins {
  set box [[$block findBTerm $port] getBBox]
  if { [$box xMin] < $spine_west || [$box xMax] > $spine_east } {
    error [format "floorplan: pin %s at x %.3f lies beyond the spine (%.3f to %.3f um)" $port \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $spine_west] [ord::dbu_to_microns $spine_east]]
  }
}

# scan inputs west of the header buses, scan outputs east of them
set scan_in [ordered_ports $north_ports_west]
place_pin_row $scan_in north [expr { $span_west - 1.0 }] \
  [expr { $span_west - 1.0 - ([llength $scan_in] - 1) * $north_pitch }] $north_layers
set scan_out [ordered_ports $north_ports_east]
place_pin_row $scan_out north [expr { $span_east + 1.0 }] \
  [expr { $span_east + 1.0 + ([llength $scan_out] - 1) * $north_pitch }] $north_layers

# results, events and AXI on the south edge
set south_pins [ordered_ports $south_ports]
set pitch [place_pin_row $south_pins south [expr { $middle - $south_span / 2 }] [expr { $middle + $south_span / 2 }] $south_layers]
puts [format "floorplan: %d pins on the south edge at %.3f um" [llength $south_pins] $pitch]

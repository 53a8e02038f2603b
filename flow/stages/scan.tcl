# Scan stage: every flop becomes its scan twin
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
read_stage floorplan

# SDFHxN for DFFHQNxN in the same Vt
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regsub {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name {SDFHx\1\2} twin] } {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for { pin net } $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net

  # The chains are stitched by location after the first global placement. Until then each SI
  # takes its own flop's QN, which keeps placement free of one large constant net.
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# no plain flop or latch left
set plain {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] } {
  error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: $swapped flops swapped to scan flops, SE on $scan_enable"

check_constraints
check_supplies -floorplanning
save_stage scan

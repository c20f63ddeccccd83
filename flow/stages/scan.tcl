# Scan flop swap

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Tie net for the scan inputs
# Every SI hangs on one tie cell until the chains are stitched. repair_tie_fanout
# then gives each flop a tie cell of its own.
lassign $scan(tie_low) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net
set enable_net [[$block findBTerm $scan(enable)] getNet]

# Swap
# SDFH holds !D on QN while SE is low, as DFFHQN does, so CLK, D and QN move
# across unchanged and the logic stays the same.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan(map) [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan(map) [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $tie_net
}
puts "scan: [llength $flops] flops swapped"

# Leftovers
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain] > 0} {
  error "scan: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

repair_tie_fanout $tie_cell/$tie_pin
global_connect

save_stage 2_scan

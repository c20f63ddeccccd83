# The placement checks on two broken copies of the placed database: a cell
# with its VDD pin off the net, and an SRAM moved onto its neighbour. Each
# check must stop with an error.

source $::env(BLOCK_DIR)/setup.tcl
source flow/lib/kit.tcl
source flow/lib/checks.tcl
load_stage 3_place

set block [ord::get_db_block]
set missed 0

# Loose supply pin
set inst [lindex [$block getInsts] 100]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
if {[catch {check_supplies} message]} {
  puts "caught: $message"
} else {
  puts "missed: loose supply pin on [$inst getName]"
  incr missed
}

# Overlapping SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]
$moved setPlacementStatus FIRM
if {[catch {check_macros} message]} {
  puts "caught: $message"
} else {
  puts "missed: [$moved getName] moved onto [[lindex $macros 0] getName]"
  incr missed
}

exit [expr {$missed > 0}]

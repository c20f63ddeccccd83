# Fault case for the floorplan check: every third LVT cell turned SLVT, and
# one chain fewer expected than the list holds

set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_L$} $name {_SL} twin] || [incr count] % 3 != 0 || [$inst isDoNotTouch]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
set scan(chains) 15

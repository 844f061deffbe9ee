# Damages a copy of a placed database so that scripts/check_floorplan.tcl must fail on it.
read_db $::env(GOOD)
set block [ord::get_db_block]
# flip the second filter bank so that its pins face away from its pair
foreach inst [$block getInsts] {
  if {[string match {*banks?1?.*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "flipped [$inst getName]"
  }
}
# move dma_tx_valid from the east edge to the north edge
set bterm [$block findBTerm dma_tx_valid]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M5]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 20000 [expr {$top - 600}] 20024 $top
$pin setPlacementStatus PLACED
puts "moved dma_tx_valid to the north edge"
# route one signal net on M8
set net [[$block findBTerm reg_ack] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 10000 80000
$encoder addPoint 30000 80000
$encoder end
puts "routed [$net getName] on M8"
# swap standard cells to their SLVT twins until 30% of them are SLVT
set db [ord::get_db]
set logic {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
    lappend logic $inst
  }
}
set slvt [llength [lsearch -all [lmap inst $logic {[$inst getMaster] getName}] *_SL]]
set swapped 0
foreach inst $logic {
  if {$slvt >= 0.30 * [llength $logic]} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr slvt
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD)

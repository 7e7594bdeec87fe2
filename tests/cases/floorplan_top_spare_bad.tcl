# spare flop's scan input taken off its tie and put on a live net of the logic, off every chain
set block [ord::get_db_block]
set spare [$block findInst spare_0_SDFHx1_0]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(NAND|NOR|AO|OA)} [[$inst getMaster] getName]]} continue
  set live [[$inst findITerm Y] getNet]
  if {$live ne "NULL"} break
}
set scan_input [$spare findITerm SI]
set tie [$scan_input getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$live setDoNotTouch 0
$scan_input disconnect
$scan_input connect $live
puts "case: [$spare getName] SI moved from [$tie getName] to [$live getName]"

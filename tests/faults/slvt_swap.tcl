# Deliberate test bug: cells swapped to SLVT

# LVT cells are swapped to their SLVT twins until 30% of the cells are SLVT.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
foreach inst [$block getInsts] {
  if {$slvt >= 0.30 * $cells} break
  set name [[$inst getMaster] getName]
  if {![string match *_L $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "fault: $slvt of $cells cells SLVT"
write_db $::env(FAULT_OUTPUT)

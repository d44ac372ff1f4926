# Deliberate test bug: one macro clock pin delayed

# The buffer that drives the clk pin of the last coefficient macro by name is
# swapped to an RVT hold cell, so that macro sees the clock edge well after the
# registers do.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macro [$block findInst [lindex [lsort -dictionary $macros] end]]
set driver ""
foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq "" || ![$driver swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]]} {
  error "fault: no buffer in front of [$macro getName] clk could be swapped"
}
puts "fault: [$driver getName] in front of [$macro getName] clk is now HB4xp67_ASAP7_75t_R"
write_db $::env(FAULT_OUTPUT)

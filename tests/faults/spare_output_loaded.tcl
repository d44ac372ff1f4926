# Deliberate test bug: a spare gate's output drives logic

# The output of the first cluster's NAND2 spare is joined to the net of the
# first cluster's tie, so the spare is loaded and the tie has two drivers.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set inst [$block findInst spare_00_04_NAND2x1]
if {$inst eq "NULL"} { error "fault: no spare_00_04_NAND2x1" }
set tie [$block findNet spare_00_tie]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
[$inst findITerm Y] connect $tie
puts "fault: spare_00_04_NAND2x1/Y joined to spare_00_tie"
write_db $::env(FAULT_OUTPUT)

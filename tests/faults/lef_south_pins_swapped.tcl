# Deliberate test bug: two south pins swapped in the abstract

# The shapes of bs_tdata[10] and bs_tdata[11] trade places in a LEF view, so
# the abstract no longer gives the display-path switch's pin order.
set file [open $::env(FAULT_SOURCE)]
set text [read $file]
close $file

# Swap the pin names
set count [regsub -all {bs_tdata\[10\]} $text {SWAPPED} text]
incr count [regsub -all {bs_tdata\[11\]} $text {bs_tdata[10]} text]
incr count [regsub -all {SWAPPED} $text {bs_tdata[11]} text]
if {$count != 6} { error "fault: found $count names of bs_tdata\[10\] and bs_tdata\[11\], not 6" }

set file [open $::env(FAULT_OUTPUT) w]
puts -nonewline $file $text
close $file
puts "fault: bs_tdata\[10\] and bs_tdata\[11\] swapped in $::env(FAULT_OUTPUT)"

# Deliberate test bug: one clock-to-output arc shifted

# Every value of px_tdata[64]'s rising delay table in a Liberty view is made
# 5 ps later, as a view written from other parasitics or corners would be.
set file [open $::env(FAULT_SOURCE)]
set text [read $file]
close $file

# Shift the table
set start [string first {pin("px_tdata[64]")} $text]
set table [string first {cell_rise(} $text $start]
set first [string first {values("} $text $table]
set last [string first {");} $text $first]
if {$start < 0 || $table < 0 || $first < 0 || $last < 0} { error "fault: no rising delay table on px_tdata\[64\]" }
set values [split [string range $text [expr {$first + 8}] [expr {$last - 1}]] ","]
set shifted [join [lmap value $values { format %.5f [expr {$value + 5.0}] }] ","]
set text [string replace $text [expr {$first + 8}] [expr {$last - 1}] $shifted]

set file [open $::env(FAULT_OUTPUT) w]
puts -nonewline $file $text
close $file
puts "fault: px_tdata\[64\] cell_rise shifted by 5 ps in $::env(FAULT_OUTPUT)"

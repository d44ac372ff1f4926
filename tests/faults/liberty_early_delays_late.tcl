# Deliberate test bug: early view with the late delays

# The early Liberty view of a corner is written from its late view, as one view
# for both the chip's setup and hold checks would give it.
set file [open $::env(FAULT_SOURCE)]
set text [read $file]
close $file

# Rename the library
if {![regsub {^library \((tile_decoder_[A-Z]+)\)} $text {library (\1_early)} text]} {
  error "fault: no library line in $::env(FAULT_SOURCE)"
}

set file [open $::env(FAULT_OUTPUT) w]
puts -nonewline $file $text
close $file
puts "fault: $::env(FAULT_OUTPUT) written from the late view $::env(FAULT_SOURCE)"

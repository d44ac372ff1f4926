# CTRL reset ECO in metal: the router's rule check
# Run by functional_eco.tcl in a session of its own, on the base before the
# edit and on each routed round, with every net regular. The router's own
# checker (drt::check_drc) reads the area that the touched nets' routing
# guides cover and writes its markers; functional_eco.tcl compares a round's
# markers with the base's.

set build $::env(BUILD_DIR)
set database $::env(ECO_CHECK_DB)
set report $::env(ECO_CHECK_REPORT)
read_db $database
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set file [open $build/eco_box.txt]
set box [string trim [read $file]]
close $file
if {[llength $box] != 4} { error "eco check: $build/eco_box.txt holds no box" }
file delete $report
drt::check_drc -output_file $report -box $box
if {![file exists $report]} { error "eco check: the router's check wrote no report" }
puts "eco check: $database checked in $box (database units), markers in $report"

# Global-route estimate against extraction

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff_final/parasitics"}]
set output [expr {[info exists ::env(GAP_OUTPUT)] ? $::env(GAP_OUTPUT) : "build/extraction_gap"}]
read_db $database
source flow/setup.tcl
set ::stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_max_delay 5000 -from [get_ports scan_en]
set_wire_rc -clock -layers {M4 M5}
file mkdir $output

# Route globally as the flow does
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.0
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Write hold, macro clock arrivals and slew by endpoint
proc snapshot {tag} {
  global output
  set out [open $output/$tag.txt w]
  foreach pin [get_pins -of_objects [get_cells {*u_macro}] -filter "name == clk"] {
    puts $out [format "clock %s %.2f" [get_full_name $pin] [get_property $pin arrival_min_rise]]
  }
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "hold %s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/${tag}_electrical.rpt
  puts "gap: wrote $output/$tag.txt"
}
snapshot estimate

# Read the extraction
foreach corner {slow fast} name {SS FF} {
  read_spef -corner $corner $parasitics/$name.spef
}
snapshot extracted

# Compare the hold slacks
set estimate {}
set channel [open $output/estimate.txt]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {hold clock}} { dict set estimate "[lindex $line 0] [lindex $line 1]" [lindex $line 2] }
}
close $channel
set channel [open $output/extracted.txt]
set gaps {}
foreach line [split [read $channel] \n] {
  set key "[lindex $line 0] [lindex $line 1]"
  if {[dict exists $estimate $key]} {
    lappend gaps [list [expr {[dict get $estimate $key] - [lindex $line 2]}] $key [dict get $estimate $key] [lindex $line 2]]
  }
}
close $channel
foreach item [lsort -real -decreasing -index 0 $gaps] {
  puts [format "gap: %6.2f ps  %s  estimate %.2f  extracted %.2f" {*}$item]
}

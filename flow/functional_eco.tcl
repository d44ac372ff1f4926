# CTRL reset ECO in metal
# Each step runs in an OpenROAD session of its own, started from here:
#   pin_access.tcl  access points of every pin (7_eco_access.odb)
#   eco_edit.tcl    the spare connected and the touched nets' wires destroyed
#                   (7_eco_edit.odb, with the lists and the box below)
#   eco_route.tcl   one routing round, every other net held (7_eco_round.odb)
#   eco_check.tcl   the router's rule check in the touched nets' area
# The router does not check corner spacing against the held nets' wiring, so
# after each round its checker reads the area with every net regular. A marker
# that the base does not have and that names a rerouted net and a held one
# leaves the held net to the router in the next round, which starts from the
# edit again. Release 1.3's first run of the ECO, without this, ended with two
# corner spacings of the reset net against held nets at sign-off.

set base [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/flow"}]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eco"}]
file mkdir $build
set script_dir [file dirname [info script]]
set threads [expr {[info exists ::env(TD_THREADS)] ? $::env(TD_THREADS) : 8}]
set stage_start [clock seconds]
# A round that still finds new markers after this many is an error.
set max_rounds 4

proc session {name script settings} {
  global build script_dir threads
  foreach {key value} $settings { set ::env($key) $value }
  set ::env(BUILD_DIR) $build
  set start [clock seconds]
  if {[catch {exec openroad -no_init -threads $threads -exit [file join $script_dir $script] > $build/$name.log 2>@1} message]} {
    error "eco: session $name ($script) failed, see $build/$name.log: $message"
  }
  puts "eco: session $name took [expr {[clock seconds] - $start}] s"
}

proc read_list {path} {
  set file [open $path]
  set names [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]
  close $file
  return $names
}

proc write_list {path names} {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}

# Read a marker report of the router's checker
# Each marker is a type line, a source line and a box line; any other line
# stops the stage. A marker is kept as {type layer box sources}, the sources
# sorted, so that two reports compare marker by marker.
proc read_markers {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set markers {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i 3} {
    set type_line [lindex $lines $i]
    set source_line [lindex $lines [expr {$i + 1}]]
    set box_line [lindex $lines [expr {$i + 2}]]
    if {![regexp {^violation type: (.+)$} $type_line -> type]} { error "eco: $path line [expr {$i + 1}] is not a marker's type: $type_line" }
    if {![regexp {^\s*srcs:(.*)$} $source_line -> sources]} { error "eco: $path line [expr {$i + 2}] is not a marker's sources: $source_line" }
    if {![regexp {^\s*bbox = (\(.*\)) on Layer (\S+)$} $box_line -> box layer]} { error "eco: $path line [expr {$i + 3}] is not a marker's box: $box_line" }
    lappend markers [list $type $layer $box [lsort [string trim $sources]]]
  }
  return $markers
}

# Refresh the pin access points
# The router runs without its own pin access step, which crashed while writing
# the points back to the database. The points are made in a session of their
# own, since a session that made them routes the whole block again.
session 7_eco_access pin_access.tcl [list PIN_ACCESS_SOURCE $base/6_final.odb PIN_ACCESS_OUTPUT $build/7_eco_access.odb]

# Edit
session 7_eco_edit eco_edit.tcl {}
set touched [read_list $build/eco_touched.txt]
set released [read_list $build/eco_released.txt]
puts "eco: touched nets [join $touched {, }]; left to the router from the start: [join $released {, }]"

# The base's markers in the area
session 7_eco_check_base eco_check.tcl [list ECO_CHECK_DB $build/7_eco_access.odb ECO_CHECK_REPORT $build/7_eco_check_base.rpt]
set base_markers [read_markers $build/7_eco_check_base.rpt]
puts "eco: the router's check finds [llength $base_markers] markers of the base in the area"

# Route in rounds
set done 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  write_list $build/eco_released.txt $released
  session 7_eco_route_$round eco_route.tcl [list ECO_ROUND $round]
  session 7_eco_check_$round eco_check.tcl [list ECO_CHECK_DB $build/7_eco_round.odb ECO_CHECK_REPORT $build/7_eco_check_$round.rpt]
  set routed [concat $touched $released]
  set added {}
  set new 0
  foreach marker [read_markers $build/7_eco_check_$round.rpt] {
    if {$marker in $base_markers} continue
    incr new
    lassign $marker type layer box sources
    puts "eco round $round: new marker $type on $layer at $box: $sources"
    set nets {}
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} { error "eco: a new marker names $source, which is not a net" }
      lappend nets $name
    }
    set held {}
    foreach name $nets {
      if {$name in {VDD VSS}} { error "eco: a new marker names the supply net $name" }
      if {$name ni $routed} { lappend held $name }
    }
    if {[llength $held] == [llength $nets]} { error "eco: a new marker names no rerouted net" }
    if {![llength $held]} { error "eco: a new marker lies between rerouted nets, which the router saw" }
    foreach name $held {
      if {$name ni $added} { lappend added $name }
    }
  }
  puts "eco round $round: $new new markers, [llength $added] held nets to leave to the router: [join $added {, }]"
  if {![llength $added]} {
    set done 1
    break
  }
  lappend released {*}$added
}
if {!$done} { error "eco: new markers remain after $max_rounds rounds" }
puts "eco: round $round clean; [llength $released] nets were left to the router: [join $released {, }]"
file copy -force $build/7_eco_round.odb $build/7_eco.odb
puts "eco: [expr {[clock seconds] - $stage_start}] s"

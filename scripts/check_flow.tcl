# Placed design checks

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/5_place.odb"}]
read_db $placed
source flow/setup.tcl
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# Read the constraints, keeping every warning
sta::redirect_string_begin
set read_error [catch {read_sdc constraints/flow.sdc} message]
set warnings [sta::redirect_string_end]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $warnings]
puts -nonewline $warnings
verdict sdc [expr {!$read_error && $unmatched == 0}] [expr {$read_error ? $message : "$unmatched names that match nothing"}]

# Check the timing setup
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
puts $report

# Leave out the pins held by a tie
# The spare flops' clock pins are tied low, so the timer lists them as
# unclocked. Sign-off leaves out a pin whose value is constant, and so does
# this check.
set setup {}
set tied 0
foreach warning [regexp -all -inline -line {^Warning:.*(?:\n\s+\S.*)*} $report] {
  set lines [split $warning "\n"]
  set kept {}
  foreach line [lrange $lines 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
      continue
    }
    lappend kept $line
  }
  set header [lindex $lines 0]
  if {[llength $kept] < [llength $lines] - 1} { append header " [llength $kept] of them not tied." }
  if {[llength $lines] == 1 || [llength $kept]} { lappend setup [join [concat [list $header] $kept] "\n"] }
}
set setup [join $setup "\n"]
puts "check_flow: $tied tied pins left out of check_setup"
verdict constrained [expr {$setup eq ""}] [expr {$setup eq "" ? "check_setup is clean apart from $tied tied pins" : [lindex [split $setup "\n"] 0]}]

# Check the placement and the macros
verdict placement [expr {![catch {check_placement -verbose} message]}] [expr {[info exists message] && $message ne "" ? $message : "check_placement is clean"}]
set die [$block getDieArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] lies outside the die"
  }
  if {![$inst isFixed]} { lappend faults "[$inst getName] is not fixed" }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend faults "[$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict macros [expr {![llength $faults] && [llength $macros] == 8}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] macros inside the die, fixed, apart"}]

# Check the supply nets
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  verdict grid_$net [expr {!$failed}] [expr {$failed ? $message : "every shape connected"}]
}
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] supply pins off their nets, first [join [lrange $faults 0 4] {, }]" : "every supply pin on a net of its kind"}]

puts "check_flow: $failures failed"
if {$failures} { exit 1 }

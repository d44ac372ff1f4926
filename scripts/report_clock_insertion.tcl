# Clock insertion delay

# usage: BUILD_DIR=build/flow CORNER=SS SPEF=SS.spef openroad -no_init -exit scripts/report_clock_insertion.tcl
proc fail {message} {
  puts "FAIL report_clock_insertion: $message"
  exit 1
}

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database $build/6_final.odb
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints func.sdc]
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
  fail "set CORNER to SS or FF"
}
set corner $::env(CORNER)
if {![info exists ::env(SPEF)]} {
  fail "set SPEF to the $corner parasitics of $database"
}
set spef $::env(SPEF)
if {![info exists ::env(FLOW_HOME)]} {
  fail "set FLOW_HOME to the OpenROAD-flow-scripts flow folder"
}
foreach file [list $database $spef $constraints] {
  if {![file readable $file]} { fail "can't read $file" }
}
set_thread_count [expr {[info exists ::env(TD_THREADS)] ? $::env(TD_THREADS) : 4}]

# Read the design
puts "report_clock_insertion: reading $database"
if {[catch {read_db $database} message]} { fail "can't read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# Read one corner's Liberty
# With both corners loaded, OpenSTA gives each pin an arrival that mixes them,
# so a session reads one corner only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "report_clock_insertion: reading $corner Liberty from $lib_dir"
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[lrange [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0 0]
  }
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
# The SRAM has one typical view, used at both corners under its derate.
lappend libraries $lib_dir/fakeram_256x128.lib
if {[llength $libraries] != 16} {
  fail "found [llength $libraries] of the 16 Liberty files for $corner in $lib_dir"
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} { fail "can't read $library: $message" }
}

# Read the parasitics
# Sign-off's parasitics name flat cells with a divider of their own.
puts "report_clock_insertion: reading $spef"
set divider [open $spef]
while {[gets $divider line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> character]} {
    sta::set_path_divider $character
    break
  }
  if {[string match {\*NAME_MAP*} $line]} break
}
close $divider
if {[catch {read_spef $spef} message]} { fail "can't read $spef: $message" }

# Read the functional constraints
# With the tree marked as built, the port delays refer to the register nearest
# each clock's mean arrival, as at sign-off.
puts "report_clock_insertion: reading $constraints"
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} { fail "can't read $constraints: $message" }
set_propagated_clock [all_clocks]

# Check the annotation
# The unread inputs (csr_wdata[31:3]) drive nothing and have no parasitics,
# and neither do the outputs of the unused spare cells (from release 1.2),
# which no net joins. Any other driver without them means a SPEF that doesn't
# match the database.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unread 0
set unconnected 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && ![llength [[$bterm getNet] getITerms]]} {
    incr unread
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr unconnected
    continue
  }
  lappend missing $name
}
puts "report_clock_insertion: $unread unread inputs, $unconnected output pins on no net and [llength $missing] other drivers without parasitics"
if {[llength $missing]} {
  fail "[llength $missing] drivers have no parasitics in $spef, such as [lindex $missing 0]"
}

# Report the reference registers
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $reference -> name pin
  puts "report_clock_insertion: port delays on $name refer to $pin"
}

# Find the macro masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}

# Measure each clock
# The insertion delay of a pin is the rising edge's arrival from the clock
# port, midway between its early and late arrival, as the constraints' mean
# arrival takes it. Midway, the 5% derates cancel.
proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts "report_clock_insertion: $corner corner, insertion delay in ps from the clock port"
puts [format "%-6s %-8s %-10s %6s %8s %8s %8s" corner clock sinks count min mean max]
set found 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  # Leave out the lockup latch
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  foreach {sinks values} [list registers $registers macros $macros] {
    if {![llength $values]} continue
    incr found [llength $values]
    lassign [statistics $values] count low mean high
    puts [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f" $corner $name $sinks $count $low $mean $high]
  }
  if {![llength $registers]} { fail "$name reaches no register clock pin" }
}
if {!$found} { fail "no clock pins found" }
puts "report_clock_insertion: $corner corner, $found clock pins measured"

# Unit size report
yosys -import

set design $::env(DESIGN_NAME)
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set report_file $::env(REPORTS_DIR)/unit_size.txt
set stat_file $::env(OBJECTS_DIR)/unit_size_stat.txt
set flat_netlist [expr {[info exists ::env(FLAT_NETLIST)] ? $::env(FLAT_NETLIST) : ""}]

# Escape a hierarchical name for a select pattern
proc pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# Count the cells of a selection by type
proc count_types {selection} {
  global stat_file
  tee -q -o $stat_file stat {*}$selection
  set file [open $stat_file]
  set text [read $file]
  close $file
  set counts [dict create]
  if {![regexp {\n\s+\d+\s+cells\n(.*?)\n\s*\n} $text match lines]} {
    return $counts
  }
  foreach {line count type} [regexp -all -inline -line {^\s+(\d+)\s+(\S+)$} $lines] {
    dict incr counts $type $count
  }
  return $counts
}

# Sum cells, flops, macros and area
proc unit_figures {counts} {
  global macros
  set cells 0
  set flops 0
  set macro_count 0
  set area 0.0
  dict for {type count} $counts {
    incr cells $count
    if {[lsearch -exact $macros $type] >= 0} {
      incr macro_count $count
      continue
    }
    if {[string match DFF* $type]} {
      incr flops $count
    }
    set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
  }
  return [list $cells $flops $macro_count $area]
}

# Read the libraries and the macro names
puts "unit_size: reading the libraries"
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
set macros {}
foreach library $::env(ADDITIONAL_LIBS) {
  set file [open $library]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {\ycell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend macros $name
  }
}

# Read the netlist with every module kept
puts "unit_size: reading $netlist"
read_verilog $netlist
hierarchy -top $design

# Map each kept module to its instance path
# The slang frontend names every instance's module type$top.path, so the
# path of each instance can be read from the module name.
set module_of [dict create]
foreach module [tee -q -s result.string select -list-mod *] {
  set start [string first "\$$design." $module]
  if {$start < 0} {
    continue
  }
  set path [string range $module [expr {$start + [string length $design] + 2}] end]
  dict set module_of $path $module
}
if {[dict size $module_of] == 0} {
  error "unit_size: no kept module in $netlist"
}

# Find each instance's parent
set children [dict create "" {}]
foreach path [lsort [dict keys $module_of]] {
  set parent ""
  foreach other [dict keys $module_of] {
    if {[string first "$other." $path] == 0 && [string length $other] > [string length $parent]} {
      set parent $other
    }
  }
  dict lappend children $parent $path
}

# List the units
# An instance with no cells of its own only connects its parts, so its
# parts are listed in its place.
set units {}
set queue [dict get $children ""]
while {[llength $queue] > 0} {
  set path [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set module [dict get $module_of $path]
  set parts [expr {[dict exists $children $path] ? [dict get $children $path] : {}}]
  set cells [tee -q -s result.string select -list [pattern $module]/c:*]
  set own [expr {[llength $cells] - [llength $parts]}]
  if {$own == 0 && [llength $parts] > 0} {
    set queue [concat $parts $queue]
  } else {
    lappend units $path
  }
}
puts "unit_size: [llength $units] units"

# Flatten, keeping the instance names
setattr -mod -unset keep_hierarchy *
flatten
set scope_cells [list $design/t:\$scopeinfo %d]

# Count each unit
set rows {}
set total_counts [count_types [list $design/c:* {*}$scope_cells]]
set unit_cells 0
foreach path $units {
  set module [dict get $module_of $path]
  set type [string range $module 0 [expr {[string first "\$" $module] - 1}]]
  set figures [unit_figures [count_types [list $design/c:[pattern $path].* {*}$scope_cells]]]
  lappend rows [list $path $type {*}$figures]
  incr unit_cells [lindex $figures 0]
  puts "unit_size: $path [lindex $figures 0] cells"
}
set total [unit_figures $total_counts]

# Count the top level's own cells
set top_selection [list $design/c:* {*}$scope_cells]
foreach path $units {
  lappend top_selection $design/c:[pattern $path].* %d
}
set top_figures [unit_figures [count_types $top_selection]]
if {$unit_cells + [lindex $top_figures 0] != [lindex $total 0]} {
  error "unit_size: units and top level give [expr {$unit_cells + [lindex $top_figures 0]}] cells, the netlist [lindex $total 0]"
}

# Count flops by unit in the flat netlist
# Flops keep their hierarchical names through flat synthesis, other cells do
# not, so only flops can be compared unit by unit.
set flat_flops [dict create]
set flat_total {}
if {$flat_netlist ne "" && ![file exists $flat_netlist]} {
  puts "unit_size: no flat netlist at $flat_netlist, so flat flops are left out"
  set flat_netlist ""
}
if {$flat_netlist ne ""} {
  puts "unit_size: reading $flat_netlist"
  design -reset
  read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
  read_verilog $flat_netlist
  hierarchy -top $design
  set flat_total [unit_figures [count_types [list $design/c:*]]]
  foreach path $units {
    set figures [unit_figures [count_types [list $design/c:[pattern $path].*]]]
    dict set flat_flops $path [lindex $figures 1]
  }
}

# Write the report
set file [open $report_file w]
puts $file "Unit size at synthesis"
puts $file "Generated by scripts/unit_size.tcl (make unit-size) from"
puts $file "$netlist, synthesized with every module kept."
puts $file "Cells include the macros. Area is that of the standard cells in um2."
if {$flat_netlist eq ""} {
  puts $file "Flops are DFF cells. No flat netlist was read."
} else {
  puts $file "Flops are DFF cells. Flat flops are counted by name in $flat_netlist."
}
puts $file ""
set format "%-34s %-20s %8s %7s %6s %10s %10s"
puts $file [format $format unit module cells flops macros area "flat flops"]
foreach row $rows {
  lassign $row path type cells flops macro_count area
  set flat [expr {[dict exists $flat_flops $path] ? [dict get $flat_flops $path] : "-"}]
  puts $file [format $format $path $type $cells $flops $macro_count [format %.1f $area] $flat]
}
lassign $top_figures cells flops macro_count area
puts $file [format $format "top level" $design $cells $flops $macro_count [format %.1f $area] -]
lassign $total cells flops macro_count area
puts $file [format $format total "" $cells $flops $macro_count [format %.1f $area] -]
if {[llength $flat_total] > 0} {
  lassign $flat_total cells flops macro_count area
  puts $file [format $format "flat netlist" "" $cells $flops $macro_count [format %.1f $area] $flops]
}

# Sum the units of each module
set modules [dict create]
foreach row $rows {
  lassign $row path type cells flops macro_count area
  set flat [expr {[dict exists $flat_flops $path] ? [dict get $flat_flops $path] : 0}]
  if {![dict exists $modules $type]} {
    dict set modules $type [list 0 0 0 0 0.0 0]
  }
  set sums {}
  foreach sum [dict get $modules $type] value [list 1 $cells $flops $macro_count $area $flat] {
    lappend sums [expr {$sum + $value}]
  }
  dict set modules $type $sums
}
puts $file ""
set format "%-20s %9s %8s %7s %6s %10s %7s %10s"
puts $file [format $format module instances cells flops macros area share "flat flops"]
dict for {type sums} $modules {
  lassign $sums count cells flops macro_count area flat
  set share [format %.1f%% [expr {100.0 * $cells / [lindex $total 0]}]]
  puts $file [format $format $type $count $cells $flops $macro_count [format %.1f $area] $share [expr {[dict size $flat_flops] ? $flat : "-"}]]
}
close $file
puts "unit_size: report in $report_file"

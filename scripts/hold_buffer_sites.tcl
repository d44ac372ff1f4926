# Hold buffer sites

read_db $::env(DATABASE)
set block [ord::get_db_block]
puts "hold_buffer_sites: reading $::env(DATABASE)"

proc is_hold {inst} { return [string match hold* [$inst getName]] }

# Follow a chain of hold buffers to its loads
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_hold $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

# Find the first driver ahead of a chain of hold buffers
proc chain_driver {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_hold $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the first register behind a gate, through logic
proc register_behind {inst} {
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo] && [dict size $seen] < 200} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set target [$load getInst]
        set master [[$target getMaster] getName]
        if {[regexp {^(DFF|SDF|ASYNC|fakeram)} $master]} { return $target }
        lappend todo $target
      }
    }
  }
  return ""
}

proc unit_of {inst} {
  if {$inst eq ""} { return "unknown" }
  set name [$inst getName]
  if {[string match fakeram* [[$inst getMaster] getName]]} { return "macro" }
  if {[string match *.u_slice.* $name]} { return "lifting slice" }
  if {[regexp {^([^.]+)\.} $name -> unit]} { return [string map {\\ {}} $unit] }
  return "top level"
}

# Sort every hold buffer by the load at the end of its chain
set sites [dict create]
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  dict incr masters [[$inst getMaster] getName]
  set site "other logic"
  foreach load [chain_loads [[$inst findITerm Y] getNet]] {
    lassign $load target pin
    if {$target eq "port"} { set site "output port"; break }
    set master [[$target getMaster] getName]
    if {[string match fakeram* $master]} { set site "macro input"; break }
    if {$pin eq "SI"} { set site "scan hop"; break }
    if {[regexp {^(DFF|SDF|ASYNC)} $master] && [string match *.u_slice.* [$target getName]]} { set site "lifting slice register" }
    if {[regexp {^(DFF|SDF|ASYNC)} $master] && $site eq "other logic"} { set site "other register" }
  }
  if {$site eq "other logic"} {
    set site "logic into [unit_of [register_behind [lindex [lindex [chain_loads [[$inst findITerm Y] getNet]] 0] 0]]]"
  }
  if {[chain_driver [[$inst findITerm A] getNet]] eq "port"} { set site "input port, $site" }
  dict incr sites $site
}
puts "hold_buffer_sites: $total hold buffers"
dict for {master count} $masters { puts [format "  %-28s %6d" $master $count] }
dict for {site count} $sites { puts [format "  %-40s %6d" $site $count] }

# Count the scan hops inside and between clock leaves
set inside 0
set inside_buffers 0
set between 0
set between_buffers 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set net [$input getNet]
  set buffers 0
  set driver ""
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_hold $driver]} break
    incr buffers
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} continue
  if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    incr inside
    incr inside_buffers $buffers
  } else {
    incr between
    incr between_buffers $buffers
  }
}
puts "hold_buffer_sites: $inside scan hops inside a clock leaf with $inside_buffers hold buffers, $between between leaves with $between_buffers"

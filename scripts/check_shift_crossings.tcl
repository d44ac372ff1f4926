# Shift crossing proof

# usage: DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_shift_crossings.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set failures {}

proc stop {reason} {
  puts "FAIL check_shift_crossings: $reason"
  exit 1
}

if {![file exists $database]} { stop "no database at $database" }
puts "check_shift_crossings: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the libraries and the shift constraints
if {[catch {source $root/flow/setup.tcl} message]} { stop "flow/setup.tcl: $message" }
if {[catch {source $root/flow/rvt.tcl} message]} { stop "flow/rvt.tcl: $message" }
if {[catch {read_sdc $root/constraints/shift.sdc} message]} { stop "constraints/shift.sdc: $message" }

# List the scan flop D pins by clock
# The rule is the one in the shift constraints: the D pin of every SDFH
# register that the clock reaches.
proc scan_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Keep the D pins that the other clock reaches
# These are the endpoints that the crossing bound and its hold false path
# cover in shift.
set endpoints {}
foreach {launch capture} {reg_clk clk clk reg_clk} {
  set listed [scan_data_pins $capture]
  set reached {}
  if {[llength $listed]} {
    set paths [find_timing_paths -from [get_clocks $launch] -to $listed -path_delay max \
      -group_path_count [llength $listed] -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths { dict set reached [get_full_name [get_property $path endpoint]] 1 }
  }
  puts "check_shift_crossings: [dict size $reached] of [llength $listed] SDFH D pins on $capture are reached from $launch"
  foreach pin $listed {
    if {[dict exists $reached [get_full_name $pin]]} { lappend endpoints $pin }
  }
}
if {![llength $endpoints]} { stop "no crossing endpoints: no path from one clock ends on an SDFH D pin of the other" }

# Liberty boolean functions
# Precedence, highest first: ! and postfix ', then ^, then * & or a space,
# then + and |.
namespace eval boolean {
  variable tokens {}
  variable position 0
  variable values {}
}

proc boolean::tokenize {text} {
  set tokens {}
  set text [string trim $text]
  while {$text ne ""} {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])\s*(.*)$} $text -> token text]} {
      error "cannot read '$text'"
    }
    lappend tokens $token
  }
  return $tokens
}

proc boolean::variables {text} {
  set names {}
  foreach token [tokenize $text] {
    if {[regexp {^[A-Za-z_]} $token] && $token ni $names} { lappend names $token }
  }
  return [lsort $names]
}

proc boolean::evaluate {text assignment} {
  variable tokens [tokenize $text]
  variable position 0
  variable values $assignment
  set result [sum]
  if {$position < [llength $tokens]} { error "unexpected '[lindex $tokens $position]' in '$text'" }
  return $result
}

proc boolean::peek {} {
  variable tokens
  variable position
  return [lindex $tokens $position]
}

proc boolean::take {} {
  variable tokens
  variable position
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc boolean::sum {} {
  set value [product]
  while {[peek] in {+ |}} {
    take
    set value [expr {[product] | $value}]
  }
  return $value
}

proc boolean::product {} {
  set value [exclusive]
  while 1 {
    set next [peek]
    if {$next in {* &}} {
      take
    } elseif {$next eq "" || $next in {+ | ) ^ '}} {
      break
    }
    set value [expr {[exclusive] & $value}]
  }
  return $value
}

proc boolean::exclusive {} {
  set value [factor]
  while {[peek] eq "^"} {
    take
    set value [expr {[factor] ^ $value}]
  }
  return $value
}

proc boolean::factor {} {
  variable values
  set token [take]
  if {$token eq "!"} {
    set value [expr {![factor]}]
  } elseif {$token eq "("} {
    set value [sum]
    if {[take] ne ")"} { error "missing ')'" }
  } elseif {$token in {0 1}} {
    set value $token
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    if {![dict exists $values $token]} { error "no value for $token" }
    set value [dict get $values $token]
  } else {
    error "unexpected '$token'"
  }
  while {[peek] eq "'"} {
    take
    set value [expr {!$value}]
  }
  return $value
}

# Read the next state of a cell's own ff group from a Liberty file
# A test_cell group can hold an ff group of its own, so only an ff group
# directly inside the cell counts.
set liberty_text {}
proc next_state {file cell} {
  global liberty_text
  if {![dict exists $liberty_text $file]} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} { set data [zlib gunzip $data] }
    regsub -all {/\*.*?\*/} $data {} data
    regsub -all {\\\r?\n} $data {} data
    dict set liberty_text $file $data
  }
  set data [dict get $liberty_text $file]

  # Find the cell group
  # The opening brace is matched as \x7b, since a bare brace in this quoted
  # pattern would unbalance the braces of the proc body.
  if {![regexp -indices "cell\\s*\\(\\s*\"?[string map {[ \[ ] \]} $cell]\"?\\s*\\)\\s*\\x7b" $data header]} {
    error "no cell $cell"
  }
  set depth 0
  set start [lindex $header 1]
  set end -1
  foreach brace [regexp -all -inline -indices {[{}]} [string range $data $start end]] {
    set index [expr {$start + [lindex $brace 0]}]
    incr depth [expr {[string index $data $index] eq "\{" ? 1 : -1}]
    if {$depth == 0} {
      set end $index
      break
    }
  }
  if {$end < 0} { error "cell $cell is not closed" }
  set body [string range $data [expr {$start + 1}] [expr {$end - 1}]]

  # Take next_state from each ff group at the top of the cell
  set states {}
  foreach group [regexp -all -inline -indices {\mff\s*\([^)]*\)\s*\{} $body] {
    set before [string range $body 0 [lindex $group 0]]
    if {[regexp -all {\{} $before] != [regexp -all {\}} $before]} continue
    set rest [string range $body [lindex $group 1] end]
    set depth 0
    set close -1
    foreach brace [regexp -all -inline -indices {[{}]} $rest] {
      incr depth [expr {[string index $rest [lindex $brace 0]] eq "\{" ? 1 : -1}]
      if {$depth == 0} {
        set close [lindex $brace 0]
        break
      }
    }
    if {$close < 0} { error "the ff group of $cell is not closed" }
    if {![regexp {\mnext_state\s*:\s*"([^"]*)"} [string range $rest 0 $close] -> state]} {
      error "the ff group of $cell has no quoted next_state"
    }
    lappend states $state
  }
  if {[llength $states] != 1} { error "$cell has [llength $states] ff groups" }
  return [lindex $states 0]
}

# Prove that SE = 1 hides D in every library of every endpoint master
# Every assignment of the other inputs is tried with D at 0 and at 1. The same
# function must depend on D with SE = 0, to show that D and SE were read as
# the data input and the scan enable.
set masters {}
foreach pin $endpoints {
  dict incr masters [get_property [get_cells -of_objects $pin] ref_name]
}
set proven 0
set libraries_read 0
dict for {master count} $masters {
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells]} {
    lappend failures "$master has no Liberty cell"
    continue
  }
  foreach cell $cells {
    set library [$cell liberty_library]
    set file [get_property $library filename]
    incr libraries_read
    if {[catch {
      set state [next_state $file $master]
      set names [boolean::variables $state]
      foreach needed {D SE} {
        if {$needed ni $names} { error "next_state \"$state\" does not use $needed" }
      }
      set others [lsearch -all -inline -not -regexp $names {^(D|SE)$}]
      set hidden 1
      set selected 0
      set table {}
      for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set assignment {}
        set bit 0
        foreach name $others {
          dict set assignment $name [expr {($code >> $bit) & 1}]
          incr bit
        }
        foreach enable {1 0} {
          set low [boolean::evaluate $state [dict merge $assignment [list SE $enable D 0]]]
          set high [boolean::evaluate $state [dict merge $assignment [list SE $enable D 1]]]
          if {$enable} {
            if {$low != $high} { set hidden 0 }
            lappend table "$low/$high at [join [lmap {name bit} $assignment {string cat $name=$bit}] { }]"
          } elseif {$low != $high} {
            set selected 1
          }
        }
      }
      if {!$hidden} { error "next_state \"$state\" depends on D with SE = 1" }
      if {!$selected} { error "next_state \"$state\" ignores D with SE = 0" }
      puts "check_shift_crossings: $master in [file tail $file]: next_state \"$state\", with SE = 1 D = 0/1 gives [join $table {, }]"
    } message]} {
      lappend failures "$master in [file tail $file]: $message"
    } else {
      incr proven
    }
  }
}
puts "check_shift_crossings: $proven of $libraries_read Liberty cells of [join [dict keys $masters] {, }] hide D with SE = 1"

# Trace each endpoint's SE pin back to scan_en
# Only buffers keep SE equal to scan_en, so an inverter, a tie cell, any
# other gate, a second driver or an open net breaks the proof.
set traced 0
set depths {}
foreach pin $endpoints {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name "[$inst getName]/SE"
  set iterm [$inst findITerm SE]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set fault ""
  set buffers 0
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "$name is not connected"
      break
    }
    if {[$net getSigType] in {POWER GROUND}} {
      set fault "$name reaches the supply net [$net getName]"
      break
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend drivers port:[$bterm getName] }
    }
    foreach output [$net getITerms] {
      if {[$output isOutputSignal]} { lappend drivers $output }
    }
    if {[llength $drivers] != 1} {
      set fault "$name reaches net [$net getName] with [llength $drivers] drivers"
      break
    }
    set driver [lindex $drivers 0]
    if {$driver eq "port:scan_en"} break
    if {[string match port:* $driver]} {
      set fault "$name is driven from port [string range $driver 5 end]"
      break
    }
    set cell [$driver getInst]
    set cell_master [[$cell getMaster] getName]
    if {![regexp {^(BUF|HB)} $cell_master]} {
      set fault "$name is driven by [$cell getName] ($cell_master) on net [$net getName]"
      break
    }
    set inputs {}
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} { lappend inputs $input }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      set fault "$name reaches buffer [$cell getName] with its input open"
      break
    }
    set net [[lindex $inputs 0] getNet]
    incr buffers
    if {$buffers > 64} { set fault "$name passes more than 64 buffers" }
  }
  if {$fault eq ""} {
    incr traced
    dict incr depths $buffers
  } else {
    lappend failures $fault
  }
}
set depth_summary [lmap {buffers count} [lsort -integer -stride 2 -index 0 $depths] {string cat "$count through $buffers"}]
puts "check_shift_crossings: $traced of [llength $endpoints] SE pins reach scan_en through buffers only ([join $depth_summary {, }])"

# Judge
set line "[llength $endpoints] crossing endpoints on [join [dict keys $masters] {, }], D hidden by SE in $proven of $libraries_read Liberty cells, $traced SE pins on scan_en through buffers"
foreach fault [lrange $failures 0 19] { puts "  $fault" }
if {[llength $failures] > 20} { puts "  [expr {[llength $failures] - 20}] more faults" }
if {[llength $failures] || $proven != $libraries_read || $traced != [llength $endpoints]} {
  puts "FAIL check_shift_crossings: [llength $failures] [expr {[llength $failures] == 1 ? "fault" : "faults"}]; $line"
  exit 1
}
puts "PASS check_shift_crossings: $line; with scan_en high none of them captures D"

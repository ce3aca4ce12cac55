# The timer takes a -reference_pin input delay from the late (-max) or early (-min) clock arrival at the
# reference register, with no reconvergence credit. An output delay counts from the early (-max) or late
# (-min) arrival, less the credit of the clock path that the launching register shares with the reference
# register, so outputs get their numbers port by port from their worst paths.

proc fail {text} {
  puts "HANDOFF SDC FAIL: $text"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# inputs
set mode [env_or MODE func]
if {$mode ni {func shift}} { fail "MODE must be func or shift, not '$mode'" }
set corner [env_or CORNER ""]
if {$corner ni {SS TT FF}} { fail "CORNER must be SS, TT or FF, not '$corner'" }
set layout [env_or LAYOUT ""]
set spef [env_or SPEF ""]
set sdc [env_or SDC constraints/$mode.sdc]
set output [env_or OUTPUT ""]
foreach {name file} [list LAYOUT $layout SPEF $spef SDC $sdc] {
  if {$file eq "" || ![file exists $file]} { fail "no $name file '$file'" }
}
if {$output eq ""} { fail "OUTPUT names no file" }
file delete $output

# design
# The SPEF is read before the SDC, so the reference registers are picked on extracted arrivals, and again
# after it, because the output loads that the SDC sets are timed wrongly until the SPEF is read once more.
if {[catch {
  source flow/libraries.tcl
  read_db $layout
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  report_wns
} message]} {
  fail "cannot load the design: $message"
}

# the words of one Tcl command, as written
proc command_words {text} {
  set words {}
  set word ""
  set braces 0
  set brackets 0
  set quoted 0
  set length [string length $text]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\\"} {
      set next [string index $text [expr {$index + 1}]]
      incr index
      if {$next eq "\n" && !$braces && !$brackets && !$quoted} {
        if {$word ne ""} { lappend words $word }
        set word ""
      } else {
        append word $char$next
      }
      continue
    }
    if {!$braces && !$brackets && !$quoted && [string is space $char]} {
      if {$word ne ""} { lappend words $word }
      set word ""
      continue
    }
    append word $char
    if {$quoted} {
      if {$char eq "\"" && !$brackets} { set quoted 0 }
    } elseif {$char eq "\{"} {
      incr braces
    } elseif {$char eq "\}"} {
      incr braces -1
    } elseif {!$braces && $char eq "\["} {
      incr brackets
    } elseif {!$braces && $char eq "\]"} {
      incr brackets -1
    } elseif {!$braces && !$brackets && $char eq "\""} {
      set quoted 1
    }
  }
  if {$word ne ""} { lappend words $word }
  return $words
}

proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# early and late arrival in ps of the clock's rising edge at a register clock pin, as the timer has them
proc reference_arrivals {clock pin} {
  set found {}
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  foreach side {min max} {
    set paths [sta::Vertex_path_iterator [lindex [$pin vertices] 0] rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [sta::Path_tag $path] -> name] || $name ne $clock} continue
      set time [expr {[sta::time_sta_ui [sta::Path_arrival $path]] - $edge}]
      dict set found $side [expr {[dict exists $found $side] ? [tcl::mathfunc::$side $time [dict get $found $side]] : $time}]
    }
    $paths finish
  }
  if {[dict size $found] != 2} { fail "no propagated $clock arrival at [get_full_name $pin]" }
  return $found
}

# port names, with a whole bus as name[*]
proc port_pattern {names indent} {
  global bus_width
  set bits {}
  set singles {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict lappend bits $bus $name } else { lappend singles $name }
  }
  dict for {bus members} $bits {
    if {[llength $members] == $bus_width($bus)} { lappend singles "$bus\[*\]" } else { lappend singles {*}$members }
  }
  set text ""
  set row ""
  set width [expr {110 - $indent}]
  foreach name $singles {
    if {$row ne "" && [string length "$row $name"] > $width} {
      append text "$row\n  "
      set row ""
      set width 108
    }
    set row [string trimleft "$row $name"]
  }
  return "\[get_ports {$text$row}\]"
}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} { incr bus_width($bus) }
}

# a port delay command from the words as written, with extra flags after the clock
proc delay_command {name words flags value objects} {
  set at [expr {[lsearch -exact $words -clock] + 2}]
  set words [linsert $words $at {*}$flags]
  set words [lreplace $words [lsearch -exact $words @delay] [lsearch -exact $words @delay] $value]
  set words [lreplace $words [lsearch -exact $words @objects] [lsearch -exact $words @objects] $objects]
  return [join [list $name {*}$words]]
}

# Each output port's worst path for the command's clock, rising and falling, gives the reconvergence credit
# against the reference register. The same path also confirms which arrival of that register the timer used.
proc output_credits {ports clock side transitions expected} {
  set credits {}
  foreach transition $transitions {
    set ends [find_timing_paths -path_delay $side -${transition}_to $ports -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_output_delay] || [get_name [$end target_clk]] ne $clock} continue
      set port [get_full_name [$end pin]]
      set target [sta::time_sta_ui [$end target_clk_delay]]
      if {abs($target - $expected) > 0.001} {
        fail "$port $side $transition: the clock counts from [format %.3f $target] ps, not from the reference register's [format %.3f $expected] ps"
      }
      dict set credits $port $transition [sta::time_sta_ui [$end crpr]]
    }
  }
  return $credits
}

# Input paths from a reference register get no reconvergence credit, which the numbers rely on.
proc check_input_credit {ports side} {
  foreach end [find_timing_paths -path_delay $side -from $ports -group_path_count 20 -endpoint_path_count 1] {
    if {abs([sta::time_sta_ui [$end crpr]]) > 0.0005} {
      fail "[get_full_name [$end startpoint]] $side: an input path from a reference register has a reconvergence credit of [ps [$end crpr]] ps"
    }
  }
}

# commands of the SDC
set channel [open $sdc]
set text [read $channel]
close $channel
set commands {}
set buffer ""
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if {$buffer eq ""} { set first_line $line_number }
  append buffer $line
  if {[info complete $buffer\n] && ![regexp {\\$} $line]} {
    lappend commands [list $first_line $buffer]
    set buffer ""
  } else {
    append buffer \n
  }
}
if {[string trim $buffer] ne ""} { fail "$sdc ends inside a command (line $first_line)" }

set kept_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
  set_propagated_clock set_case_analysis set_driving_cell set_drive set_load set_input_transition set_timing_derate
  set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition set_max_capacitance
  set_max_fanout set_disable_timing group_path set_clock_gating_check set_units set
}
set helper_words {at_mean_arrival|mean_clock_arrival|clock_arrival::|-reference_pin|/opt/signoff}
set means {}
set unknown {}
set lines {}
set translated 0
set delays 0
set last_group ""

foreach entry $commands {
  lassign $entry number command
  set trimmed [string trim $command]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend lines $command
    set last_group ""
    continue
  }
  set words [command_words $trimmed]
  set name [lindex $words 0]

  # the helper and its reference registers
  if {$name eq "source" && [llength $words] == 2 && [lindex $words 1] eq "/opt/signoff/sdc.tcl"} {
    lappend lines "# Port delays are numbers for this layout at $corner. An input delay adds the late (-max) or early (-min)"
    lappend lines "# clock arrival at the register nearest the mean, and an output delay subtracts its early (-max) or late"
    lappend lines "# (-min) arrival less the pessimism of the clock path that the port's register shares with it."
    continue
  }
  if {$name eq "set" && [llength $words] == 3 && [regexp {^\[at_mean_arrival\s+(\S+)\]$} [lindex $words 2] -> clock]} {
    set variable [lindex $words 1]
    if {![info exists ::$variable]} { fail "line $number: $variable was never set" }
    set value [set ::$variable]
    if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
      fail "line $number: $variable holds '$value', not a clock and a reference register"
    }
    dict set means $variable [list $clock [lindex $value 3]]
    continue
  }

  if {$name in {set_input_delay set_output_delay}} {
    set clock ""
    set pin ""
    set sides {}
    set transitions {rise fall}
    set delay ""
    set objects ""
    set out_words {}
    set rest [lrange $words 1 end]
    for {set index 0} {$index < [llength $rest]} {incr index} {
      set word [lindex $rest $index]
      if {[regexp {^\{\*\}\$\{?(\w+)\}?$} $word -> variable] && [dict exists $means $variable]} {
        lassign [dict get $means $variable] clock pin
        lappend out_words -clock $clock
      } elseif {[regexp {^\{\*\}\[at_mean_arrival\s+(\S+)\]$} $word -> clock]} {
        set value [at_mean_arrival $clock]
        if {[llength $value] != 4} { fail "line $number: $clock has no reference register" }
        set pin [lindex $value 3]
        lappend out_words -clock $clock
      } elseif {$word eq "-clock"} {
        set clock [lindex $rest [incr index]]
        lappend out_words -clock $clock
      } elseif {$word eq "-reference_pin"} {
        set pin [uplevel #0 [list subst [lindex $rest [incr index]]]]
        if {[llength $pin] != 1} { fail "line $number: the reference pin must be one pin" }
      } elseif {$word in {-max -min}} {
        lappend sides [string range $word 1 end]
        lappend out_words $word
      } elseif {$word in {-rise -fall}} {
        set transitions [string range $word 1 end]
        lappend out_words $word
      } elseif {$word eq "-add_delay"} {
        lappend out_words $word
      } elseif {[string range $word 0 2] eq "{*}" || ([string index $word 0] eq "-" && ![string is double -strict $word])} {
        lappend unknown "line $number: word $word of $name"
      } elseif {$delay eq "" && [string is double -strict $word]} {
        set delay $word
        lappend out_words @delay
      } elseif {$objects eq ""} {
        set objects $word
        lappend out_words @objects
      } else {
        lappend unknown "line $number: extra word $word"
      }
    }
    if {$pin eq ""} {
      if {[regexp $helper_words $command]} { lappend unknown "line $number: $trimmed" }
      lappend lines $command
      set last_group ""
      continue
    }
    if {$clock eq "" || $delay eq "" || $objects eq ""} {
      lappend unknown "line $number: $trimmed"
      continue
    }
    if {$sides eq ""} { set sides {max min} }

    set arrival [reference_arrivals $clock $pin]
    set group "$clock [get_full_name $pin]"
    if {$group ne $last_group} {
      lappend lines [format "# %s at %s: %.3f ps early and %.3f ps late at %s" \
        $clock $corner [dict get $arrival min] [dict get $arrival max] [get_full_name $pin]]
      set last_group $group
    }
    set ports [uplevel #0 [list subst $objects]]
    if {![llength $ports]} { fail "line $number: $objects matches no port" }

    foreach side $sides {
      set side_words [expr {[llength $sides] > 1 ? [list -$side] : {}}]
      if {$name eq "set_input_delay"} {
        check_input_credit $ports $side
        set value [format %.3f [expr {$delay + [dict get $arrival $side]}]]
        lappend lines [delay_command $name $out_words $side_words $value $objects]
        incr delays [llength $ports]
        continue
      }

      # Output setup counts from the early arrival and hold from the late one, each less its credit.
      set counted [dict get $arrival [expr {$side eq "max" ? "min" : "max"}]]
      set credits [output_credits $ports $clock $side $transitions $counted]
      set values {}
      set count {}
      foreach port $ports {
        set port_name [get_full_name $port]
        foreach transition $transitions {
          set credit [expr {[dict exists $credits $port_name $transition] ? [dict get $credits $port_name $transition] : 0.0}]
          set value [format %.3f [expr {$delay - $counted - $credit}]]
          dict set values $port_name $transition $value
          dict incr count $value
        }
      }
      set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
      lappend lines [delay_command $name $out_words $side_words $common $objects]

      # ports whose registers share another part of the tree with the reference register
      set others {}
      dict for {port_name by_transition} $values {
        set distinct [lsort -unique [dict values $by_transition]]
        if {[llength $distinct] == 1} {
          if {$distinct ne $common} { dict lappend others [list {} $distinct] $port_name }
        } else {
          dict for {transition value} $by_transition {
            if {$value ne $common} { dict lappend others [list -$transition $value] $port_name }
          }
        }
      }
      if {[dict size $others] && "-add_delay" in $out_words} {
        fail "line $number: ports of an -add_delay command need different numbers"
      }
      foreach key [lsort -index 1 -real [dict keys $others]] {
        lassign $key transition value
        set flags [concat $side_words [expr {[llength $transitions] == 2 ? $transition : {}}]]
        set indent [string length [delay_command $name $out_words $flags $value "\[get_ports \{"]]
        lappend lines [delay_command $name $out_words $flags $value [port_pattern [dict get $others $key] $indent]]
      }
      incr delays [llength $ports]
    }
    incr translated
    continue
  }

  if {$name ni $kept_commands} {
    lappend unknown "line $number: $trimmed"
    continue
  }
  if {[regexp $helper_words $command]} {
    lappend unknown "line $number: $trimmed"
    continue
  }
  dict for {variable mean} $means {
    if {[regexp [string map [list NAME $variable] {[$]\{?NAME\M}] $command]} { lappend unknown "line $number: $trimmed" }
  }
  lappend lines $command
  set last_group ""
}

if {[llength $unknown]} {
  foreach line $unknown { puts "HANDOFF SDC: not translated, $line" }
  fail "[llength $unknown] commands of $sdc not translated, no file written"
}
if {!$translated} { fail "$sdc has no port delay against a reference register" }

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [string trimright [join $lines \n]]
close $channel
puts "handoff sdc: $output from $sdc at $corner, $translated commands with $delays port delays as numbers"

# layout checks after global placement and stitching: each miss is printed and the run fails at the end
set block [ord::get_db_block]
set misses {}

# every endpoint constrained
# The timer lists the synchronizer first stages behind the reset ports as unconstrained, although their
# set_max_delay times them; an endpoint with a reported slack is not a miss.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set listed 0
foreach line [split $report \n] {
  if {[string match "Warning: There * unconstrained endpoint*" $line]} {
    set listed 1
  } elseif {$listed && [string match "  *" $line]} {
    set name [string trim $line]
    set end [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    with_output_to_variable paths { report_checks -to $end -format end }
    if {![regexp {\((MET|VIOLATED)\)} $paths]} { lappend misses "$name is unconstrained" }
  } else {
    set listed 0
  }
}

# macros legal: R0 or MX, inside the core, apart from each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} { lappend misses "$name is placed [$inst getOrient]" }
  if {![$inst isFixed]} { lappend misses "$name is not fixed" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend misses "$name overlaps [$other getName]"
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend misses "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach miss [lrange $misses 0 49] { puts "check: $miss" }
if {[llength $misses]} {
  error "checks after global placement: [llength $misses] misses"
}
puts "checks after global placement: clean"

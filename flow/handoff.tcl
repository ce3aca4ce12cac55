source flow/libraries.tcl

read_db $::env(RESULTS)/final/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF)
file mkdir $handoff

# Covers the outline of one layer except the pin windows, in slabs cut across the axis that has fewer
# window edges, so that a row of pins along one edge gives one slab of gaps and not one slab a pin.
proc obstruction {width height windows} {
  set xs [lsort -integer -unique [concat 0 $width {*}[lmap window $windows { list [lindex $window 0] [lindex $window 2] }]]]
  set ys [lsort -integer -unique [concat 0 $height {*}[lmap window $windows { list [lindex $window 1] [lindex $window 3] }]]]
  set flip [expr {[llength $ys] < [llength $xs]}]
  if {$flip} {
    set windows [lmap window $windows { lassign $window x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
    lassign [list $height $width $ys $xs] width height xs ys
  }
  set rects {}
  foreach start [lrange $xs 0 end-1] end [lrange $xs 1 end] {
    set spans [lmap window $windows {
      lassign $window x0 y0 x1 y1
      expr {$x0 <= $start && $x1 >= $end ? [list $y0 $y1] : [continue]}
    }]
    set low 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $low} { lappend rects [list $start $low $end $bottom] }
      set low [expr {max($low, $top)}]
    }
    if {$low < $height} { lappend rects [list $start $low $end $height] }
  }
  if {$flip} {
    set rects [lmap rect $rects { lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
  }
  return $rects
}

# abstract
# Signal pins keep their shapes. The supply pins are the whole M8 and M9 straps, which the top joins from
# above. The signal layers are obstructed over the outline except a window of one spacing on each side of
# a pin along its edge, so that the top reaches every pin from outside the outline. Nothing else of the
# block lies on M8 and M9.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [$die xMin]
  set bottom [$die yMin]
  set width [expr {[$die xMax] - $left}]
  set height [expr {[$die yMax] - $bottom}]
  set top_signal_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set unit [expr {1.0 / $dbu}]

  set pin_text {}
  foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    if {$use in {POWER GROUND}} {
      foreach swire [[$bterm getNet] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} continue
          set layer [$sbox getTechLayer]
          if {[$layer getRoutingLevel] <= $top_signal_level} continue
          dict set shapes [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 1
        }
      }
    }
    if {![dict size $shapes]} { error "handoff: pin $name has no shape" }

    # a shape inside another of its layer adds nothing, such as the stubs of a strap at the edge
    set shapes [dict keys $shapes]
    set shapes [lmap shape $shapes {
      lassign $shape layer_name x0 y0 x1 y1
      set inside 0
      foreach other $shapes {
        lassign $other other_layer a0 b0 a1 b1
        if {$other ne $shape && $other_layer eq $layer_name && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
          set inside 1
          break
        }
      }
      expr {$inside ? [continue] : $shape}
    }]

    append pin_text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n    PORT\n"
    set last_layer ""
    foreach shape [lsort -index 0 $shapes] {
      lassign $shape layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set level [$layer getRoutingLevel]
      if {$use in {POWER GROUND}} {
        if {$level <= $top_signal_level} { error "handoff: supply pin $name has a shape on $layer_name" }
      } else {
        if {$level > $top_signal_level} { error "handoff: signal pin $name lies on $layer_name" }
        set spacing [$layer getSpacing]
        if {$x0 == $left || $x1 == [$die xMax]} {
          lappend windows($layer_name) [list [expr {$x0 - $left}] [expr {max(0, $y0 - $bottom - $spacing)}] \
            [expr {$x1 - $left}] [expr {min($height, $y1 - $bottom + $spacing)}]]
        } elseif {$y0 == $bottom || $y1 == [$die yMax]} {
          lappend windows($layer_name) [list [expr {max(0, $x0 - $left - $spacing)}] [expr {$y0 - $bottom}] \
            [expr {min($width, $x1 - $left + $spacing)}] [expr {$y1 - $bottom}]]
        } else {
          error "handoff: pin $name does not touch the outline"
        }
      }
      if {$layer_name ne $last_layer} { append pin_text "      LAYER $layer_name ;\n" }
      set last_layer $layer_name
      append pin_text [format "        RECT %.4f %.4f %.4f %.4f ;\n" \
        [expr {($x0 - $left) * $unit}] [expr {($y0 - $bottom) * $unit}] \
        [expr {($x1 - $left) * $unit}] [expr {($y1 - $bottom) * $unit}]]
    }
    append pin_text "    END\n  END $name\n"
  }

  set obstruction_text "  OBS\n"
  for {set level 1} {$level <= $top_signal_level} {incr level} {
    set layer_name [[$tech findRoutingLayer $level] getName]
    set rects [obstruction $width $height [expr {[info exists windows($layer_name)] ? $windows($layer_name) : {}}]]
    append obstruction_text "    LAYER $layer_name ;\n"
    foreach rect $rects {
      append obstruction_text [format "      RECT %.4f %.4f %.4f %.4f ;\n" {*}[lmap value $rect { expr {$value * $unit} }]]
    }
  }
  append obstruction_text "  END\n"

  set channel [open $handoff/$design.lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
  puts $channel "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
  puts $channel [format "  SIZE %.4f BY %.4f ;" [expr {$width * $unit}] [expr {$height * $unit}]]
  puts -nonewline $channel $pin_text$obstruction_text
  puts $channel "END $design\n\nEND LIBRARY"
  close $channel
  puts [format "handoff: %s.lef, %d pins, signal layers M1 to %s obstructed" $design [llength [$block getBTerms]] \
    $::env(MAX_ROUTING_LAYER)]
}

# The session holds this corner alone, so the model's clock-to-output and checks are its own, and the SDC
# has no driving cells, which the top adds to every arc by itself.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

# Hold repair with the kit's delay cells
# The delay cells are in DONT_USE_CELLS through its pattern *xp*_ASAP7*, which keeps the fractional drives
# out of synthesis and of every other repair. Hold repair alone may take those that HOLD_DELAY_CELLS names:
# at light load in the fast Liberty HB4xp67 gives about 2.6 times the delay of BUFx2 for 1.4 times its area.
proc repair_hold {args} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  catch {uplevel 1 [list repair_timing -hold {*}$args]} result options
  set_dont_use $::env(HOLD_DELAY_CELLS)
  return -options $options $result
}

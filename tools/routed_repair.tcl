# hold repair on a routed layout, for the patching stage
# The router's own routed repair extracts, repairs the ends that miss, routes the changes and extracts again,
# and undoes a round that made timing worse. Slew and capacitance are left to the routing stage.
proc repair_hold_on_routes {margin rules} {
  repair_routed_timing -skip_design -hold_margin $margin -rounds 2 -extract_args [list -ext_model_file $rules]
}

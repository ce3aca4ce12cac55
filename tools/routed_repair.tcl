# timing repair on a routed layout, for the patching stage
# The router's own routed repair extracts, repairs, routes the changes and extracts again, and undoes a round
# that made timing worse. Only the hold ends under the threshold are repaired, each aimed the margin past it:
# with a plain hold margin, 2 missing ends became 1,477 hold buffers on every end within 3 ps, functional
# input paths among them. Setup is repaired to the setup margin. Slew and capacitance are left to the routing
# stage.
proc repair_hold_on_routes {threshold margin rules {setup_margin 0}} {
  repair_routed_timing -skip_design -hold_margin $threshold -setup_margin $setup_margin -rounds 2 \
    -hold_args [list -hold_missed_only -hold_beyond $margin] -extract_args [list -ext_model_file $rules]
}

# Slew and capacitance alone on a routed layout, for the patching stage's slow-corner sessions: hold and
# setup are left as they are. The margin is a percentage of each limit.
proc repair_limits_on_routes {rules {margin 0}} {
  repair_routed_timing -skip_hold -rounds 1 -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $margin -cap_margin $margin]
}

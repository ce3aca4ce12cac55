# settings of the functional patch on the released layout (flow/functional_eco.tcl)

# local density to which the placer spreads the patch's cells among the locked cells of the release
export ECO_PLACE_DENSITY = 0.80
# setup margin (ps) of the repair of the patch's cells on placement estimates
# With 70 the repair added 437 cells and the extracted setup after routing was +30.3 ps; with the routing stage's
# own margin of 30 it added 109 cells and gave +46.4 ps, since the paths that stay short run through cells of the
# release, which the repair may not touch.
export ECO_REPAIR_MARGIN = 30

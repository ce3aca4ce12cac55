# estimates that follow the extraction rules
# The router's own command makes its placement and global-route estimates take the extraction rules' values,
# so that repairs before routing see the wires that extraction will find.
proc estimate_like_extraction {rules} {
  set_extraction_rules_file $rules
}

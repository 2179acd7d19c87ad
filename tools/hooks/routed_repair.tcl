# Routed repair with the layout tool's own command: it repairs on extracted parasitics, routes
# the changes, extracts again and takes back a round that made things worse.
proc routed_repair {setup_margin hold_margin rules} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

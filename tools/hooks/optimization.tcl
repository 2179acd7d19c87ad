# The layout tool's own settings for a level that asks for more optimization effort: the effort
# and the percent of area that repair may give for 1% of the period (the tool's default is
# about 1.2).
proc optimization_effort {effort {area_per_period ""}} {
  if {$effort ni {normal high}} {
    error "unknown optimization effort '$effort'"
  }
  # Rebuilt logic may otherwise take in a port's own buffer, which sign-off wants kept.
  set options [list -effort $effort -keep_port_buffers 1]
  if {$area_per_period ne ""} {
    lappend options -area_per_period $area_per_period
  }
  set_opt_config {*}$options
}

# The layout tool's own settings for a level that asks for more optimization effort. At high
# effort repair runs more rounds and may give up to 20% of area for 1% of the period, where the
# default stops at about 1.2%.
proc optimization_effort {effort} {
  switch -- $effort {
    high { set_opt_config -effort high -area_per_period 20 }
    default { error "unknown optimization effort '$effort'" }
  }
}

# The top's DEF names the partitions, so their LEFs are read just before it.
rename read_def read_def_alone
proc read_def {args} {
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
  read_def_alone {*}$args
}
source $::env(PLACED_NETLIST_SCRIPT)

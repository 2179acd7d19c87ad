# CELL CLASSES
# logic_cells counts the standard cells but buffers and ties, as sign-off does.
$3 ~ /^fakeregfile_/ { macros += $1; next }
$3 ~ /_ASAP7_75t_/ {
  cells += $1
  if ($3 ~ /^(DFF|SDF)/) flops += $1
  if ($3 ~ /^ICG/) gates += $1
  if ($3 ~ /^(BUF|HB)/) buffers += $1
  if ($3 ~ /^TIE/) ties += $1
  if ($3 ~ /_SL$/) slvt += $1
  else if ($3 ~ /_L$/) lvt += $1
  next
}
$3 == "cells" || $3 == "ports" || $3 == "port" || $1 == "===" || $1 == "Chip" || NF == 0 { next }
NF >= 3 { other += $1; unknown = unknown " " $3 }

END {
  if (cells == 0) { print level ": no standard cells in the count"; exit 1 }
  slvt_share = 100 * slvt / cells
  printf "%-16s cells %6d  logic_cells %6d  flops %5d  clock_gates %4d  buffers %5d  ties %4d  macros %2d  partitions %2d  LVT %4.1f%%  SLVT %4.1f%%\n", \
    level, cells, cells - buffers - ties, flops, gates, buffers, ties, macros, other, 100 * lvt / cells, slvt_share
  if (slvt_share > 25) { print level ": SLVT share " slvt_share "% is over 25%"; exit 1 }
}

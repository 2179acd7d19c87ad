# ARRANGEMENT
# The partitions sit on the grid of their own outlines, so their pins stay on the top's tracks.
set pitch [expr {round(($row_width + $channel) / $x_grid) * $x_grid}]
set row_x [expr {round(($die_width - ($count - 1) * $pitch - $row_width) / 2 / $x_grid) * $x_grid}]
set row_y [expr {ceil($die_margin / $y_grid) * $y_grid}]
foreach partition $row_blocks {
  place_macro -macro_name [$partition getName] -location [list $row_x $row_y] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  set row_x [expr {$row_x + $pitch}]
}
set above_x [expr {round(($die_width - $above_width) / 2 / $x_grid) * $x_grid}]
set above_y [expr {round(($row_y + $row_block_height + $channel) / $y_grid) * $y_grid}]
place_macro -macro_name [$above_block getName] -location [list $above_x $above_y] -orientation R0 -exact
$above_block setPlacementStatus FIRM

foreach partition [concat $row_blocks [list $above_block]] {
  set box [$partition getBBox]
  puts [format "Partition %s at %.3f %.3f to %.3f %.3f" [$partition getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "Channels: %.3f um between the row's partitions, %.3f um above them" \
  [expr {$pitch - $row_width}] [expr {$above_y - $row_y - $row_block_height}]]

# CHANNELS
# Soft blockages keep the global placer's logic out of the channels between the redirectors,
# which are left to wires and the repeaters that repair puts there. The channel under the
# ordering partition stays open, because it is the only way between the two halves of the front end.
foreach left [lrange $row_blocks 0 end-1] right [lrange $row_blocks 1 end] {
  set blockage [odb::dbBlockage_create $block [[$left getBBox] xMax] [[$left getBBox] yMin] \
    [[$right getBBox] xMin] [[$left getBBox] yMax]]
  $blockage setSoft
}

# OWN LOGIC
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
puts [format "Top logic: %.0f um2 grown on %.0f um2 outside the partitions, %.1f%%" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

set keepout_x $partition_keepout
set keepout_y $partition_keepout
set pin_exclusions {}

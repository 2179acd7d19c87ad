set level $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach file [glob $platform/lef/fakeregfile_*.lef] { read_lef $file }
foreach partition [split $::env(FLOW_PARTITIONS)] {
  read_lef $::env(FLOW_ROOT)/$partition/$partition.lef
}
read_def $::env(FLOW_RESULTS)/$::env(FLOW_IMAGE_STAGE).def

# PICTURE
# The viewer leaves out cells under about a pixel, so the picture is drawn at 0.15 um a pixel
# and scaled down afterwards.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)

# Picture of a layout for the README, run as: openroad -exit scripts/layout_picture.tcl
# with PLATFORM_DIR, DEF and PNG in the environment

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Signal routing over the cells, supply straps and fill left out
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PNG)

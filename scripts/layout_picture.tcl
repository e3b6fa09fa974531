# Layout picture

# Read the kit and the layout
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(DEF_FILE)

# Shade the standard cells by placement density on a 4 um grid
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement ShowLegend 1

# Draw macros, cells and pins without wires, the supply mesh, the M7 reservation or names
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {Misc/Instances/Names false} \
  $::env(PNG_FILE)
puts "layout_picture: $::env(DEF_FILE) drawn in $::env(PNG_FILE)"

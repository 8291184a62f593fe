set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are too small to draw at this width, so the placement density shows where they stand.
# The rails and the upper straps would hide it.
set options {}
foreach layer {M1 M2 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)

# ----------------------------------------------------------------------------
# image.tcl  Layout picture of a stage's DEF
# ----------------------------------------------------------------------------

set design  $::env(DESIGN)
set results $::env(RESULTS)
source flow/settings/kit.tcl
source flow/settings/$design.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $sram_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply rails and straps are left out, so that cells and macros show.
set options {}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $image_resolution {*}$options $::env(IMAGE_PNG)

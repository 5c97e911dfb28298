# Picture of a placed level, for the documents
source $::env(KIT_TCL)
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
foreach block_views [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
    read_lef $block_views.lef
}
read_def $::env(PICTURE_DEF)

# Supply nets and the layers above the cells are left out, so the cells and macros show.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)

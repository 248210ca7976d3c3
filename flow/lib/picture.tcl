# Layout picture

set block $::env(BLOCK)
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$block"}]
set stage $::env(STAGE)
source flow/$block/setup.tcl
puts "flow: picture of $block at $stage"

# Read the views and the layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach view $block_views {
    read_lef $view.lef
}
read_def $out/$stage.def

# Draw the whole block about 800 pixels wide, then the cells alone without the grid
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width $out/$stage.png
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/${stage}_cells.png

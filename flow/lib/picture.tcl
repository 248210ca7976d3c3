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

# Draw a square block 480 pixels wide, and a long one wider by its aspect, up to 1200 pixels
set die [[ord::get_db_block] getDieArea]
set picture_width [expr {min(1200, round(480.0 * [$die dx] / [$die dy]))}]
if {[info exists ::env(PICTURE_WIDTH)]} {
    set picture_width $::env(PICTURE_WIDTH)
}

# Draw the block twice: all layers with the signal wires, then the placement alone
# The viewer's settings take effect only once it runs, so the drawing is handed to it as a script.
# Cell outlines at this scale turn into noise that no PNG compresses, so the cells and SRAMs are
# filled as highlight groups instead, and the straps are made translucent over them.
proc draw_pictures {} {
    global out stage picture_width sram_masters
    save_image -width $picture_width $out/${stage}_routing.png

    # Hide the wires, the rails and the cell outlines
    foreach control {Nets/Signal Nets/Clock Layers/Metal1 Instances/StdCells/* Instances/Physical/*
        Misc/Instances/Pins Misc/Instances/Blockages} {
        gui::set_display_controls $control visible false
    }
    gui::set_display_controls Blockages/Placement visible true
    gui::set_display_controls Layers/TopMetal1 color "#4080c0a0"
    gui::set_display_controls Layers/Metal5 color "#c04080a0"

    # Fill the SRAMs, the hardened blocks, the spare groups and the placed cells, fillers aside, and the
    # cells named in the file of PICTURE_HIGHLIGHT in a colour of their own
    set marked {}
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        foreach name [split [string trim [read [set channel [open $::env(PICTURE_HIGHLIGHT)]]]] \n] {
            dict set marked $name 1
        }
        close $channel
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $marked [$inst getName]]} {
            gui::highlight_inst [$inst getName] 2
        } elseif {[string match spare* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 3
        } elseif {$master in $sram_masters} {
            gui::highlight_inst [$inst getName] 1
        } elseif {[[$inst getMaster] isBlock]} {
            gui::highlight_inst [$inst getName] 7
        } elseif {![string match sg13g2_fill_* $master]} {
            gui::highlight_inst [$inst getName] 5
        }
    }
    # Mark the signal pins of each edge with a ruler over their extent
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bands {}
    foreach port [$block getBTerms] {
        if {[[$port getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$port getBPins] {
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y >= [$die yMax] - $micron} {
                dict lappend bands north $x
            } elseif {$y <= [$die yMin] + $micron} {
                dict lappend bands south $x
            } elseif {$x <= [$die xMin] + $micron} {
                dict lappend bands west $y
            } else {
                dict lappend bands east $y
            }
        }
    }
    set inset [expr {[$die dy] / 40.0}]
    dict for {edge places} $bands {
        set low [expr {double([tcl::mathfunc::min {*}$places]) / $micron}]
        set high [expr {double([tcl::mathfunc::max {*}$places]) / $micron}]
        set count [llength $places]
        switch $edge {
            north {
                set y [expr {([$die yMax] - $inset) / $micron}]
                gui::add_ruler $low $y $high $y "$count pins"
            }
            south {
                set y [expr {([$die yMin] + $inset) / $micron}]
                gui::add_ruler $low $y $high $y "$count pins"
            }
            west {
                set x [expr {([$die xMin] + $inset) / $micron}]
                gui::add_ruler $x $low $x $high "$count pins"
            }
            east {
                set x [expr {([$die xMax] - $inset) / $micron}]
                gui::add_ruler $x $low $x $high "$count pins"
            }
        }
    }
    save_image -width $picture_width $out/$stage.png
}
gui::show draw_pictures false

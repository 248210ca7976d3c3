# Synthesis of one level

# Read the settings, given as key=value words
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: cannot read argument '$word', expected key=value"
    }
    lappend setting($key) $value
}
foreach key {top filelist sdc out dont_use lib lef threads clock_gate test_enable} {
    if {![info exists setting($key)]} {
        error "synth.tcl: missing argument $key="
    }
}
set top [lindex $setting(top) 0]
set out [lindex $setting(out) 0]
file mkdir $out
puts "synth.tcl: $top into $out"

# Libraries: standard cells first for the units, macros last
foreach lib $setting(lib) {
    read_liberty $lib
}
read_lef {*}$setting(lef)

# Keep the cells that the cell list removes out of the netlist
set handle [open [lindex $setting(dont_use) 0]]
set removed [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $removed] == 0} {
    error "synth.tcl: the dont-use list is empty"
}
set_dont_use $removed
puts "synth.tcl: [llength $removed] cells barred"

set_thread_count [lindex $setting(threads) 0]

# Expand the file lists
proc read_file_list {path files_name includes_name defines_name} {
    upvar $files_name files $includes_name includes $defines_name defines
    set folder [file dirname $path]
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    regsub -all {#[^\n]*} $text {} text
    set words [regexp -all -inline {\S+} $text]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[regexp {^\+incdir\+(.*)$} $word -> list]} {
            foreach dir [split [string trimright $list +] +] {
                lappend includes [locate $dir $folder]
            }
        } elseif {[regexp {^\+define\+(.*)$} $word -> list]} {
            foreach define [split [string trimright $list +] +] {
                lappend defines $define
            }
        } elseif {$word eq "-I" || $word eq "-D" || $word eq "-f" || $word eq "-F"} {
            incr index
            set next [lindex $words $index]
            switch -- $word {
                -I { lappend includes [locate $next $folder] }
                -D { lappend defines $next }
                -f { read_file_list [locate $next $folder] files includes defines }
                -F { read_file_list [locate $next $folder] files includes defines }
            }
        } elseif {[regexp {^-I(.+)$} $word -> dir]} {
            lappend includes [locate $dir $folder]
        } elseif {[regexp {^-D(.+)$} $word -> define]} {
            lappend defines $define
        } elseif {[string index $word 0] in {- +}} {
            error "synth.tcl: $path: option $word is not understood"
        } else {
            lappend files [locate $word $folder]
        }
    }
}

proc locate {name folder} {
    if {[file exists $name]} {
        return $name
    }
    if {[file exists [file join $folder $name]]} {
        return [file join $folder $name]
    }
    error "synth.tcl: $name not found"
}

set files {}
set includes {}
set defines {}
foreach list $setting(filelist) {
    read_file_list $list files includes defines
}
if {[llength $files] == 0} {
    error "synth.tcl: the file lists name no source"
}
puts "synth.tcl: [llength $files] sources"

# Sources
set options [list -top $top]
foreach dir [lsort -unique $includes] {
    lappend options -include $dir
}
foreach define [lsort -unique $defines] {
    lappend options -define $define
}
if {[info exists setting(blackbox)]} {
    foreach box $setting(blackbox) {
        lappend options -blackbox $box
    }
}
read_rtl {*}$options {*}$files

# Registers pair by name with the RTL and store its value, never the complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Name the resets, without which the top was left almost without clock gates
if {[info exists setting(reset)]} {
    set_reset_inputs $setting(reset)
}

# Clock gates
set clock_gate [lindex $setting(clock_gate) 0]
set_clock_gating -cells $clock_gate

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff [lindex $setting(sdc) 0]

# Derate late paths 5% over the layout's on-chip variation, to leave room for what layout loses
set_timing_derate -late -cell_delay 1.10

# Build
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/gates.v
write_reference -findings $out/ref.findings $out/ref.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate > $out/estimate.txt
report_check_types -violators > $out/design_rules.txt
report_self_check > $out/self_check.txt
puts "synth.tcl: worst slack [worst_slack -max]"

# Hook the test pin of every inferred clock gate to the scan enable.
# Synthesis ties it low, and shift mode needs every gated clock running.
# Gates that the RTL places keep the test enable that the RTL gives them.
set test_enable [lindex $setting(test_enable) 0]
set handle [open $out/gates.v]
set text [read $handle]
close $handle
if {![regexp "\n\\s*input\[^;\]*\\m$test_enable\\M" $text]} {
    error "synth.tcl: $top has no input $test_enable for the clock gates"
}
set statements [split $text ";"]

set tie_low_nets {}
foreach statement $statements {
    if {[regexp {^\s*sg13g2_tielo\s} $statement] && [regexp {\.L_LO\(\s*([^)]*?)\s*\)} $statement -> net]} {
        lappend tie_low_nets $net
    }
}

set tied {}
set inferred 0
set placed 0
set rewired {}
foreach statement $statements {
    if {[regexp "^\\s*$clock_gate\\s+(\\S+)" $statement -> instance]} {
        if {![regexp {\.SCE\(\s*([^)]*?)\s*\)} $statement -> net]} {
            error "synth.tcl: clock gate $instance has no SCE connection"
        }
        set low [expr {$net in $tie_low_nets || [regexp {^[0-9]*'[bhd]0+$} $net]}]
        if {[regexp {(^|\.)clockgate\$} $instance] && $low} {
            incr inferred
            lappend tied $net
            regsub {\.SCE\(\s*[^)]*?\s*\)} $statement ".SCE($test_enable)" statement
        } else {
            incr placed
        }
    }
    lappend rewired $statement
}
set text [join $rewired ";"]

# Remove tie cells that drove nothing but test pins
proc quote_pattern {text} {
    return [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$ ( \\( ) \\) * \\* + \\+ ? \\? ^ \\^ | \\| \{ \\\{ \} \\\}} $text]
}
set removed_ties 0
foreach net [lsort -unique $tied] {
    if {![regexp {^[0-9]*'} $net]} {
        set pattern "\\(\\s*[quote_pattern $net]\\s*\\)"
        if {[regexp -all $pattern $text] == 1} {
            set kept {}
            foreach statement [split $text ";"] {
                if {[regexp $pattern $statement] && [regexp {^\s*sg13g2_tielo\s} $statement]} {
                    incr removed_ties
                    continue
                }
                if {[regexp "^\\s*wire\\s+[quote_pattern $net]\\s*$" $statement]} {
                    continue
                }
                lappend kept $statement
            }
            set text [join $kept ";"]
        }
    }
}
set handle [open $out/synth.v w]
puts -nonewline $handle $text
close $handle
puts "synth.tcl: $inferred inferred clock gates now tested by $test_enable, $placed placed by the RTL, $removed_ties tie cells removed"

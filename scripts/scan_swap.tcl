# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]

# Pair each flop master in use with its scan twin, sg13g2_dfrbp_1 with sg13g2_sdfrbp_1 and so on
set flops {}
array set twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {[$master findMTerm SCE] ne "NULL"} {
        continue
    }
    if {![info exists twin($name)]} {
        set scan_name [regsub {^sg13g2_d} $name sg13g2_sd]
        set scan_master [$db findMaster $scan_name]
        if {$scan_name eq $name || $scan_master eq "NULL"} {
            error "scan swap: $name has no scan twin"
        }
        set twin($name) $scan_master
    }
    lappend flops $inst
}
puts "scan swap: [llength $flops] flops to swap"

# Replace each flop by its twin under the same name, with the same nets and scan enable on SCE
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set scan_master $twin([[$inst getMaster] getName])
    set connections {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"
        && [$master findMTerm SCE] eq "NULL"} {
        incr plain
    }
}
if {$plain} {
    error "scan swap: $plain flops are still without scan"
}
puts "scan swap: $swapped flops swapped, scan data left open for stitching"

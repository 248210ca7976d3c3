# Clock gates, one for each enable

# Join the clock gates that share clock, enable and test enable into one gate for the group.
# Synthesis splits each enable group into gates of a few flops, because the kit's only gate has drive 1
# and the library's fanout limit is 8. Each of those gates toggles every cycle and needs a branch of the
# always-on tree, so the group keeps one gate and the tree fans it out behind a leaf buffer instead.
set db_block [ord::get_db_block]
set gate_groups [dict create]
foreach inst [$db_block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set key {}
    foreach pin_name {CLK GATE SCE} {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            error "flow: clock gate [$inst getName] has no net on $pin_name"
        }
        lappend key [$net getName]
    }
    dict lappend gate_groups $key $inst
}
set gates_before 0
set gates_removed 0
foreach key [dict keys $gate_groups] {
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $gate_groups $key]]
    incr gates_before [llength $insts]
    set kept_net [[[lindex $insts 0] findITerm GCLK] getNet]
    foreach inst [lrange $insts 1 end] {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $kept_net
                }
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr gates_removed
    }
}
puts "flow: clock gates joined by enable, $gates_before gates into [dict size $gate_groups]"

source [file join [file dirname [info script]] common.tcl]

load_stage 6_global_place
read_constraints
run_hook scan_stitch

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set input $candidate; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"] }
    return [$q getNet]
}

# flip-flops by clock
set domains [dict create core_clk {} in_clk {}]
set edge [dict create]
set first_stage [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "flow: [$inst getName] is stitched already" }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set clock [clock_source $clock_pin]
    if {![dict exists $domains $clock]} { error "flow: [$inst getName] is clocked by '$clock'" }
    dict lappend domains $clock $inst
    dict set edge $inst $falling
}

# The first stage of a synchronizer loads a constant or a flip-flop of the
# other clock. A chain must not end on one, or its output would reach scan_out.
foreach {clock insts} $domains {
    foreach inst $insts {
        set net [[$inst findITerm D] getNet]
        set source [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$source eq ""} continue
        set driver [$source getInst]
        if {[master_of $driver] eq $tie_cell} {
            dict set first_stage $inst 1
        } elseif {[$driver findITerm SCD] ne "NULL"} {
            set pin [$driver findITerm CLK]
            if {$pin eq "NULL"} { set pin [$driver findITerm CLK_N] }
            if {[clock_source $pin] ne $clock} { dict set first_stage $inst 1 }
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate that a clock pin hangs behind, or free.
proc clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return free
}

# Orders the flip-flops of one clock along a Hilbert curve, each clock gate's
# flip-flops together at the place of their centre and free flip-flops at
# their own places. Consecutive flip-flops then share a gate and lie close,
# and the chains pull the registers of each gate together in placement.
proc order_flops {insts} {
    set groups [dict create]
    foreach inst $insts {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
        dict lappend groups [clock_gate $pin] $inst
    }
    set keyed {}
    dict for {gate members} $groups {
        set placed {}
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [location $inst] x y
            lappend placed [list $inst [curve_index $x $y]]
            incr sum_x $x
            incr sum_y $y
        }
        if {$gate eq "free"} {
            foreach entry $placed { lappend keyed [list [lindex $entry 0] [lindex $entry 1] [lindex $entry 1]] }
            continue
        }
        set count [llength $members]
        set centre [curve_index [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        foreach entry $placed { lappend keyed [list [lindex $entry 0] $centre [lindex $entry 1]] }
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set free [expr {[dict exists $groups free] ? [llength [dict get $groups free]] : 0}]
    puts "flow: [expr {[llength $insts] - $free}] flip-flops behind [expr {[dict size $groups] - ($free > 0)}] clock gates,\
        $free free"
    return [lmap entry $keyed { lindex $entry 0 }]
}

proc split_chains {ordered count} {
    set chains {}
    set total [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * $total / $count}]
        set to [expr {($index + 1) * $total / $count - 1}]
        lappend chains [lrange $ordered $from $to]
    }
    return $chains
}

set chains [split_chains [order_flops [dict get $domains core_clk]] $core_chains]
lappend chains [order_flops [dict get $domains in_clk]]
if {[llength $chains] != $scan_chains} { error "flow: [llength $chains] chains, wanted $scan_chains" }

set report [open $flow_build/scan_chains.txt w]
puts $report "# chain length clock first last"
set listing {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] < 2} { error "flow: chain $chain has [llength $members] flip-flops" }
    set clock [expr {$chain < $core_chains ? "core_clk" : "in_clk"}]

    # falling-edge flip-flops lead, so that each bit moves one stage a cycle
    set falling {}
    set rising {}
    foreach inst $members {
        if {[dict get $edge $inst]} { lappend falling $inst } else { lappend rising $inst }
    }
    set ordered [concat $falling $rising]

    # no chain ends on a synchronizer's first stage
    set last [expr {[llength $ordered] - 1}]
    if {[dict exists $first_stage [lindex $ordered end]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stage [lindex $ordered $index]]} break
        }
        if {$index < 0} { error "flow: chain $chain holds only synchronizer first stages" }
        set moved [lindex $ordered $index]
        set ordered [lreplace $ordered $index $index]
        lappend ordered $moved
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "flow: no scan port for chain $chain" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $ordered {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        lappend listing "$chain [$inst getName]"
    }

    # scan_out leaves its tie-low for the last flip-flop
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set source [driver_of $old]
        if {[llength [$old getITerms]] == 1 && $source ne ""} {
            set tie [$source getInst]
            $source disconnect
            odb::dbNet_destroy $old
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    $scan_out connect $net
    puts $report "$chain [llength $ordered] $clock [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    puts "flow: chain $chain on $clock, [llength $ordered] flip-flops"
}
puts $report "# chain member"
puts $report [join $listing "\n"]
close $report
remove_unloaded

save_stage 7_scan_stitch

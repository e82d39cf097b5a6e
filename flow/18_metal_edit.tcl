set two_corners 1
source [file join [file dirname [info script]] common.tcl]

read_db [flow_env METAL_BASE_DB]
set ::clock_tree_built 1
read_constraints
run_hook metal_edit
set block [ord::get_db_block]

# A metal-only change reuses spares and rewires nets. No cell, fill, decap or
# tap is added, removed or placed again, which the end of this stage checks.
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach port [$net getBTerms] { lappend members [$port getName] }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set before [net_pins]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "flow: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "flow: no net $name" }
    return $net
}

proc find_pin {inst pin} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "flow: $inst has no pin $pin" }
    return $iterm
}

# edits of the netlist script in its metal-only mode
proc eco_cell {name master} { error "flow: metal-only change adds cell $name ($master)" }

proc eco_remove {name} { error "flow: metal-only change removes cell $name" }

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "flow: net $name exists already" }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst pin net} {
    set iterm [find_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [find_net $net]
}

proc eco_disconnect {inst pin} {
    [find_pin $inst $pin] disconnect
}

# A reused spare leaves its tie nets; it must be free, with its output open
# and every input on a spare tie net.
set ::reused {}
proc eco_reuse {name} {
    if {![string match spare_* $name]} { error "flow: $name is no spare" }
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { error "flow: spare $name is in use" }
        if {![$iterm isInputSignal]} continue
        if {$net eq "NULL" || ![regexp {^spare_g\d+_(lo|hi)_\d+$} [$net getName]]} {
            error "flow: spare $name is in use at [[$iterm getMTerm] getName]"
        }
        $iterm disconnect
    }
    lappend ::reused $inst
}

proc eco_near {inst pin nets} {
    set target [find_inst $inst]
    lassign [$target getLocation] x y
    set best ""
    foreach candidate $nets {
        set driver [driver_of [find_net $candidate]]
        if {$driver eq ""} { error "flow: $candidate has no driver" }
        lassign [[$driver getInst] getLocation] dx dy
        set length [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $length < $best_length} {
            set best $candidate
            set best_length $length
        }
    }
    eco_connect $inst $pin $best
}

# A reused spare flip-flop takes the clock leaf and scan enable of its
# nearest sibling and follows that sibling in its chain, as in the release
# 1.2 edit stage.
proc scan_successor {flop} {
    set front [list [[$flop findITerm Q] getNet]]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[llength [$net getBTerms]]} { return "" }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[[$load getMTerm] getName] eq "SCD"} { return $load }
                set inst [$load getInst]
                if {![regexp {__(buf|bufinv|inv|clkbuf|clkinv|dlygate\w+|dlymetal\w+)_\d+$} [master_of $inst]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return ""
}

set ::flops {}
proc eco_flop {name siblings} { lappend ::flops [list $name $siblings] }

source [flow_env METAL_EDITS]

# With a table of the base revision's leaves, a flip-flop takes, among its
# siblings' leaves whose driver stands within the reach, the one with the
# lowest sink slew at typical, since a sink added to a leaf near its limit
# breaks it. Without the table it takes its nearest sibling's leaf.
set leaf_table [dict create]
if {[info exists ::env(METAL_LEAF_TABLE)] && $::env(METAL_LEAF_TABLE) ne ""} {
    set handle [open $::env(METAL_LEAF_TABLE)]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6} { error "flow: $::env(METAL_LEAF_TABLE) has a line that was not understood: $line" }
        lassign $line net leaf_x leaf_y leaf_gate leaf_sinks leaf_slew
        dict set leaf_table $net [list $leaf_x $leaf_y $leaf_slew]
    }
    close $handle
    if {![dict size $leaf_table]} { error "flow: $::env(METAL_LEAF_TABLE) lists no leaf" }
    set leaf_reach [flow_env METAL_LEAF_REACH]
}

set report [open $flow_build/metal_flops.txt w]
puts $report "# flop sibling clock_net chain_after distance_um"
foreach flop $::flops {
    lassign $flop name siblings
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set ranked {}
    foreach sibling $siblings {
        set other [find_inst $sibling]
        lassign [$other getLocation] sx sy
        lappend ranked [list $other [expr {abs($sx - $x) + abs($sy - $y)}]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    if {![llength $ranked]} { error "flow: flop $name has no sibling" }
    set clock_from [lindex $ranked 0 0]
    if {[dict size $leaf_table]} {
        set best ""
        foreach pair $ranked {
            set leaf [[[[lindex $pair 0] findITerm CLK] getNet] getName]
            if {![dict exists $leaf_table $leaf]} continue
            lassign [dict get $leaf_table $leaf] leaf_x leaf_y leaf_slew
            set reach [expr {abs([to_um $x] - $leaf_x) + abs([to_um $y] - $leaf_y)}]
            if {$reach > $leaf_reach} continue
            if {$best eq "" || $leaf_slew < [lindex $best 1]} { set best [list [lindex $pair 0] $leaf_slew] }
        }
        if {$best eq ""} { error "flow: no leaf of the siblings of $name has its driver within $leaf_reach um" }
        set clock_from [lindex $best 0]
        set on_leaf {}
        foreach pair $ranked {
            if {[[[[lindex $pair 0] findITerm CLK] getNet] getName] eq [[[$clock_from findITerm CLK] getNet] getName]} {
                lappend on_leaf $pair
            }
        }
        set ranked [concat $on_leaf $ranked]
    }
    eco_connect $name CLK [[[$clock_from findITerm CLK] getNet] getName]
    eco_connect $name SCE [[[$clock_from findITerm SCE] getNet] getName]
    set chained ""
    foreach pair $ranked {
        set successor [scan_successor [lindex $pair 0]]
        if {$successor ne ""} {
            set chained [lindex $pair 0]
            break
        }
    }
    if {$chained eq ""} { error "flow: no sibling of $name has a scan successor" }
    set scan_net [$successor getNet]
    $successor disconnect
    eco_connect $name SCD [$scan_net getName]
    $successor connect [[$inst findITerm Q] getNet]
    puts $report [format "%s %s %s %s %.1f" $name [$clock_from getName] [[[$clock_from findITerm CLK] getNet] getName] \
        [$chained getName] [to_um [lindex $ranked 0 1]]]
}
close $report

# every input of a reused spare is connected again
foreach inst $::reused {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "flow: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# no cell added, removed or moved
if {[llength [$block getInsts]] != [dict size $standing]} {
    error "flow: [llength [$block getInsts]] cells against [dict size $standing] in the base"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name]
            || [dict get $standing $name] ne [list [master_of $inst] [$inst getLocation] [$inst getOrient]]} {
        error "flow: $name is not the base's cell in the base's place"
    }
}

# Nets whose pins changed lose their wires and are routed again; nets left
# without pins go.
set after [net_pins]
set changed {}
set emptied 0
set unloaded {}
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [$block findNet $name]
    if {[llength $members] == 0} {
        odb::dbNet_destroy $net
        incr emptied
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    # a tie net whose loads all left keeps its tie cell and needs no wire
    if {[llength $members] < 2} {
        lappend unloaded $name
        continue
    }
    lappend changed $name
}
dict for {name members} $before {
    if {![dict exists $after $name]} { incr emptied }
}
set handle [open $flow_build/metal_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle
set handle [open $flow_build/metal_unloaded_nets.txt w]
puts $handle [join [lsort $unloaded] "\n"]
close $handle
puts "flow: [llength $::reused] spares reused, [llength $::flops] flops clocked and chained, [llength $changed] nets to route, $emptied emptied, [llength $unloaded] left with one pin"
if {![llength $changed]} { error "flow: the edits change no net" }
global_connect
check_withdrawn_cells
save_stage 18_metal_edit

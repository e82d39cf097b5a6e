set two_corners 1
source [file join [file dirname [info script]] common.tcl]

read_db [flow_env ECO_BASE_DB]
set ::clock_tree_built 1
read_constraints
run_hook eco_edit
set block [ord::get_db_block]

# Every cell of the released layout keeps its place. Fillers are taken out so
# that the new cells can be legalized into the free sites, and go back in the
# route stage.
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [$inst getPlacementStatus]
}
set handle [open $flow_build/eco_base_cells.txt w]
puts $handle [join [dict keys $standing] "\n"]
close $handle

# The pins of every net, before the edits and after them, so that the route
# stage takes out the wires only of the nets whose pins changed or moved.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        foreach port [$net getBTerms] { lappend members [$port getName] }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

set before [net_pins]

# edits of the netlist script
# Nets that an edit touches are kept in mind, to remove those left empty.
set ::touched [dict create]
set ::new_cells {}
set ::near_pins {}
set ::new_flops {}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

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

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "flow: net $name exists already" }
    touch [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "flow: no cell $master" }
    if {$master in $::withdrawn_cells} { error "flow: $master is withdrawn" }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "flow: instance $name exists already" }
    lappend ::new_cells [odb::dbInst_create [ord::get_db_block] $cell $name]
}

proc eco_connect {inst pin net} {
    set iterm [find_pin $inst $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set net [find_net $net]
    $iterm connect $net
    touch $net
}

proc eco_disconnect {inst pin} {
    set iterm [find_pin $inst $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
    }
    odb::dbInst_destroy $inst
}

# A pin that can take any net of a buffer tree is connected to the first for
# now, and to the nearest once the cell is placed.
proc eco_near {inst pin nets} {
    eco_connect $inst $pin [lindex $nets 0]
    lappend ::near_pins [list $inst $pin $nets]
}

proc eco_flop {inst siblings} {
    lappend ::new_flops [list $inst $siblings]
}

source [flow_env ECO_EDITS]
uplevel #0 [list source [flow_env DONT_USE_TCL]]

# nets that the edits left without pins
set emptied 0
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset ::touched $name
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset ::touched $name
        incr emptied
    }
}
puts "flow: [llength $::new_cells] cells added, $emptied emptied nets removed"

# first places of the new cells
# A new cell starts at the mean of the middles of its data nets, taken over
# the standing cells, and one that reaches only new cells over those already
# placed. Rounds of the same mean over every net then settle the new gates
# where their wires are shortest.
# Clock, reset and scan pins, and nets that span the block, say nothing of
# where a cell belongs.
set spread_limit 24
set placeless_pins {CLK SCD SCE RESET_B SET_B}

proc neighbour_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in $::placeless_pins} continue
        set pins [$net getITerms]
        if {[llength $pins] > $::spread_limit} continue
        set others {}
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "UNPLACED"} continue
            lappend others [$cell getLocation]
        }
        if {[llength $others]} { lappend places [mean_place $others] }
    }
    return $places
}

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# A new flop goes to the sibling nearest to its placed data neighbours, so
# that its clock net stays a leaf's length. Flops are placed once their cones
# are, and a flop that still reaches no placed cell goes to the sibling
# nearest to the middle of its siblings.
# Siblings in the flop's own module come first, since a clock net shared
# across modules may span the block.
proc module_of {name} {
    return [join [lrange [split [string map {"\\" ""} $name] .] 0 end-1] .]
}

proc own_siblings {name siblings} {
    set module [module_of $name]
    set own [lmap sibling $siblings { expr {[module_of $sibling] eq $module ? $sibling : [continue]} }]
    return [expr {[llength $own] ? $own : $siblings}]
}

set siblings_of [dict create]
foreach flop $::new_flops {
    lassign $flop name siblings
    dict set siblings_of [[find_inst $name] getName] [own_siblings $name $siblings]
}

proc place_at {inst places} {
    lassign [mean_place $places] x y
    set siblings [dict get [dict merge [dict create [$inst getName] {}] $::siblings_of] [$inst getName]]
    if {[llength $siblings]} {
        set best ""
        foreach sibling $siblings {
            lassign [[find_inst $sibling] getLocation] sx sy
            set length [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $length < $best_length} {
                set best $sibling
                set best_length $length
            }
        }
        lassign [[find_inst $best] getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set waiting $::new_cells
while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
        set places [neighbour_places $inst]
        if {[llength $places] == 0} {
            lappend left $inst
            continue
        }
        place_at $inst $places
    }
    if {[llength $left] == [llength $waiting]} {
        set flop ""
        foreach inst $left {
            if {[dict exists $::siblings_of [$inst getName]]} {
                set flop $inst
                break
            }
        }
        if {$flop eq ""} {
            error "flow: [llength $left] new cells reach no placed cell, first [[lindex $left 0] getName]"
        }
        place_at $flop [lmap sibling [dict get $::siblings_of [$flop getName]] { [find_inst $sibling] getLocation }]
        set left [lsearch -all -inline -not -exact $left $flop]
    }
    set waiting $left
}

set settle_rounds 40
set gates [lmap inst $::new_cells { expr {[dict exists $::siblings_of [$inst getName]] ? [continue] : $inst} }]
for {set round 0} {$round < $settle_rounds} {incr round} {
    foreach inst $gates {
        set places [neighbour_places $inst]
        if {[llength $places]} { $inst setLocation {*}[mean_place $places] }
    }
}

# legalization of the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
pad_cells
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name]} { $inst setPlacementStatus [dict get $standing $name] }
}
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] ne [dict get $standing [$inst getName]]} {
        incr moved
    }
}
if {$moved} { error "flow: $moved standing cells changed placement status" }

# nearest net of each buffer tree
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach entry $::near_pins {
    lassign $entry name pin nets
    set inst [find_inst $name]
    set best ""
    set best_distance 0
    foreach candidate $nets {
        set driver [driver_of [find_net $candidate]]
        if {$driver eq ""} { error "flow: $candidate has no driver" }
        set length [distance $inst [$driver getInst]]
        if {$best eq "" || $length < $best_distance} {
            set best $candidate
            set best_distance $length
        }
    }
    eco_connect $name $pin $best
}

# clock and scan of the new flops
# A new flop takes the leaf clock net of its nearest sibling, the register
# that shares its clock gate in the RTL, so that it is gated as that register
# is. It follows the same sibling in its scan chain, since both are on one
# clock. The chain runs from the sibling's output, through any buffers, to the
# next flop's scan input, which the new flop now drives.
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

set report [open $flow_build/eco_flops.txt w]
puts $report "# flop sibling clock_net chain_after distance_um"
foreach flop $::new_flops {
    lassign $flop name siblings
    set inst [find_inst $name]
    set siblings [dict get $::siblings_of [$inst getName]]
    set ranked {}
    foreach sibling $siblings {
        set other [find_inst $sibling]
        lappend ranked [list $other [distance $inst $other]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set clock_from [lindex $ranked 0 0]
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
    touch $scan_net
    $successor disconnect
    eco_connect $name SCD [$scan_net getName]
    set output [[$inst findITerm Q] getNet]
    $successor connect $output
    touch $output
    puts $report [format "%s %s %s %s %.1f" $name [$clock_from getName] [[[$clock_from findITerm CLK] getNet] getName] \
        [$chained getName] [to_um [distance $inst $chained]]]
}
close $report
puts "flow: [llength $::new_flops] new flops clocked and stitched, see $flow_build/eco_flops.txt"

# unconnected inputs of new cells
foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "flow: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

global_connect
check_withdrawn_cells
check_placement -verbose -report_file_name $flow_build/eco_edit_placement.rpt

set after [net_pins]
set changed {}
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    lappend changed $name
}
set handle [open $flow_build/eco_changed_nets.txt w]
puts $handle [join [lsort $changed] "\n"]
close $handle
puts "flow: [llength $changed] nets changed their pins, listed in $flow_build/eco_changed_nets.txt"
save_stage 13_eco_edit

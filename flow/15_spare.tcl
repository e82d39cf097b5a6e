set two_corners 1
source [file join [file dirname [info script]] common.tcl]

read_db [flow_env SPARE_BASE_DB]
set ::clock_tree_built 1
read_constraints
run_hook spare
set block [ord::get_db_block]

# Only fill gives way. No step here moves a cell, and every other cell of
# the release 1.2 layout is checked at the end to stand where it stood.
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# spare groups
# Each group is one mix of spare gates and flip-flops, named
# spare_gNNN_FUNCTION_K, with the conb_1 cells that tie its inputs. The plan
# gives every cell a legal free site where no standing met1 wire runs over it.
set ::spare_cells [dict create]
set ::spare_ties [dict create]

proc spare_cell {group name master x y orient} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "flow: no spare master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$master eq $::tie_cell} {
        dict lappend ::spare_ties $group $inst
    } else {
        dict lappend ::spare_cells $group $inst
    }
}

proc spare_tie {name tie_name} {}
source [flow_env SPARE_PLAN]
puts "flow: [dict size $::spare_cells] spare groups created"

# ties
# Spare flip-flops take CLK, D, SCD and SCE low and RESET_B high, so that a
# used one needs only metal to take a clock, data and a chain place. Each
# spare is tied by the tie cell that the plan put next to it.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

set tie_nets 0
set spread 0
proc tie_net {tie output} {
    set name [regsub {_tie_} [$tie getName] "_[string tolower $output]_"]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        [$tie findITerm $output] connect $net
        incr ::tie_nets
    }
    return $net
}

proc spare_cell {group name master x y orient} {}

proc spare_tie {name tie_name} {
    set inst [[ord::get_db_block] findInst $name]
    set tie [[ord::get_db_block] findInst $tie_name]
    if {$inst eq "NULL" || $tie eq "NULL"} { error "flow: no spare $name or tie $tie_name" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm connect [tie_net $tie [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "HI" : "LO"}]]
    }
}

source [flow_env SPARE_PLAN]
dict for {group cells} $::spare_cells {
    lassign [mean_place [lmap inst $cells { centre $inst }]] group_x group_y
    foreach inst $cells {
        lassign [centre $inst] x y
        set spread [expr {max($spread, abs($x - $group_x) + abs($y - $group_y))}]
    }
}
set spare_count 0
dict for {group cells} $::spare_cells { incr spare_count [llength $cells] }
puts [format "flow: %d spare cells and %d tie cells on %d tie nets, groups spread up to %.1f um" \
    $spare_count [expr {[llength [insts_of [list sky130_fd_sc_hd__conb_1]]]}] $tie_nets [to_um $spread]]

# decap
# A site on each side of every padded cell (conb_1 and and2_0, see
# pad_cells) gets fill_1 first, so that no decap cell abuts one and breaks
# the npc spacing as other cells do. Then every gap takes decap cells, widest
# first, and fill_1 or fill_2 for what is left; a gap of one or two sites
# gets fill alone.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_site {occupied y x width} {
    if {![dict exists $occupied $y]} { return 0 }
    foreach span [dict get $occupied $y] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { return 0 }
    }
    return 1
}
set guard_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set guards 0
foreach tie [insts_of [list $tie_cell $npc_left_padded]] {
    set box [$tie getBBox]
    foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
        if {![free_site $occupied [$box yMin] $x $site_width]} continue
        set row_ok 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == [$box yMin] && $x >= [$row_box xMin] && $x + $site_width <= [$row_box xMax]} {
                set row_ok 1
                break
            }
        }
        if {!$row_ok} continue
        set guard [odb::dbInst_create $block $guard_master FILLER_guard_$guards]
        $guard setOrient [$tie getOrient]
        $guard setLocation $x [$box yMin]
        $guard setPlacementStatus PLACED
        dict lappend occupied [$box yMin] [list $x [expr {$x + $site_width}]]
        incr guards
    }
}
puts "flow: $guards fill_1 guards beside padded cells"

filler_placement -prefix DECAP_ [concat $decap_cells [list sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1]]
filler_placement $fill_cells
set decaps [insts_of $decap_cells]
set decap_area 0.0
foreach inst $decaps {
    set master [$inst getMaster]
    set decap_area [expr {$decap_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
puts [format "flow: %d decap cells, %.0f um2" [llength $decaps] $decap_area]

global_connect
check_supplies 0
check_withdrawn_cells
check_placement -verbose -report_file_name $flow_build/spare_placement.rpt

# Every cell of the base stands where it stood, and only spares, tie cells,
# decap and fill are new.
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name]} {
        lassign [dict get $standing $name] location orient status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
            error "flow: standing cell $name changed place or status"
        }
        continue
    }
    if {![string match spare_* $name] && [[$inst getMaster] getType] ne "CORE_SPACER"
            && [master_of $inst] ni $decap_cells} {
        error "flow: $name ([master_of $inst]) is neither a spare nor fill"
    }
    incr added
}
puts "flow: $added cells added, every standing cell in place"

set handle [open $flow_build/spare_nets.txt w]
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { puts $handle [$net getName] }
}
close $handle
save_stage 15_spare

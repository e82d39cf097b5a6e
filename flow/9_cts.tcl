set two_corners 1
source [file join [file dirname [info script]] common.tcl]

load_stage 8_place
read_constraints
run_hook cts
set block [ord::get_db_block]

# read registers of each SRAM
# The registers that take a macro's read data lie in its channel. The macro's
# clock gate leaves the tree while it is built and is then hung on the net
# that clocks those registers, so that the macro and its own read registers
# see the same edge.
proc read_registers {macro} {
    set found {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match "dout0*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    # Repair buffers and inverters on the way do not count as logic levels.
    set levels [dict create]
    foreach net $front { dict set levels $net 0 }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set level [dict get $levels $net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {$inst eq $macro} continue
                if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
                    lappend found $inst
                    continue
                }
                set step [expr {[regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [master_of $inst]] ? 0 : 1}]
                if {$level + $step > 2} continue
                foreach output [$inst getITerms] {
                    set out [$output getNet]
                    if {![$output isOutputSignal] || $out eq "NULL" || [dict exists $levels $out]} continue
                    dict set levels $out [expr {$level + $step}]
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return [lsort -unique $found]
}

set macro_clocks {}
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    set registers [read_registers $macro]
    if {[llength $registers] == 0} { error "flow: no read register found for [$macro getName]" }
    set macro_net [[$macro findITerm clk0] getNet]
    if {$macro_net ne [[$macro findITerm clk1] getNet]} { error "flow: clk0 and clk1 of [$macro getName] differ" }
    set source [driver_of $macro_net]
    if {$source eq "" || ![string match "*dlclkp_*" [master_of [$source getInst]]]} {
        error "flow: the clock of [$macro getName] does not come from its clock gate"
    }
    set gate [$source getInst]
    set pin [$gate findITerm CLK]
    lappend macro_clocks [list $macro $gate $pin $registers]
    $pin disconnect
}
puts "flow: [llength $macro_clocks] SRAM clock gates held out of the tree"

# clock gates split by place
# A gate whose registers spread far had a deep subtree of its own, which the
# builder matched by delaying every other branch: the interpolator's tap
# product gate, with 1,176 registers over 1,000 by 760 um, had nine levels
# below it and set the latency of the whole tree. Registers of two gates that
# copy one another parted near the root when one gate had a deeper subtree
# than the other. Every gate is therefore copied once for each part of its
# registers, halved by place until a part holds at most gate_part_size, and
# each copy stands at the centre of its part and drives its part itself, so
# that every gated branch ends in the same way.
proc halves {insts limit} {
    if {[llength $insts] <= $limit} { return [list $insts] }
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set xs [lsort -integer [lmap entry $placed { lindex $entry 1 }]]
    set ys [lsort -integer [lmap entry $placed { lindex $entry 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set half [expr {[llength $placed] / 2}]
    set first [lmap entry [lrange $placed 0 [expr {$half - 1}]] { lindex $entry 0 }]
    set second [lmap entry [lrange $placed $half end] { lindex $entry 0 }]
    return [concat [halves $first $limit] [halves $second $limit]]
}

proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set copies 0
set split 0
foreach gate [$block getInsts] {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} continue
    set clocks {}
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[[$load getInst] findITerm SCD] eq "NULL"} { set clocks {}; break }
        lappend clocks $load
    }
    if {[llength $clocks] <= $gate_part_size} continue
    set pin_of [dict create]
    foreach load $clocks { dict set pin_of [$load getInst] $load }
    set parts [halves [dict keys $pin_of] $gate_part_size]
    set name [$gate getName]
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "${name}_part$index"]
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[[$output getNet] getName]_part$index"]
            [$copy findITerm GCLK] connect $net
            foreach register $part {
                set pin [dict get $pin_of $register]
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }
        $copy setLocation {*}[centre_of $part]
        $copy setPlacementStatus PLACED
        incr index
    }
    incr split
}
puts "flow: $split clock gates split by place into $copies more copies"

# clock trees
# core_clk and in_clk both enter on the south edge. The builder runs a trunk
# from each port to its registers with clock inverters of drive 8 at most. The
# fanout limit of the data nets is set only after the tree, so that a leaf can
# drive a full cluster of registers and the tree is one level shallower.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
set_max_fanout $max_fanout [current_design]

# The builder sizes gates by load, and a gate of drive 1 with four registers
# on its output gave them 157 ps of slew at tt, so every gate that drives
# registers itself is given drive 4 again.
set strong_gate [[ord::get_db] findMaster $cts_gate]
set resized 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst getMaster] eq $strong_gate} continue
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} {
            $inst swapMaster $strong_gate
            incr resized
            break
        }
    }
}
puts "flow: $resized clock gates that drive registers given drive 4"

# SRAM clock gates
# Each gate is placed beside its macro's clk0 and fed from a net just above
# the leaf of the macro's read registers, so that the macro sees the edge of
# those registers however far placement has taken them, and the leaf does not
# drive the long wire to the macro.
set gap [to_dbu $address_driver_gap]
foreach entry $macro_clocks {
    lassign $entry macro gate pin registers
    set nets {}
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        if {$net ne "NULL"} { dict incr nets $net }
    }
    if {[dict size $nets] == 0} { error "flow: read registers of [$macro getName] have no clock" }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $nets] 0]
    # The feed is the nearest net up the branch with the leaf's polarity,
    # since the tree is built of inverters.
    set parent $leaf
    set inverted 0
    while {1} {
        set driver [driver_of $parent]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            error "flow: no feed of the leaf's polarity above [$leaf getName]"
        }
        if {[regexp {__(clkinv|inv)_\d+$} [master_of [$driver getInst]]]} { set inverted [expr {!$inverted}] }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {!$inverted} break
    }

    $pin connect $parent
    $gate setDoNotTouch 1

    set box [[$macro findITerm clk0] getBBox]
    set master [$gate getMaster]
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "flow: [$gate getName] placed beside [$macro getName]/clk0 and fed from [$parent getName], above the leaf of\
        [dict get $nets $leaf] of [llength $registers] read registers"

    # clk1 lies at the far corner of the macro, about 1,000 um round it, where
    # the gate alone gave it 1.2 ns of slew at ss, so a clock buffer beside the
    # gate drives that wire.
    set buffer_master [[ord::get_db] findMaster $sram_clk1_buffer]
    set buffer [insert_buffer -buffer_cell $sram_clk1_buffer -load_pins [list [$macro getName]/clk1] \
        -location [list [to_um [expr {$x - [$buffer_master getWidth] - $gap}]] [to_um $y]] \
        -buffer_name [$macro getName]_clk1_driver -net_name [$macro getName]_clk1]
    [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
}

# scan order along the tree
# Each chain keeps its flip-flops and its two ends and is ordered again by the
# tree just built, leaf after leaf in the order of a walk down the tree, so
# that a shift path leaves its leaf only for one near it on the same branch.
# Shift paths between leaves that part near the root took most of the hold
# delay left after the stitch by clock gate and place.
proc tree_ranks {port} {
    set ranks [dict create]
    set stack [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            lappend loads [list $load [curve_index $x $y]]
        }
        set below {}
        foreach entry [lsort -integer -index 1 $loads] {
            set load [lindex $entry 0]
            set inst [$load getInst]
            if {[[$load getMTerm] getName] in {CLK CLK_N} && [$inst findITerm SCD] ne "NULL"} {
                dict set ranks $inst [dict size $ranks]
                continue
            }
            set gated [expr {[$inst findITerm GCLK] ne "NULL" && [[$load getMTerm] getName] eq "CLK"}]
            if {$gated || [regexp {__(clkinv|clkbuf|inv|buf)_\d+$} [master_of $inst]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
                }
            }
        }
        # the first branch is walked first
        lappend stack {*}[lreverse $below]
    }
    return $ranks
}

# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the load on that net that leads to it.
proc scan_reach {net} {
    set found {}
    set seen [dict create]
    set front [list [list $net ""]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry current first
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm $first] }
            }
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} continue
                set lead [expr {$first eq "" ? $load : $first}]
                if {[[$load getMTerm] getName] eq "SCD"} {
                    lappend found [list flop [$load getInst] $lead]
                    continue
                }
                set inst [$load getInst]
                # the placer's repair also drives scan inputs through bufinv
                if {![regexp {__(buf|bufinv|inv|clkbuf|clkinv)_\d+$} [master_of $inst]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] $lead]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set ranks [dict merge [tree_ranks core_clk] [tree_ranks in_clk]]
set report [open $flow_build/scan_chains.txt w]
puts $report "# chain length clock first last"
set listing {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set reached [scan_reach $net]
        if {[llength $reached] != 1} { error "flow: chain $chain reaches [llength $reached] scan inputs or ports after [llength $members]" }
        lassign [lindex $reached 0] kind target lead
        if {$kind eq "port"} break
        if {[llength $members] > 20000} { error "flow: chain $chain does not end" }
        lappend members $target
        set net [[$target findITerm Q] getNet]
    }
    if {[llength $members] < 3} continue
    set middle {}
    foreach inst [lrange $members 1 end-1] {
        if {![dict exists $ranks $inst]} { error "flow: [$inst getName] of chain $chain is not on a clock tree" }
        lappend middle [list $inst [expr {[$inst findITerm CLK] ne "NULL"}] [dict get $ranks $inst]]
    }
    set middle [lsort -integer -index 2 $middle]
    set middle [lsort -integer -index 1 $middle]
    set ordered [concat [lrange $members 0 0] [lmap entry $middle { lindex $entry 0 }] [lrange $members end end]]
    set same 0
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set previous [lindex $ordered [expr {$index - 1}]]
        set inst [lindex $ordered $index]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect [[$previous findITerm Q] getNet]
        foreach pin {CLK CLK_N} {
            set here [$inst findITerm $pin]
            set there [$previous findITerm $pin]
            if {$here ne "NULL" && $there ne "NULL" && [$here getNet] eq [$there getNet]} { incr same }
        }
    }
    set clock [expr {$chain < $core_chains ? "core_clk" : "in_clk"}]
    puts $report "$chain [llength $ordered] $clock [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
    foreach inst $ordered { lappend listing "$chain [$inst getName]" }
    puts "flow: chain $chain ordered along the tree, $same of [expr {[llength $ordered] - 1}] shift paths within a leaf"
}
puts $report "# chain member"
puts $report [join $listing "\n"]
close $report
remove_unloaded

# timing with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3 > $flow_build/cts_skew.rpt

# repair: setup at the slow corner, hold at both with a margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
pad_cells
detailed_placement
check_placement -verbose -report_file_name $flow_build/cts_placement.rpt

estimate_parasitics -placement
check_withdrawn_cells
stage_report 9_cts

save_stage 9_cts

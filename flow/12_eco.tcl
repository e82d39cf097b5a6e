set two_corners 1
source [file join [file dirname [info script]] common.tcl]

load_stage 10_route
set ::clock_tree_built 1
read_constraints
run_hook eco
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# parasitics
# The sign-off run's own SPEF of each corner is used when it is given, so that
# the rounds repair what sign-off reports; otherwise the routed wires are
# extracted here.
if {[info exists ::env(ECO_SPEF_SLOW)] && [file exists $::env(ECO_SPEF_SLOW)]
        && [info exists ::env(ECO_SPEF_FAST)] && [file exists $::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    puts "flow: sign-off parasitics read"
} else {
    extract_parasitics -ext_model_file [flow_env RCX_RULES]
    write_spef $flow_build/12_eco_start.spef
    read_spef $flow_build/12_eco_start.spef
}
stage_report 12_eco_start

# The pins of every net, so that the nets whose pins change or move can have
# their wires taken out and be routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# Standing cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [net_pins]

# repair rounds
# Each round repairs slew, load and fanout, then setup at the slow corner and
# hold at both; the withdrawn cells stay barred through read_constraints.
remove_fillers
global_route -start_incremental
for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_hold
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts [format "flow: round %d, setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= 0 && $hold >= 0} break
}
pad_cells
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# nets whose pins changed or moved lose their wires
set after [net_pins]
set rerouted 0
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "flow: wires of $rerouted changed nets taken out"
global_route -end_incremental

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $flow_build/eco_drc.rpt \
    -droute_end_iter 64 -verbose 1

# Rerouted long nets can break the antenna rules again; diodes then go in
# and the router runs once more. Repair on the global routes of an untouched
# design would add diodes that the routed wires do not need.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $flow_build/eco_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $flow_build/eco_antenna.rpt

check_withdrawn_cells
check_placement -verbose -report_file_name $flow_build/eco_placement.rpt
save_stage 12_eco
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $flow_build/12_eco.v

extract_parasitics -ext_model_file [flow_env RCX_RULES]
write_spef $flow_build/12_eco.spef
read_spef $flow_build/12_eco.spef
stage_report 12_eco

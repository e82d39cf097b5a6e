proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold: $name is not set" }
    return $::env($name)
}

proc required_files {name} {
    set files [required $name]
    foreach file $files {
        if {![file isfile $file]} { error "hold: $file ($name) is missing" }
    }
    return $files
}

# inputs
set def [required_files HOLD_DEF]
set spef [required_files HOLD_SPEF]
set sdc [required_files HOLD_SDC]
set out [required HOLD_OUT]
set lefs [concat [required_files TECH_LEF] [required_files STD_LEF] [required_files MACRO_LEFS]]
set libs [concat [required_files HOLD_LIB] [required_files MACRO_LIBS]]

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def

# The flow's own mode, in which scan_en is free, so that shift paths are
# timed for hold together with the functional ones.
set ::clock_tree_built 1
set ::env(SDC_MODE) [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "layout"}]
read_sdc $sdc
read_spef $spef

set block [ord::get_db_block]

proc master_of {inst} { return [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_hold {inst} { return [regexp {^hold\d+$} [$inst getName]] }

# The clock gate above a clock pin, or "free", and the tree cell that drives
# the pin (its leaf). Buffers and inverters are passed.
proc branch_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list none none] }
    set leaf_driver [driver_of $net]
    set leaf [expr {$leaf_driver eq "" ? "port" : [[$leaf_driver getInst] getName]}]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list free $leaf] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none $leaf] }
        set inst [$driver getInst]
        if {[string match "*dlclkp_*" [master_of $inst]]} { return [list [$inst getName] $leaf] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return [list other $leaf] }
        set net [$input getNet]
    }
    return [list none $leaf]
}

# nets of the clock path from a clock pin up to the port
proc clock_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend nets $net
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

# arrival, early and late, where two clock paths part
proc parting {launch capture} {
    set capture_nets [clock_nets $capture]
    foreach net [clock_nets $launch] {
        if {$net in $capture_nets} {
            set driver [driver_of $net]
            if {$driver eq ""} { return [list 0 0 [$net getName]] }
            # Below an odd number of inverters the rising edge at the pin
            # comes from the falling edge at the port, half a period on.
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set rise [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
            set fall [list [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]]
            set edge [expr {[lindex $fall 0] < [lindex $rise 0] ? $fall : $rise}]
            return [concat $edge [list [$net getName]]]
        }
    }
    return [list "" "" none]
}

proc clock_pin_of {inst} {
    foreach pin {CLK CLK_N clk0} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
}

proc arrivals {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set handle [open $out w]

# every register's branch and arrival
foreach inst [$block getInsts] {
    set clock [clock_pin_of $inst]
    if {$clock eq "" || [$clock getNet] eq "NULL"} continue
    lassign [branch_of $clock] gate leaf
    lassign [arrivals $clock] early late
    puts $handle [format "register %s %s %s %s %s %s" [$inst getName] [master_of $inst] $gate $leaf $early $late]
}

# hold chains: a chain starts at a hold buffer whose input is driven by
# anything but another hold buffer, and takes in every hold buffer behind it
set chains 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set input [$inst findITerm A]
    set source [driver_of [$input getNet]]
    if {$source ne "" && [is_hold [$source getInst]]} continue
    incr chains
    set members {}
    set sinks {}
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach member $front {
            lappend members $member
            foreach iterm [$member getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[is_hold [$load getInst]]} {
                        lappend next [$load getInst]
                    } else {
                        lappend sinks $load
                    }
                }
            }
        }
        set front $next
    }
    puts $handle "chain [$inst getName] [llength $members] [llength $sinks]"
    foreach sink $sinks {
        set sink_inst [$sink getInst]
        set sink_name "[$sink_inst getName]/[[$sink getMTerm] getName]"
        set pin [get_pins $sink_name]
        set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $handle "sink $sink_name none"
            continue
        }
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set start_name [get_full_name $start]
        set launch_gate port
        set launch_leaf port
        set launch_early ""
        set launch_late ""
        set launch_clock ""
        set start_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$start_inst ne "NULL" && $start_inst ne ""} {
            set clock [clock_pin_of $start_inst]
            if {$clock ne ""} {
                lassign [branch_of $clock] launch_gate launch_leaf
                lassign [arrivals $clock] launch_early launch_late
                set launch_clock $clock
            }
        }
        set capture_gate none
        set capture_leaf none
        set capture_early ""
        set capture_late ""
        set common {"" "" none}
        set clock [clock_pin_of $sink_inst]
        if {$clock ne ""} {
            lassign [branch_of $clock] capture_gate capture_leaf
            lassign [arrivals $clock] capture_early capture_late
            if {$launch_clock ne ""} { set common [parting $launch_clock $clock] }
        }
        lassign $common common_early common_late common_net
        set fields [list $sink_name [master_of $sink_inst] $start_name $launch_gate $launch_leaf $launch_early \
            $launch_late $capture_gate $capture_leaf $capture_early $capture_late $common_early $common_late $common_net]
        puts $handle "sink [join [lmap field $fields { expr {$field eq {} ? {-} : $field} }]]"
        puts $handle [format "slack %s %.4f" $sink_name [get_property $path slack]]
    }
}
close $handle
puts "hold: $chains chains written to $out"

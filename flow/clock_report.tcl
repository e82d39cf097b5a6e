proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock: $name is not set" }
    return $::env($name)
}

proc required_files {name} {
    set files [required $name]
    foreach file $files {
        if {![file isfile $file]} { error "clock: $file ($name) is missing" }
    }
    return $files
}

# inputs
set corner [required CLOCK_CORNER]
set def [required_files CLOCK_DEF]
set spef [required_files CLOCK_SPEF]
set sdc [required_files CLOCK_SDC]
set out [required CLOCK_OUT]
set clocks [required CLOCK_NAMES]
set lefs [concat [required_files TECH_LEF] [required_files STD_LEF] [required_files MACRO_LEFS]]
set libs [concat [required_files CLOCK_LIB] [required_files MACRO_LIBS]]

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def

# func mode with the built tree, then this corner's parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SDC_MODE) func
read_sdc $sdc
read_spef $spef

# Every driver in a clock tree must be annotated, because a net without
# parasitics is timed as a bare pin and would flatter the tree. Drivers whose
# outputs reach nothing are left unannotated by extraction and do not count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counts 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        incr counts
        continue
    }
    if {[regexp {^\S+$} $line]} {
        dict set unannotated [string map {\\ {}} $line] 1
        continue
    }
    error "clock: the parasitic annotation report has a line that was not understood: $line"
}
if {$counts != 2} { error "clock: the parasitic annotation report was not understood" }

# walk each tree from its port
# Buffers, inverters and clock gates are stages of the tree. Every other load
# must be a register or macro clock pin, and counts as a sink at its depth.
# Antenna diodes, and buffers that only load a clock net for antenna repair,
# drive nothing and are neither.
proc cell_kind {cell} {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq ""} { error "clock: [get_full_name $cell] has no Liberty cell" }
    if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} { return macro }
    if {[get_property $lib_cell is_clock_gate]} { return gate }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} { return stage }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} { return other }
    }
    return load
}

proc walk {port} {
    set sinks {}
    set stages 0
    set gates 0
    if {[dict exists $::unannotated $port]} { error "clock: the net of port $port has no parasitics" }
    set front [list [list [get_nets -of_objects [get_ports $port]] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] ne "input"} continue
                set cell [get_cells -of_objects $pin]
                set kind [cell_kind $cell]
                set port_of_pin [get_property $pin liberty_port]
                if {$kind eq "gate" && ![get_property $port_of_pin is_clock]} {
                    error "clock: [get_full_name $pin] takes $port as data"
                }
                if {$kind eq "load"} continue
                if {$kind in {stage gate}} {
                    set drives 0
                    foreach output [get_pins -of_objects $cell] {
                        if {[get_property $output direction] ne "output"} continue
                        set driven [get_nets -quiet -of_objects $output]
                        if {[llength $driven] == 0 || [llength [get_pins -of_objects $driven]] < 2} continue
                        if {[dict exists $::unannotated [string map {\\ {}} [get_full_name $output]]]} {
                            error "clock: [get_full_name $output] on the $port tree has no parasitics"
                        }
                        lappend next [list $driven [expr {$depth + 1}]]
                        set drives 1
                    }
                    if {$drives && $kind eq "gate"} { incr gates }
                    if {$drives && $kind eq "stage"} { incr stages }
                    continue
                }
                if {($kind eq "macro" && [get_property $port_of_pin is_clock]) || [get_property $port_of_pin is_register_clock]} {
                    lappend sinks [list $pin $depth $kind]
                    continue
                }
                error "clock: [get_full_name $pin] on the $port tree is neither a stage nor a clock pin"
            }
        }
        set front $next
    }
    return [list $sinks $stages $gates]
}

# The arrival of a sink is taken midway between its early and late rise,
# as the port budgets count it. Registers and macro clock pins are counted
# apart, so that the register figures compare with the port budgets.
proc summary {sinks kind} {
    set count 0
    set sum 0.0
    set earliest ""
    set latest ""
    set least ""
    set most ""
    foreach sink $sinks {
        lassign $sink pin depth sink_kind
        if {($sink_kind eq "macro") != ($kind eq "macro")} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
            error "clock: [get_full_name $pin] has no clock arrival"
        }
        set arrival [expr {($early + $late) / 2.0}]
        incr count
        set sum [expr {$sum + $arrival}]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        if {$least eq "" || $depth < $least} { set least $depth }
        if {$most eq "" || $depth > $most} { set most $depth }
    }
    if {$count == 0} { return [format "%s 0" $kind] }
    return [format "%s %d levels %d %d mean %.3f min %.3f max %.3f skew %.3f" $kind $count $least $most \
        [expr {$sum / $count}] $earliest $latest [expr {$latest - $earliest}]]
}

set handle [open $out w]
foreach clock $clocks {
    lassign [walk $clock] sinks stages gates
    set registers [summary $sinks register]
    if {[lindex $registers 1] == 0} { error "clock: $clock reaches no register" }
    set line "$clock $corner cells $stages gates $gates $registers [summary $sinks macro]"
    puts $handle $line
    puts "clock: $line"
}
close $handle

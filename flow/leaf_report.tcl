proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "leaf: $name is not set" }
    return $::env($name)
}

proc required_files {name} {
    set files [required $name]
    foreach file $files {
        if {![file isfile $file]} { error "leaf: $file ($name) is missing" }
    }
    return $files
}

# inputs
set corner [required LEAF_CORNER]
set def [required_files LEAF_DEF]
set spef [required_files LEAF_SPEF]
set sdc [required_files LEAF_SDC]
set flops_file [expr {[info exists ::env(LEAF_FLOPS)] && $::env(LEAF_FLOPS) ne "" ? [required_files LEAF_FLOPS] : ""}]
set table [expr {[info exists ::env(LEAF_TABLE)] ? $::env(LEAF_TABLE) : ""}]
if {$flops_file eq "" && $table eq ""} { error "leaf: neither LEAF_FLOPS nor LEAF_TABLE is set" }
set out [required LEAF_OUT]
set clock [required LEAF_CLOCK]
set search [required LEAF_SEARCH]
set lefs [concat [required_files TECH_LEF] [required_files STD_LEF] [required_files MACRO_LEFS]]
set libs [concat [required_files LEAF_LIB] [required_files MACRO_LIBS]]

# reused spare flip-flops, each with its sibling and the leaf it took
set flops {}
if {$flops_file ne ""} {
    set handle [open $flops_file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 5} { error "leaf: $flops_file has a line that was not understood: $line" }
        lappend flops [lrange $line 0 2]
    }
    close $handle
    if {[llength $flops] == 0} { error "leaf: $flops_file lists no flip-flop" }
}

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def

set microns [[ord::get_db_block] getDbUnitsPerMicron]

proc center {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]]
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin liberty_port]
        if {$port ne "" && [get_property $port is_register_clock]} { return $pin }
    }
    error "leaf: [get_full_name $cell] has no register clock pin"
}

# every named leaf, flip-flop and sibling must be in this layout
foreach flop $flops {
    lassign $flop spare sibling net
    foreach name [list $spare $sibling] {
        if {[llength [get_cells -quiet $name]] != 1} { error "leaf: cell $name is not in $def" }
    }
    if {[llength [get_nets -quiet $net]] != 1} { error "leaf: net $net is not in $def" }
    set sibling_net [get_full_name [get_nets -of_objects [clock_pin [get_cells $sibling]]]]
    if {$sibling_net ne $net} { error "leaf: $sibling is clocked by $sibling_net, not $net" }
}

# func mode with the built tree, then this corner's parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SDC_MODE) func
read_sdc $sdc
read_spef $spef

# Drivers whose outputs reach nothing are left unannotated by extraction, so
# only a driver in the tree that is unannotated fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counts 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line]} {
        incr counts
        continue
    }
    if {[regexp {^\S+$} $line]} {
        dict set unannotated [string map {\\ {}} $line] 1
        continue
    }
    error "leaf: the parasitic annotation report has a line that was not understood: $line"
}
if {$counts != 2} { error "leaf: the parasitic annotation report was not understood" }

proc cell_kind {cell} {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq ""} { error "leaf: [get_full_name $cell] has no Liberty cell" }
    if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} { return macro }
    if {[get_property $lib_cell is_clock_gate]} { return gate }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} { return stage }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} { return other }
    }
    return load
}

proc slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "leaf: [get_full_name $pin] has no slew"
    }
    return [expr {max($rise, $fall)}]
}

# The arrival of a sink is taken midway between its early and late rise, as
# the clock report and the port budgets count it.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
        error "leaf: [get_full_name $pin] has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}

# walk the tree from its port
# Each net of the tree keeps its driver and the nearest clock gate above it.
# A net that reaches a register clock pin is a leaf, and those pins are its
# sinks.
if {[dict exists $unannotated $clock]} { error "leaf: the net of port $clock has no parasitics" }
set leaves {}
set front [list [list [get_nets -of_objects [get_ports $clock]] "" -]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net driver gate
        set sinks {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set kind [cell_kind $cell]
            set port_of_pin [get_property $pin liberty_port]
            if {$kind eq "gate" && ![get_property $port_of_pin is_clock]} {
                error "leaf: [get_full_name $pin] takes $clock as data"
            }
            if {$kind eq "load"} continue
            if {$kind in {stage gate}} {
                foreach output [get_pins -of_objects $cell] {
                    if {[get_property $output direction] ne "output"} continue
                    set driven [get_nets -quiet -of_objects $output]
                    if {[llength $driven] == 0 || [llength [get_pins -of_objects $driven]] < 2} continue
                    if {[dict exists $unannotated [string map {\\ {}} [get_full_name $output]]]} {
                        error "leaf: [get_full_name $output] on the $clock tree has no parasitics"
                    }
                    set below $gate
                    if {$kind eq "gate"} { set below [get_full_name $cell] }
                    lappend next [list $driven $cell $below]
                }
                continue
            }
            if {$kind eq "macro" && [get_property $port_of_pin is_clock]} continue
            if {[get_property $port_of_pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            error "leaf: [get_full_name $pin] on the $clock tree is neither a stage nor a clock pin"
        }
        if {[llength $sinks] && $driver ne ""} {
            dict set leaves [get_full_name $net] [list $driver $gate $sinks]
        }
    }
    set front $next
}
if {[dict size $leaves] == 0} { error "leaf: $clock reaches no register" }

# whole tree
set count 0
set sum 0.0
set earliest ""
set latest ""
set worst 0.0
set worst_pin ""
dict for {net leaf} $leaves {
    foreach pin [lindex $leaf 2] {
        set time [arrival $pin]
        set pin_slew [slew $pin]
        incr count
        set sum [expr {$sum + $time}]
        if {$earliest eq "" || $time < $earliest} { set earliest $time }
        if {$latest eq "" || $time > $latest} { set latest $time }
        if {$pin_slew > $worst} {
            set worst $pin_slew
            set worst_pin [get_full_name $pin]
        }
    }
}
set mean [expr {$sum / $count}]

set lines [list [format "tree %s %s leaves %d sinks %d mean %.4f min %.4f max %.4f slew %.4f %s" $clock $corner \
    [dict size $leaves] $count $mean $earliest $latest $worst $worst_pin]]

proc leaf_line {net} {
    if {![dict exists $::leaves $net]} { error "leaf: $net is no leaf of the $::clock tree" }
    lassign [dict get $::leaves $net] driver gate sinks
    set count 0
    set sum 0.0
    set latest ""
    set worst 0.0
    foreach pin $sinks {
        set time [arrival $pin]
        incr count
        set sum [expr {$sum + $time}]
        if {$latest eq "" || $time > $latest} { set latest $time }
        set worst [expr {max($worst, [slew $pin])}]
    }
    lassign [center $driver] x y
    return [format "leaf %s driver %s %s at %.1f %.1f gate %s sinks %d slew %.4f mean %.4f max %.4f" $net \
        [get_full_name $driver] [get_property [get_property $driver liberty_cell] name] $x $y $gate $count $worst \
        [expr {$sum / $count}] $latest]
}

# leaves that the spares took
set taken {}
foreach flop $flops {
    set net [lindex $flop 2]
    if {[dict exists $taken $net]} continue
    dict set taken $net 1
    lappend lines [leaf_line $net]
}

# Each spare's clock net is given, so that the report can tell the base
# revision, where the spare is tied, from the change. Other leaves near the
# spare are listed when they are gated like its own, by the same clock gate
# or by none.
foreach flop $flops {
    lassign $flop spare sibling net
    set cell [get_cells $spare]
    lassign [center $cell] x y
    set spare_net [get_nets -quiet -of_objects [clock_pin $cell]]
    set spare_net [expr {[llength $spare_net] ? [get_full_name $spare_net] : "-"}]
    lassign [dict get $leaves $net] driver gate
    lassign [center $driver] driver_x driver_y
    lappend lines [format "flop %s at %.1f %.1f clock %s leaf %s distance %.1f" $spare $x $y $spare_net $net \
        [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    dict for {other leaf} $leaves {
        if {$other eq $net || [lindex $leaf 1] ne $gate} continue
        lassign [center [lindex $leaf 0]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance > $search} continue
        lappend lines [format "near %s %.1f %s" $spare $distance [leaf_line $other]]
    }
}

set handle [open $out w]
puts $handle [join $lines "\n"]
close $handle

# every leaf of the tree, for the edit stage's choice of a leaf with headroom
if {$table ne ""} {
    set rows [list "# generated by flow/leaf_report.tcl (make metal-leaf-table): every $clock leaf of $def at $corner" \
        "# leaf driver_x_um driver_y_um clock_gate sinks worst_sink_slew_ps"]
    foreach net [lsort [dict keys $leaves]] {
        lassign [dict get $leaves $net] driver gate sinks
        set worst_slew 0.0
        foreach pin $sinks { set worst_slew [expr {max($worst_slew, [slew $pin])}] }
        lassign [center $driver] x y
        lappend rows [format "%s %.1f %.1f %s %d %.1f" $net $x $y [expr {$gate eq "" ? "-" : $gate}] [llength $sinks] \
            [expr {$worst_slew * 1000.0}]]
    }
    set handle [open $table w]
    puts $handle [join $rows "\n"]
    close $handle
    puts "leaf: [dict size $leaves] leaves written to $table"
}
puts "leaf: $clock $corner, [dict size $taken] leaves taken, worst sink slew [format %.1f [expr {$worst * 1000.0}]] ps"

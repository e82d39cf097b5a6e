proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "scan-enable: $name is not set" }
    return $::env($name)
}

proc required_files {name} {
    set files [required $name]
    foreach file $files {
        if {![file isfile $file]} { error "scan-enable: $file ($name) is missing" }
    }
    return $files
}

# inputs
set def [required_files SCAN_ENABLE_DEF]
set spef [required_files SCAN_ENABLE_SPEF]
set sdc [required_files SCAN_ENABLE_SDC]
set limit [required SCAN_ENABLE_LIMIT]
set lefs [concat [required_files TECH_LEF] [required_files STD_LEF] [required_files MACRO_LEFS]]
set libs [concat [required_files SCAN_ENABLE_LIB] [required_files MACRO_LIBS]]

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def

# capture mode with the built tree and the slow corner's parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) capture
set ::env(SDC_MODE) capture
read_sdc $sdc
read_spef $spef

# scan_en is a constant in every timed mode, so its own delay is measured here
# from the port, with no clock, to every scan enable and clock-gate test enable
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock core_clk [get_ports scan_en]
set enable_pins [get_pins */SCE]
if {[llength $enable_pins] == 0} { error "scan-enable: no SCE pin in the design" }

# spare flip-flops that a metal-only change chains, one name a line
set used {}
if {[info exists ::env(SCAN_ENABLE_USED_SPARES)] && $::env(SCAN_ENABLE_USED_SPARES) ne ""} {
    set used_file [required_files SCAN_ENABLE_USED_SPARES]
    set handle [open $used_file]
    set used [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    if {[llength $used] == 0} { error "scan-enable: $used_file names no spare" }
    foreach name $used {
        if {[llength [get_pins -quiet $name/SCE]] != 1} { error "scan-enable: used spare $name has no SCE pin" }
    }
}

# Spare flip-flops of the base revision have SCE tied low until a change
# uses them, and the DFT check judges that tie.
set spares 0
if {[info exists ::env(SCAN_ENABLE_SPARES)] && $::env(SCAN_ENABLE_SPARES) ne ""} {
    set kept {}
    foreach pin $enable_pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match $::env(SCAN_ENABLE_SPARES) $name] && [lsearch -exact $used $name] < 0} {
            incr spares
        } else {
            lappend kept $pin
        }
    }
    if {$spares == 0} { error "scan-enable: no SCE pin of a spare matches $::env(SCAN_ENABLE_SPARES)" }
    set enable_pins $kept
}

proc latest_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq "" || abs($rise) > 1e10 || abs($fall) > 1e10} { return "" }
    return [expr {max($rise, $fall)}]
}

# used spares by name
set used_worst 0.0
foreach name $used {
    set arrival [latest_arrival [get_pins $name/SCE]]
    if {$arrival eq ""} { error "scan-enable: $name/SCE of a used spare is not reached from scan_en" }
    set used_worst [expr {max($used_worst, $arrival)}]
}

set worst 0.0
set worst_pin ""
set unreached 0
foreach pin $enable_pins {
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$arrival eq "" || $fall eq "" || abs($arrival) > 1e10 || abs($fall) > 1e10} {
        incr unreached
        continue
    }
    if {$fall > $arrival} { set arrival $fall }
    if {$arrival > $worst} {
        set worst $arrival
        set worst_pin [get_full_name $pin]
    }
}
if {$unreached > 0} { error "scan-enable: $unreached SCE pins are not reached from scan_en" }

puts [format "scan-enable: %d SCE pins, latest %.3f ns at %s (limit %.3f ns), %d spare pins left out" \
    [llength $enable_pins] $worst $worst_pin $limit $spares]
if {[llength $used]} {
    puts [format "scan-enable: %d SCE pins of used spares included, latest %.3f ns" [llength $used] $used_worst]
}
if {$worst > $limit} {
    puts "scan-enable: FAIL"
} else {
    puts "scan-enable: PASS"
}
if {[info exists ::env(SCAN_ENABLE_REPORT)]} {
    report_checks -from [get_ports scan_en] -to $worst_pin -path_delay max -fields {slew cap fanout} -digits 3
}

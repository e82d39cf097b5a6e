source [file join [file dirname [info script]] common.tcl]

load_stage 4_grid
read_constraints
run_hook insert

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "flow: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Takes the place of an instance with one of another master under the same
# name, keeping every connection; the new pins start open.
proc replace_master {inst master} {
    set name [$inst getName]
    $inst rename "${name}_replaced"
    set twin [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$twin findITerm $pin]
        if {$target eq "NULL"} { error "flow: [$master getName] has no pin $pin of $name" }
        $iterm disconnect
        $target connect $net
    }
    odb::dbInst_destroy $inst
    return $twin
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "flow: net $name exists already" }
    return [odb::dbNet_create $block $name]
}

proc new_inst {master name} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { error "flow: no master $master" }
    return [odb::dbInst_create [ord::get_db_block] $found $name]
}

# scan flip-flops
# Every flip-flop becomes its scan twin with the enable on scan_en. A clock
# gate without a test enable becomes sdlclkp, held open by scan_mode.
set scan_enable [port_net scan_en]
set scan_mode [port_net scan_mode]
set swapped 0
set gates 0
foreach inst [$block getInsts] {
    set name [master_of $inst]
    if {![regexp {^(sky130_fd_sc_hd__)(df\w+|edf\w+|dlclkp)(_\d+)$} $name -> prefix base size]} continue
    set master [$db findMaster "${prefix}s$base$size"]
    if {$master eq "NULL"} { error "flow: $name has no scan twin" }
    set twin [replace_master $inst $master]
    if {$base eq "dlclkp"} {
        [$twin findITerm SCE] connect $scan_mode
        incr gates
    } else {
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    }
}
if {$swapped == 0} { error "flow: no flip-flop to swap" }
puts "flow: $swapped flip-flops swapped to scan flip-flops, $gates clock gates given a test enable"

# address drivers at the SRAM faces
# Every address pin of every macro needs its own drive-8 inverter beside the
# pin, because the pins allow only 40 ps of slew, and that inverter needs a
# sharp input edge of its own, so a stage in front of it is placed beside it
# too. A drive-8 inverter that the netlist has already is kept and gets a
# buffer in front; else an inverter pair is inserted. Neither stage nor the
# nets between them and the pin may be resized or buffered later.
set drive_8 [list $address_driver $address_driver_alternative]
set kept 0
set drivers 0
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    set macro_name [$macro getName]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^addr0\[(\d+)\]$} $pin -> bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "flow: $macro_name/$pin is open" }
        set base "${macro_name}_addr${bit}"
        set source [driver_of $net]
        if {$source ne "" && [master_of [$source getInst]] in $drive_8 \
                && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
            set driver [$source getInst]
            set input [$driver findITerm A]
            set far [$input getNet]
            set before [new_inst $address_prestage "${base}_prestage"]
            set middle [new_net "${base}_sharp"]
            $input disconnect
            [$before findITerm A] connect $far
            [$before findITerm X] connect $middle
            $input connect $middle
            set out $net
            incr kept
        } else {
            set before [new_inst $address_predriver "${base}_predriver"]
            set driver [new_inst $address_driver "${base}_driver"]
            set middle [new_net "${base}_inverted"]
            set out [new_net "${base}_driven"]
            $iterm disconnect
            [$before findITerm A] connect $net
            [$before findITerm Y] connect $middle
            [$driver findITerm A] connect $middle
            [$driver findITerm Y] connect $out
            $iterm connect $out
            incr drivers
        }
        foreach object [list $before $middle $driver $out] { $object setDoNotTouch 1 }
    }
}
puts "flow: $kept address drivers of the netlist kept with a buffer in front, $drivers inverter pairs inserted"

# macro ties
# Each macro gets its own tie cells, one for the constants of port 0 (wmask0)
# and one for those of port 1, so that no tie net runs between macros.
set ties 0
set emptied {}
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    set macro_name [$macro getName]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set source [driver_of $net]
        if {$source eq "" || [master_of [$source getInst]] ne $tie_cell} continue
        set value [[$source getMTerm] getName]
        set pin [[$iterm getMTerm] getName]
        set port [expr {[regexp {^(csb1|clk1|addr1\[\d+\])$} $pin] ? 1 : 0}]
        set tie_name "${macro_name}_port${port}_tie"
        set tie [$block findInst $tie_name]
        if {$tie eq "NULL"} {
            set tie [new_inst $tie_cell $tie_name]
            incr ties
        }
        set output [$tie findITerm $value]
        if {[$output getNet] eq "NULL"} { $output connect [new_net "${tie_name}_[string tolower $value]"] }
        $iterm disconnect
        $iterm connect [$output getNet]
        lappend emptied $net
    }
}
set removed 0
foreach net [lsort -unique $emptied] {
    set loads [llength [$net getITerms]]
    if {$loads > 1 || [llength [$net getBTerms]] > 0} continue
    set source [driver_of $net]
    set inst [$source getInst]
    $source disconnect
    odb::dbNet_destroy $net
    set used 0
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "flow: $ties macro tie cells inserted, $removed shared tie cells removed"

# utilization as the plan counts it: every instance, macros included, taps not
set area 0
foreach inst [$block getInsts] {
    if {[master_of $inst] eq $tap_cell} continue
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set handle [open $flow_build/utilization.txt w]
puts $handle [format "instance_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.5f" $area $core_area \
    [expr {$area / $core_area}]]
close $handle
puts [format "flow: utilization %.2f%% of the core" [expr {100.0 * $area / $core_area}]]

check_supplies 1
save_stage 5_insert

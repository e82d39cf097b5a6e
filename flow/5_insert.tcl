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
# The address pins allow 40 ps of slew, measured from 10% to 90%, while the
# cells' tables measure from 20% to 80%, so the timer scales a cell's edge by
# 4/3 at these pins. A clkinv_8 gives the 29 ps needed only from an input edge
# near 50 ps, which only another clkinv_8 provides into its 20 fF, so the
# inv_8 of the wrappers becomes a clkinv_8 behind two more. A buf_4 in front
# takes the slow edge of the long wire from the logic. The four stages and the
# nets between them and the pin may not be resized or buffered later.
set drive_8 [list $address_driver $address_driver_alternative]
set drivers 0
foreach macro [insts_of [list $grid_macro $coef_macro]] {
    set macro_name [$macro getName]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^addr0\[(\d+)\]$} $pin -> bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "flow: $macro_name/$pin is open" }
        set source [driver_of $net]
        if {$source eq "" || [master_of [$source getInst]] ni $drive_8 \
                || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            error "flow: $macro_name/$pin has no drive-8 inverter of its own"
        }
        set driver [$source getInst]
        if {[master_of $driver] ne $address_driver} {
            set driver [replace_master $driver [$db findMaster $address_driver]]
        }
        set kept [list $driver $net]

        set base "${macro_name}_addr${bit}"
        set input [$driver findITerm A]
        foreach stage [list predriver_1 predriver_2 prestage] {
            set master [expr {$stage eq "prestage" ? $address_prestage : $address_predriver}]
            set inst [new_inst $master "${base}_$stage"]
            set between [new_net "${base}_${stage}_out"]
            set far [$input getNet]
            $input disconnect
            $input connect $between
            [$inst findITerm A] connect $far
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { $output connect $between }
            }
            lappend kept $inst $between
            set input [$inst findITerm A]
        }
        foreach object $kept { $object setDoNotTouch 1 }
        incr drivers
    }
}
puts "flow: $drivers address drivers made $address_driver, each behind two $address_predriver and a $address_prestage"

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

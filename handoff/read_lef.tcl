set top $::env(VIEWS_TOP)

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "read-lef: $text"
}

set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    puts "read-lef: FAIL, no macro $top"
    exit 1
}
set units [[$db getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::units}] }

# outline against the routed DEF's die area
set handle [open $::env(VIEWS_DEF)]
set die ""
while {[gets $handle line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        break
    }
}
close $handle
if {$die eq ""} { error "read-lef: no DIEAREA in $::env(VIEWS_DEF)" }
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {[$master getType] ne "BLOCK"} { fault "$top is of class [$master getType], not BLOCK" }
if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
    fault [format "%s is %.3f x %.3f um, the DEF's die %.3f x %.3f um" $top $width $height {*}$die]
}
puts [format "read-lef: %s, class %s, %.2f x %.2f um" $top [$master getType] $width $height]

# signal pins against the pin file: one layer each, met3 on the west edge and
# met2 on the south edge, centred where the routed DEF has them
set edge_layers {west met3 south met2}
set expected [dict create]
set handle [open $::env(VIEWS_PINS)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line index name edge layer x y
    dict set expected $name [list $edge $layer $x $y]
}
close $handle

set signal 0
set shapes_by_layer [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    set layers [lsort -unique [lmap box $boxes {
        expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}
    }]]
    dict set shapes_by_layer $name $boxes
    if {$type in {POWER GROUND}} continue
    incr signal
    if {![dict exists $expected $name]} {
        fault "$name is not in the pin file"
        continue
    }
    lassign [dict get $expected $name] edge layer x y
    dict unset expected $name
    if {$type ne "SIGNAL" && $type ne "CLOCK"} { fault "$name is of type $type" }
    if {[llength $layers] != 1} {
        fault [expr {[llength $layers] ? "$name has shapes on [join $layers {, }]" : "$name has no shape"}]
        continue
    }
    if {$layers ne $layer || $layers ne [dict get $edge_layers $edge]} {
        fault "$name on the $edge edge is on $layers, the pin file says $layer"
    }
    set box [lindex $boxes 0]
    set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {abs($centre_x - $x) > 0.005 || abs($centre_y - $y) > 0.005} {
        fault [format "%s is centred at %.3f %.3f, the pin file says %.3f %.3f" $name $centre_x $centre_y $x $y]
    }
    set touches [dict create west [expr {[$box xMin] == 0}] south [expr {[$box yMin] == 0}]]
    if {![dict get $touches $edge]} { fault "$name does not touch the $edge edge" }
}
foreach name [dict keys $expected] { fault "$name of the pin file is missing" }
puts "read-lef: $signal signal pins, [dict size $expected] of the pin file missing"

# supplies on met5
foreach {name type} {vccd1 POWER vssd1 GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "no supply pin $name"
        continue
    }
    if {[$mterm getSigType] ne $type} { fault "$name is [$mterm getSigType], not $type" }
    set boxes [dict get $shapes_by_layer $name]
    set layers [lsort -unique [lmap box $boxes {
        expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}
    }]]
    if {$layers ne "met5"} { fault "$name has shapes on [join $layers {, }], not met5 alone" }
    puts "read-lef: $name $type, [llength $boxes] shapes on [join $layers {, }]"
}

# obstructions: met1 to met4 must be covered, and met5 must stay free for the
# supply straps
set obstructed [dict create]
foreach box [$master getObstructions] {
    set layer [expr {[$box getTechLayer] eq "NULL" ? "via [[$box getTechVia] getName]" : [[$box getTechLayer] getName]}]
    dict lappend obstructed $layer $box
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $obstructed $layer]} { fault "no obstruction on $layer" }
}
foreach layer [dict keys $obstructed] {
    set area 0.0
    foreach box [dict get $obstructed $layer] {
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    puts [format "read-lef: obstruction on %s, %d shapes, %.1f%% of the outline" $layer \
        [llength [dict get $obstructed $layer]] [expr {100.0 * $area / ($width * $height)}]]
}
if {[dict exists $obstructed met5]} {
    set straps [concat [dict get $shapes_by_layer vccd1] [dict get $shapes_by_layer vssd1]]
    set covered 0
    foreach box [dict get $obstructed met5] {
        foreach strap $straps {
            if {[$box xMin] < [$strap xMax] && [$strap xMin] < [$box xMax]
                && [$box yMin] < [$strap yMax] && [$strap yMin] < [$box yMax]} {
                incr covered
                break
            }
        }
    }
    fault "met5 is obstructed, $covered of its obstructions over the supply straps"
}

# A pin shape inside an obstruction of its own layer can be reached only from
# outside the outline, which is how the chip's router must reach it anyway.
set buried 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach box [dict get $shapes_by_layer [$mterm getName]] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $obstructed $layer]} continue
        foreach obstruction [dict get $obstructed $layer] {
            if {[$box xMin] >= [$obstruction xMin] && [$box xMax] <= [$obstruction xMax]
                && [$box yMin] >= [$obstruction yMin] && [$box yMax] <= [$obstruction yMax]} {
                incr buried
                break
            }
        }
    }
}
puts "read-lef: $buried signal pin shapes lie inside an obstruction of their own layer"

if {[llength $faults]} {
    puts "read-lef: FAIL, [llength $faults] faults"
    exit 1
}
puts "read-lef: PASS"

# The model writer folds the constraints' derates into the checks (setup,
# hold, pulse width and period) but writes every delay arc at nominal delay.
# write_model therefore scales the delay arcs by the block's own derate, late
# in the late groups and early in the early ones (those with an sdf_cond), so
# that every arc carries the derate once and the chip must leave the model
# out of its own. The clock tree path groups are not timing arcs. They give
# the chip's tree builder the insertion delay and stay nominal.

# Derate of every cell and wire of the design, which the timer writes as one
# command each for early and late. The SRAMs' own derates are passed over,
# since no path to an output runs through a macro.
proc design_derates {sdc} {
    set factors [dict create]
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
        if {![string match "set_timing_derate *" $line]} continue
        if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> kind factor]} {
            if {[dict exists $factors $kind]} { error "views: two $kind derates of the design in $sdc" }
            dict set factors $kind $factor
        } elseif {![string match "*-cell_delay*get_lib_cells*" $line]} {
            error "views: unread derate in $sdc: $line"
        }
    }
    close $handle
    foreach kind {early late} {
        if {![dict exists $factors $kind]} { error "views: no $kind derate of the design in $sdc" }
    }
    return $factors
}

proc scale_values {line factor} {
    set result ""
    set start 0
    foreach range [regexp -all -inline -indices {"[^"]*"} $line] {
        lassign $range first last
        append result [string range $line $start $first]
        set values [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ","]
        append result [join [lmap value $values { format %.5f [expr {$value * $factor}] }] ","]
        set start $last
    }
    return "$result[string range $line $start end]"
}

# Scales the cell_rise and cell_fall values of each delay arc. A delay table
# in any other group stops the view, since its derate would be unknown.
proc derate_delay_arcs {path factors} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle

    set delay_types {rising_edge falling_edge combinational}
    set nominal_types {max_clock_tree_path min_clock_tree_path}
    set result {}
    set group {}
    set depth 0
    set scaled 0
    foreach line $lines {
        if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            lappend result $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} continue

        set text [join $group "\n"]
        if {![regexp {timing_type\s*:\s*(\w+)} $text -> type]} { set type combinational }
        set has_delay [regexp {cell_(rise|fall)\s*\(} $text]
        if {$has_delay && $type ni $delay_types && $type ni $nominal_types} {
            error "views: delay table in a $type group of $path"
        }
        if {$has_delay && $type in $delay_types} {
            set factor [dict get $factors [expr {[regexp {sdf_cond\s*:} $text] ? "early" : "late"}]]
            set table ""
            set in_values 0
            set group [lmap member $group {
                regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $member -> table
                if {[string match "*values(*" $member]} { set in_values 1 }
                set scaled_member $member
                if {$in_values && $table in {cell_rise cell_fall}} {
                    set scaled_member [scale_values $member $factor]
                }
                if {$in_values && [string match "*);*" $member]} { set in_values 0 }
                set scaled_member
            }]
            incr scaled
        }
        lappend result {*}$group
        set group {}
    }
    if {$depth != 0} { error "views: unbalanced braces in $path" }
    if {$scaled == 0} { error "views: no delay arc in $path" }

    set handle [open $path w]
    puts -nonewline $handle [join $result "\n"]
    close $handle
    return $scaled
}

proc write_model {sdc library path} {
    read_sdc $sdc
    write_timing_model -library_name $library $path
    set factors [design_derates $sdc]
    set arcs [derate_delay_arcs $path $factors]
    puts "views: $arcs delay arcs of $library derated early [dict get $factors early], late [dict get $factors late]"
}

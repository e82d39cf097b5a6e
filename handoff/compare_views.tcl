set top $::env(VIEWS_TOP)
set spef $::env(VIEWS_SPEF)

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $top
if {$spef ne ""} { read_spef $spef }
read_sdc $::env(VIEWS_SDC)

# worst path from or to a port, with its figure in ns from the clock edge at
# the clock port: for an input the latest (max) or earliest (min) arrival at
# the port that the checks allow, for an output the arrival there
proc port_figure {direction port kind} {
    set ends [find_timing_paths -$direction $port -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return "-" }
    set end [lindex $ends 0]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    if {$direction eq "to"} { return [format "%.4f" $arrival] }
    set at_port [get_property [lindex [get_property $end points] 0] arrival]
    return [format "%.4f" [expr {[$end data_required_time] * 1e9 - ($arrival - $at_port)}]]
}

set handle [open $::env(VIEWS_OUT) w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    if {[get_property $port direction] eq "input"} {
        puts $handle "port $name in [port_figure from $port max] [port_figure from $port min] - -"
    } else {
        puts $handle "port $name out - - [port_figure to $port max] [port_figure to $port min]"
    }
    incr count
}
close $handle
puts "compare-views: $count ports of $top written"

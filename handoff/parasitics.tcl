set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

# The platform's technology LEF gives no via resistance, so each cut layer
# takes the one of the kit's nominal technology LEF, at every corner.
set tech [ord::get_db_tech]
set handle [open $::env(HANDOFF_CUT_LEF)]
set layer ""
foreach line [split [read $handle] "\n"] {
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {![regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} continue
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getType] ne "CUT"} continue
    $found setResistance $ohms
    puts "handoff: $layer $ohms ohm a cut"
}
close $handle

# the corner's own extraction rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/egret_cet_$corner.spef
puts "handoff: parasitics of $corner written with [file tail $::env(HANDOFF_RULES)]"

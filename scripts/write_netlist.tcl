# Netlist of a layout database

set input  $::env(NETLIST_INPUT)
set output $::env(NETLIST_OUTPUT)
if {![file exists $input]} {
    puts "netlist: FAIL, missing $input"
    exit 2
}
read_db $input

# leave out taps, fill and decap, which have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
write_verilog -remove_cells $physical $output
puts "netlist: wrote $output from $input, $removed physical cells left out"

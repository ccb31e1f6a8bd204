# Shift-mode hold ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/hold.tcl
set ::clock_tree_built 1
read_kit {slow fast}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_SHIFT)
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)/$::env(DESIGN)
set summary [open $out.eco.txt w]

# time the shift mode on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
proc worst_hold {} {
    with_output_to_variable text {report_worst_slack -min -digits 2}
    return [lindex $text end]
}
puts $summary "shift hold before the ECO: [worst_hold] ps"
set block [ord::get_db_block]

# pad the SI pins that still miss hold on the routed wires, timing the new nets without wire, then legalize the
# delay cells among the others
remove_fillers
global_route -start_incremental
repair_shift_hold $::env(ECO_SHIFT_HOLD_MARGIN) 0
detailed_placement

# route the nets that changed, wires of the nets at the new cells first taken off
set touched 0
foreach inst [$block getInsts] {
    if {![string match shift_hold_pad* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
puts $summary "nets rerouted: $touched"

# fill the rows again and tie the new cells to the supply
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
puts $summary "shift hold after the ECO: [worst_hold] ps"
close $summary
write_checkpoint_files

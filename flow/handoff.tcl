# Hand-off views

source $::env(FLOW_DIR)/load.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)/$::env(DESIGN)
read_kit $corner
read_db $::env(STAGE_INPUT)

# extract the routed wires with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
if {$corner eq "slow"} {
    write_spef $out.spef
    puts "handoff: wrote $out.spef"
}

# time the block from constraints without the ports' driving cells, which the model would count into every arc
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $out.$corner.lib
puts "handoff: wrote $out.$corner.lib"

# write the abstract once, with the L outline and the pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
    puts "handoff: wrote $out.lef"
}

# Hand-off views

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set step $::env(HANDOFF_STEP)
set dir $::env(HANDOFF_DIR)
set out $dir/$::env(DESIGN)
set work $dir/work
set rules $::env(KIT_DIR)/rcx_patterns.rules

# write one mode's constraints with the port budgets resolved on the routed wires, read as the ECO stage's timing
# table reads them with both corners loaded: extracted first, so that the budgets count from the mean clock arrival on
# the wires, as sign-off counts them; then that session's slack by path group for the read-back
if {$step eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    read_kit {slow fast}
    read_db $::env(HANDOFF_DB)
    source $::env(KIT_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $rules
    read_sdc $::env(HANDOFF_SDC_SOURCE)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $work/$mode.timer.sdc
    puts "handoff: wrote $work/$mode.timer.sdc"

    set ::env(STAGE_DIR) $work/$mode
    file mkdir $::env(STAGE_DIR)
    write_timing_table
    puts "handoff: wrote $::env(STAGE_DIR)/$::env(DESIGN).timing.txt"
}

# write one corner's parasitics and timing model, in a session of its own so that no other corner's delays mix in
if {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    read_kit $corner
    read_db $::env(HANDOFF_DB)

    # extract the routed wires with the kit's one set of rules, the same at every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out.$corner.spef
    puts "handoff: wrote $out.$corner.spef"

    # time the block from constraints without the ports' driving cells, which the model would count into every arc
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(DESIGN)_$corner $out.$corner.lib
    puts "handoff: wrote $out.$corner.lib"

    # write the abstract once, with the pins and the supply pins; its obstruction fills the box on every layer
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $work/abstract.lef
        puts "handoff: wrote $work/abstract.lef"
    }
}

# read the hand-off netlist, parasitics and one mode's constraints back and time them as the route stage does, with
# both corners loaded or one alone
if {$step eq "timing"} {
    set mode $::env(HANDOFF_MODE)
    set corners $::env(HANDOFF_CORNERS)
    if {[llength $corners] == 1} {
        define_corners {*}$corners
    }
    read_kit $corners
    read_verilog $out.v
    link_design $::env(DESIGN)
    foreach corner $corners {
        read_spef -corner $corner $out.$corner.spef
    }
    read_sdc $::env(HANDOFF_SDC)
    set ::env(STAGE_DIR) $work/readback/$mode.[join $corners _]
    file mkdir $::env(STAGE_DIR)
    set table [open $::env(STAGE_DIR)/$::env(DESIGN).timing.txt w]
    puts $table [format "%-6s %-5s %-12s %8s %12s %7s" corner check clock wns_ps tns_ps ends]
    foreach corner $corners {
        clock_slacks $corner max $table
        clock_slacks $corner min $table
    }
    close $table
    puts "handoff: wrote $::env(STAGE_DIR)/$::env(DESIGN).timing.txt"
}

# Routing

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/hold.tcl
set ::clock_tree_built 1
read_checkpoint {slow fast}
if {[info exists ::env(PNR_SETUP)]} {
    source $::env(PNR_SETUP)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

set out $::env(STAGE_DIR)/$::env(DESIGN)
set summary [open $out.route.txt w]

# route globally, and stop here on overflow, since detailed routing cannot mend it
if {[catch {global_route -guide_file $out.guide -congestion_report_file $out.congestion.rpt -verbose} message]} {
    puts $summary "global_route failed: $message"
    close $summary
    error "route: global route failed, see $out.congestion.rpt: $message"
}
puts $summary "global route overflow: 0"

# time the global routes, repair on them and update the routes of the nets that changed
estimate_parasitics -global_routing
write_timing_table
file rename -force $out.timing.txt $out.timing_global.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_hold $::env(ROUTE_HOLD_MARGIN)
move_hold_off_setup $::env(ROUTE_HOLD_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) -global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_timing_table
file rename -force $out.timing.txt $out.timing_repaired.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out.paths_global.txt

# stop before detailed routing if setup between registers is still far off after the repair
set worst 0.0
foreach clock [all_clocks] {
    set key slow,max,[get_property $clock name]
    if {[info exists ::worst_slack($key)] && $::worst_slack($key) ne ""} {
        set worst [expr {min($worst, $::worst_slack($key))}]
    }
}
puts $summary "worst setup slack between registers after repair at global route: $worst ps"
if {$worst < $::env(ROUTE_STOP_SLACK)} {
    close $summary
    write_db $out.global.odb
    error "route: worst setup slack after repair at global route is $worst ps, beyond $::env(ROUTE_STOP_SLACK) ps"
}

# check antennas on the global routes; the detailed router cures what is left
puts $summary "antenna violations at global route: [check_antennas -report_file $out.antenna_global.txt]"

# route in detail, with a time limit so that a route that does not close ends with its violations reported,
# and keep the database of this route before the repair that follows
proc markers {file} {
    set count 0
    set report [open $file]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set violations [markers $out.drc.rpt]
puts $summary "detailed route violations: $violations"
write_db $out.odb

# repair once on the extracted wires, where detours that the global routes did not show slow a few paths,
# and route the nets that changed
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_timing_table
file rename -force $out.timing.txt $out.timing_first_route.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_hold $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set violations [markers $out.drc.rpt]
puts $summary "detailed route violations after the repair on extracted wires: $violations"
puts $summary "antenna violations after detailed route: [check_antennas -report_file $out.antenna.txt]"

# fill the rows and tie the new cells to the supply
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
report_design_area
close $summary

write_checkpoint_files

# time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_timing_table
write_clock_table
write_toggle_table 2 64
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out.worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out.worst_paths.txt
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Functional timing of a stage's database

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set ::clock_tree_built 1
read_kit {slow fast}
read_db $::env(STAGE_INPUT)
source $::env(KIT_DIR)/setRC.tcl

# time the functional mode on the extracted wires, since a stage in the shift mode changes its paths too; extract
# before reading the constraints, so that the port budgets count from the mean clock arrival on the wires
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_timing_table
set out $::env(STAGE_DIR)/$::env(DESIGN)
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out.worst_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out.worst_paths.txt
report_worst_slack -max
report_worst_slack -min

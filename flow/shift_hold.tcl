# Shift-mode hold

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/hold.tcl
set ::clock_tree_built 1
read_kit {slow fast}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_SHIFT)
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# pad the scan inputs that miss hold on the shift clock, at both corners, with room for the routes to come, since a
# delay cell before an SI pin costs the functional mode nothing; paths from the fabric inputs are padded at their D pins
repair_shift_hold $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -min
write_checkpoint_files

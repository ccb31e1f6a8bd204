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

# drive the shift clock hard to the root muxes. scan_clk reaches the link domains' muxes near the notch over the
# placement's repeaters, sized for a net that the functional mode does not time, and weak ones put these domains'
# registers up to 370 ps behind the core's in the shift mode, so that paths from the core missed hold there. Each
# repeater between the port buffer and the muxes' scan inputs takes the strongest inverter or buffer instead.
set block [ord::get_db_block]
set queue [list [[$block findBTerm scan_clk] getNet]]
set repeaters {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $inst in $repeaters} {
            continue
        }
        lappend repeaters $inst
        lappend queue [[$inst findITerm Y] getNet]
    }
}
set resized 0
foreach inst $repeaters {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
        continue
    }
    set strong [expr {[string match INV* [[$inst getMaster] getName]] ? $::env(SHIFT_CLOCK_INVERTER) : $::env(SHIFT_CLOCK_BUFFER)}]
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$strong]
    incr resized
}
puts "shift clock: [llength $repeaters] repeaters from scan_clk to the root muxes, $resized resized"
detailed_placement
estimate_parasitics -placement

# pad the scan inputs that miss hold on the shift clock, at both corners, with room for the routes to come, since a
# delay cell before an SI pin costs the functional mode nothing; paths from the fabric inputs are padded at their D pins
repair_shift_hold $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -min
write_checkpoint_files

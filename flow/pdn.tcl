# Power grid

source $::env(FLOW_DIR)/load.tcl
read_checkpoint slow

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# join every cell's supply pins to the two rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 over the rows, a fine mesh on M5 and M6, M7 straps, then wide interleaved M8 and M9 straps
# up to the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# space the vias between M6 and M7 and between M8 and M9 as the rule deck wants; the stock arrays break it
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# cross each macro's M4 supply bars with wide M5 straps of its own, both rails evenly interleaved, since the
# macros draw three quarters of the power; a macro too short for the core's M6 to cross it twice a rail gets
# M6 straps of its own as well
foreach master $::env(MACRO_MASTERS) {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {0 0 0 0}
    add_pdn_stripe -grid $master -layer M5 -width $::env(PDN_MACRO_WIDTH) -spacing $::env(PDN_MACRO_SPACING) \
        -pitch $::env(PDN_MACRO_PITCH) -offset 0.6
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    if {[[[ord::get_db] findMaster $master] getHeight] < 2 * 5.4 * $dbu} {
        add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing [expr {$::env(PDN_SHORT_M6_PITCH) / 2 - 0.288}] \
            -pitch $::env(PDN_SHORT_M6_PITCH) -offset 0.2
        add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
    }
}

pdngen

# give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# check that every supply pin, the macros' included, reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# list the feed points: the die grid's straps of each rail cross the block at the feed pitch, the two rails
# offset by half of it, and land on every M9 strap of their rail that they cross
set pitch [expr {round($::env(PDN_FEED_PITCH) * $dbu)}]
set core  [$block getCoreArea]
set feed [open $::env(STAGE_DIR)/$::env(DESIGN).feed_points.toml w]
puts $feed "# Feed points of the static drop analysis, where the die's grid lands on the block's M9 straps"
puts $feed "# written by the power-grid stage (flow/pdn.tcl)"
puts $feed "\[power\]"
foreach net_name {VDD VSS} offset [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set half [expr {([$box xMax] - [$box xMin]) / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[$core yMin] + $offset}]
            while {$y < [$box yMin] + $half} {
                incr y $pitch
            }
            for {} {$y <= [$box yMax] - $half} {incr y $pitch} {
                lappend points [list $x $y]
            }
        }
    }
    set text {}
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]] {
        lassign $point x y
        lappend text [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    # write four points a line, so that the list can go into the sign-off configuration as it is
    set lines {}
    for {set index 0} {$index < [llength $text]} {incr index 4} {
        lappend lines [join [lrange $text $index [expr {$index + 3}]] {, }]
    }
    puts $feed "sources.$net_name = \[[join $lines ",\n    "]\]"
    puts "pdn: $net_name has [llength $text] feed points at a pitch of $::env(PDN_FEED_PITCH) um along its M9 straps"
}
close $feed

write_checkpoint_files

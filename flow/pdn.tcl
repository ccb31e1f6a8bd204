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

# rails on M1 and M2 over the rows, a fine mesh on M5 and M6, then M7 to M9 up to the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# space the vias between M6 and M7 and between M8 and M9 as the rule deck wants; the stock arrays break it
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# cross each macro's M4 supply bars with M5 straps of its own
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_MASTERS) \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# check that every supply pin, the macros' included, reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# list the feed points where the die's grid lands on the block: one a bump on the nearest M9 strap of its rail,
# each rail's bumps on a square pitch, the two rails offset by half of it
set pitch [expr {$::env(PDN_BUMP_PITCH) * $dbu}]
set half  [expr {$pitch / 2}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set feed [open $::env(STAGE_DIR)/$::env(DESIGN).feed_points.toml w]
puts $feed "# Feed points of the static drop analysis, where the die's grid lands on the block's M9 straps"
puts $feed "\[power\]"
foreach net_name {VDD VSS} offset [list 0 $half] {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points {}
    for {set y [expr {[$core yMin] + $half / 2 + $offset}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $half / 2 + $offset}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            if {$x > [$die xMax] / 2 && $y < [$die yMax] / 2} {
                continue
            }
            set best {}
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$y < $y0 || $y > $y1} {
                    continue
                }
                set centre [expr {($x0 + $x1) / 2}]
                if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
                    set best $centre
                }
            }
            if {$best ne "" && abs($best - $x) <= $half} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {$best / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    puts $feed "sources.$net_name = \[[join $points {, }]\]"
    puts "pdn: $net_name has [llength $points] feed points"
}
close $feed

write_checkpoint_files

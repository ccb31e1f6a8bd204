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
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)

# give each rail end that lies far from the M5 straps a pair of its own, just inside the end. Rows stop at
# the macros' halos and the core's edges, and the rail beyond the last strap is fed from one side only, so
# the cells there, clock buffers among them, drop far more than between two straps. The two rails' straps
# of a pair stand at the pair's offset and one width and spacing further.
set pair_step  [expr {$m5_width + $m5_spacing}]
set end_reach  1.35
set end_inset  0.1
set clearance  0.3
set core_x     [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pair_x     {}
for {set x [expr {$core_x + $m5_offset}]} {$x < $core_right} {set x [expr {$x + $m5_pitch}]} {
    lappend pair_x $x
}

proc end_reach_of {pairs step width side x} {
    set reach 0
    foreach shift [list 0 $step] {
        set best {}
        foreach pair $pairs {
            set center [expr {$pair + $shift}]
            if {$side eq "left" && $center - $width / 2 >= $x && ($best eq {} || $center < $best)} {
                set best $center
            }
            if {$side eq "right" && $center + $width / 2 <= $x && ($best eq {} || $center > $best)} {
                set best $center
            }
        }
        set gap [expr {$best eq {} ? 1e9 : abs($best - $x)}]
        set reach [expr {max($reach, $gap)}]
    }
    return $reach
}

proc pair_clear {pairs step width clearance x} {
    foreach pair $pairs {
        if {$pair - $width / 2 - $clearance < $x + $step + $width / 2 && $x - $width / 2 < $pair + $step + $width / 2 + $clearance} {
            return 0
        }
    }
    return 1
}

set rail_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rail_ends [list left [expr {[$box xMin] / double($dbu)}]] [list right [expr {[$box xMax] / double($dbu)}]]
}
set added 0
foreach end [lsort -unique $rail_ends] {
    lassign $end side x
    if {[end_reach_of $pair_x $pair_step $m5_width $side $x] <= $end_reach} {
        continue
    }
    if {$side eq "left"} {
        set first [expr {$x + $end_inset + $m5_width / 2}]
        set step  0.054
    } else {
        set first [expr {$x - $end_inset - $m5_width / 2 - $pair_step}]
        set step  -0.054
    }
    while {![pair_clear $pair_x $pair_step $m5_width $clearance $first]} {
        set first [expr {$first + $step}]
    }
    set first [expr {round($first * 1000) / 1000.0}]
    lappend pair_x $first
    puts [format "pdn: M5 pair at %.3f um for the %s rail end at %.3f um" $first $side $x]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
        -offset [expr {$first - $core_x}] -number_of_straps 1
    incr added
}
puts "pdn: $added M5 pairs added at rail ends more than $end_reach um from a strap of either rail"

# keep each added pair only along the rows whose end it serves, and a half pitch of M6 beyond, so that it does
# not crowd the rows that it crosses elsewhere (such as the synchronizer fences)
set added_pairs [lrange $pair_x end-[expr {$added - 1}] end]
if {$added == 0} {
    set added_pairs {}
}
set served {}
foreach pair $added_pairs {
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left  [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        if {($pair >= $left && $pair - $left <= 3 * $end_reach) || \
            ($pair + $pair_step <= $right && $right - $pair - $pair_step <= 3 * $end_reach)} {
            lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        set low  [expr {$low - $m5_pitch / 2}]
        set high [expr {$high + $m5_pitch / 2}]
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged [list $low $high]
        }
    }
    lappend served $pair $merged
}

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

# trim the added pairs to the spans of rows that they serve, their vias with them
proc in_spans {spans y} {
    foreach span $spans {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach {pair spans} $served {
                if {abs($center_x - $pair) > 0.002 && abs($center_x - $pair - $pair_step) > 0.002} {
                    continue
                }
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
                    set layer [$box getTechLayer]
                    set type  [$box getWireShapeType]
                    set x0 [$box xMin]
                    set x1 [$box xMax]
                    set y0 [$box yMin]
                    set y1 [$box yMax]
                    odb::dbSBox_destroy $box
                    foreach span $spans {
                        set low  [expr {max($y0, round([lindex $span 0] * $dbu))}]
                        set high [expr {min($y1, round([lindex $span 1] * $dbu))}]
                        if {$high > $low} {
                            odb::dbSBox_create $swire $layer $x0 $low $x1 $high $type
                        }
                    }
                    incr trimmed
                } elseif {![in_spans $spans $center_y]} {
                    odb::dbSBox_destroy $box
                }
                break
            }
        }
    }
}
puts "pdn: $trimmed straps of the added pairs trimmed to the rows that they serve"

# give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# check that every supply pin, the macros' included, reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# check every rail end against the M5 straps that were built
set worst_reach 0
foreach net_name {VDD VSS} {
    set straps {}
    set rails {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            } elseif {$layer eq "M2" && [$box getDX] > [$box getDY]} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail rail_x0 rail_x1 rail_y
        set first {}
        set last {}
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$y0 > $rail_y || $y1 < $rail_y || $x0 < $rail_x0 || $x1 > $rail_x1} {
                continue
            }
            set center [expr {($x0 + $x1) / 2}]
            if {$first eq {} || $center < $first} {
                set first $center
            }
            if {$last eq {} || $center > $last} {
                set last $center
            }
        }
        if {$first eq {}} {
            error "pdn: the $net_name rail at y [expr {$rail_y / double($dbu)}] um has no M5 strap"
        }
        set reach [expr {max($first - $rail_x0, $rail_x1 - $last) / double($dbu)}]
        set worst_reach [expr {max($worst_reach, $reach)}]
    }
}
puts [format "pdn: longest rail end beyond its last M5 strap: %.3f um" $worst_reach]

# check that every piece of an added pair reaches M6
foreach net_name {VDD VSS} {
    set pieces {}
    set joins {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach {pair spans} $served {
                if {abs($center_x - $pair) <= 0.002 || abs($center_x - $pair - $pair_step) <= 0.002} {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                        lappend pieces [list $center_x [$box yMin] [$box yMax]]
                    } elseif {[$box isVia] && [string match via5_6* [[$box getBlockVia] getName]]} {
                        lappend joins [list $center_x [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
    }
    foreach piece $pieces {
        lassign $piece x low high
        set reached 0
        foreach join $joins {
            if {abs([lindex $join 0] - $x) <= 0.002 && [lindex $join 1] >= $low && [lindex $join 1] <= $high} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            error [format "pdn: the added %s strap at x %.3f um from y %.3f to %.3f um has no via to M6" $net_name $x \
                [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
        }
    }
}
if {$worst_reach > $end_reach} {
    error "pdn: a rail end lies more than $end_reach um beyond its last M5 strap"
}

# list the feed points: the die grid's straps of each rail cross the block at the feed pitch, the two rails
# offset by half of it, and land on every M9 strap of their rail that they cross
set pitch [expr {round($::env(PDN_FEED_PITCH) * $dbu)}]
set core  [$block getCoreArea]
set feed [open $::env(STAGE_DIR)/$::env(DESIGN).feed_points.toml w]
puts $feed "# Generated by the power-grid stage (flow/pdn.tcl); copied here by make feed-points, and not edited by hand"
puts $feed "# Feed points of the static drop analysis, where the die's grid lands on the block's M9 straps"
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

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

# route the nets of the markers that are left away from the notch once more, their wires taken off first, since a
# detailed route on a routed block can stall on a few shorts that a fresh route of the nets clears; the markers
# at the notch pins name an obstruction and no second net, and no wire mends them
proc marked_nets {report} {
    set nets {}
    set handle [open $report]
    set sources ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] ||
            [string match *obstruction* $sources]} {
            continue
        }
        foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS}} {
                dict lappend nets $name [list $x0 $y0 $x1 $y1]
            }
        }
    }
    close $handle
    return $nets
}

# add the signal nets of the cells within reach of the markers, a micron more each round, so that the router can
# move the wires around them as well
proc nets_near {markers reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    dict for {name places} $markers {
        foreach place $places {
            lassign $place x0 y0 x1 y1
            lappend boxes [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
                [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
        }
    }
    set nets [dict keys $markers]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    lappend nets [$net getName]
                }
            }
            break
        }
    }
    return [lsort -unique $nets]
}

for {set round 1} {$round <= 3} {incr round} {
    set markers [marked_nets $out.drc.rpt]
    if {[dict size $markers] == 0} {
        break
    }
    set names [nets_near $markers $round]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
    puts $summary "round $round: [dict size $markers] nets of markers away from the notch, [llength $names] nets within\
        $round um of them routed again"
}

# route again the nets whose own cuts of one via layer stand closer corner to corner than the deck allows, since the
# router spaces cuts only between nets; a fresh route of the net alone has cleared such a pair
proc close_cut_nets {via_name spacing} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set via [[[$block getDataBase] getTech] findVia $via_name]
    if {$via eq "NULL"} {
        error "eco: the technology has no via $via_name"
    }
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
        }
    }
    set limit [expr {$spacing * $dbu}]
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set points {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getName] eq $via_name} {
                lappend points [$decoder getPoint]
            }
        }
        set count [llength $points]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $points $i] x0 y0
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $points $j] x1 y1
                set gap_x [expr {abs($x1 - $x0) - $width}]
                set gap_y [expr {abs($y1 - $y0) - $height}]
                if {$gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $limit} {
                    dict lappend nets [$net getName] [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
                }
            }
        }
    }
    return $nets
}

set round 0
while {[dict size [set close [close_cut_nets $::env(ECO_CUT_VIA) $::env(ECO_CUT_SPACING)]]] && $round < 3} {
    incr round
    puts $summary "round $round: nets with $::env(ECO_CUT_VIA) cuts closer than $::env(ECO_CUT_SPACING) um corner to\
        corner, at the first cut of each pair: $close"
    global_route -start_incremental
    foreach name [dict keys $close] {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
}
puts $summary "nets with $::env(ECO_CUT_VIA) cuts too close after the ECO: [dict size $close]"
if {[dict size $close]} {
    close $summary
    error "eco: nets with $::env(ECO_CUT_VIA) cuts too close after three rounds: [dict keys $close]"
}
puts $summary "nets of markers away from the notch after the ECO: [dict size [marked_nets $out.drc.rpt]]"

# fill the rows again and tie the new cells to the supply
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
puts $summary "shift hold after the ECO: [worst_hold] ps"
close $summary
write_checkpoint_files

# Clock trees

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/hold.tcl
read_checkpoint {slow fast}
if {[info exists ::env(PNR_SETUP)]} {
    source $::env(PNR_SETUP)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(PLACE_DONT_USE)

# price clock wires on the layer they will take
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# find the centre of an instance or port in database units
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# start each domain's tree at its clock pin: move the root mux that the pin feeds to the nearest row
set rows [$block getRows]
foreach port $::env(CTS_ROOT_PORTS) {
    set bterm [$block findBTerm $port]
    lassign [centre $bterm] px py
    set root ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A1"} {
            set root [$iterm getInst]
        }
    }
    if {$root eq ""} {
        error "cts: no clock mux behind port $port"
    }
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        set x [expr {min(max($px, [$box xMin]), [$box xMax] - [[$root getMaster] getWidth])}]
        set y [$box yMin]
        set distance [expr {abs($x - $px) + abs($y + [$box dy] / 2 - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    lassign $best distance x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts [format "cts: root %s of %s at %.2f %.2f um, %.1f um from the pin" [$root getName] $port \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}
detailed_placement

# take the macros' clock pins off the register trees and the forwarded-clock inverters off the tx tree, because
# the builder would clock the macros on a tree of their own, well before the registers, and would balance the
# forwarded-clock ports against the registers. The return buffers' write clocks, which drive macros alone behind
# the design's own inverter, stay with the builder
set clock_terms {}
foreach macro $::env(MACRO_MASTERS) {
    foreach port [get_lib_pins */$macro/*] {
        if {[get_property $port is_clock]} {
            lappend clock_terms $macro/[get_property $port name]
        }
    }
}
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}
set hung {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {"[$master getName]/[[$iterm getMTerm] getName]" in $clock_terms && $net ne "NULL" && [drives_registers $net]} {
            lappend hung [list $iterm $net]
            $iterm disconnect
        }
    }
}
set forward {}
foreach port $::env(CTS_FORWARD_PORTS) {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            lappend forward [list $input [$input getNet]]
            $input disconnect
        }
    }
}
puts "cts: [llength $hung] macro clock pins and [llength $forward] forwarded-clock inverters taken off the trees"

# build every tree with LVT buffers, skew bounded so that the builder does not trade it for slack
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $::env(STAGE_DIR)/$::env(DESIGN).cts.txt

# list the buffers of a tree that drive register clock pins, following the tree's buffers from its root net
proc leaf_buffers {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

# give a pin a buffer of its own beside it, fed from the net that feeds the nearest leaf buffer of its tree,
# so that the pin sits at the level of the registers without loading their leaf net; or, for a light pin, join
# it to that leaf buffer's own net
set made 0
proc hang {iterm root {own 1}} {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach leaf [leaf_buffers $root] {
        lassign [centre $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        error "cts: no register tree under [$root getName] for [[$iterm getInst] getName]"
    }
    lassign $best distance leaf
    if {!$own} {
        $iterm connect [[$leaf findITerm Y] getNet]
        return $best
    }
    set name "clock_hang_$::made"
    incr ::made
    set buffer [odb::dbInst_create $::block [$leaf getMaster] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return [list $distance $leaf]
}

# hang the macros on the register trees, and the forwarded-clock inverters on the lane registers' leaf nets,
# so that the forwarded clocks leave from the lane registers' level
set longest 0.0
foreach pair $hung {
    lassign $pair iterm root
    set distance [lindex [hang $iterm $root] 0]
    set longest [expr {max($longest, $distance / double($dbu))}]
}
puts [format "cts: %d macro clock pins hung on buffers of their own, at most %.1f um from a leaf buffer" \
    [llength $hung] $longest]
foreach pair $forward {
    lassign $pair iterm root
    lassign [hang $iterm $root 0] distance leaf
    puts [format "cts: %s hung on the net of leaf buffer %s, %.1f um away" [[$iterm getInst] getName] [$leaf getName] \
        [expr {$distance / double($dbu)}]]
}
detailed_placement

# read the constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_table
write_toggle_table 2 64
file copy -force $::env(STAGE_DIR)/$::env(DESIGN).clocks.txt $::env(STAGE_DIR)/$::env(DESIGN).clocks_before_repair.txt
report_clock_skew

# repair hold first at both corners, since the ring's 300 ps of hold uncertainty and the fabric inputs' zero
# minimum delay need long chains, then setup, which then counts those chains, then hold left behind by setup
repair_design
repair_hold $::env(CTS_HOLD_MARGIN) -allow_setup_violations
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# report timing, clock trees and the toggles' insertion against their synchronizers
estimate_parasitics -placement
write_timing_table
write_clock_table
write_toggle_table 2 64
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_design_area

write_checkpoint_files

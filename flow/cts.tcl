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

# place a clock buffer that drives a net of its own
set made 0
proc clock_buffer {master prefix x y} {
    set name "${prefix}_$::made"
    incr ::made
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# give each module's tx lane registers a branch of the tx tree of their own, a buffer beside the middle of the
# lanes under which the builder grows a tree for those registers alone, so that every lane and the forwarded
# clock share one trunk. The branch buffer is held while the tree is built, since the builder would copy it for
# parts of the lanes. Take the forwarded-clock inverters off the tree, since the builder would balance the
# forwarded-clock ports against the registers
set branches {}
set lane_registers {}
foreach module {0 1} {
    set iterms {}
    set along 0.0
    set across ""
    foreach port [get_ports tx${module}_data*] {
        set start [get_fanin -to $port -startpoints_only -flat]
        if {[llength $start] != 1 || ![get_property $start is_register_clock]} {
            error "cts: [get_full_name $port] is not driven by exactly one lane register"
        }
        set iterm [sta::sta_to_db_pin $start]
        lassign [$iterm getAvgXY] ok x y
        set along [expr {$along + ($module == 0 ? $y : $x)}]
        set edge [expr {$module == 0 ? $x : $y}]
        set across [expr {$across eq "" ? $edge : ($module == 0 ? min($across, $edge) : max($across, $edge))}]
        lappend iterms $iterm
    }
    set along [expr {$along / [llength $iterms]}]
    set across [expr {$across + ($module == 0 ? -2 : 2) * $dbu}]
    if {$module == 0} {
        set branch [clock_buffer [lindex $::env(CTS_BUFFERS) end] tx${module}_branch $across $along]
    } else {
        set branch [clock_buffer [lindex $::env(CTS_BUFFERS) end] tx${module}_branch $along $across]
    }
    [$branch findITerm A] connect [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [[$branch findITerm Y] getNet]
    }
    lappend branches $branch
    lappend lane_registers {*}$iterms
    puts [format "cts: %d tx%d lane registers on a branch of their own at %.2f %.2f um" [llength $iterms] $module \
        {*}[lmap value [centre $branch] {expr {$value / double($dbu)}}]]
}
set forward {}
foreach port $::env(CTS_FORWARD_PORTS) {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            lappend forward [list $input [lindex $branches [regexp -inline {\d} $port]]]
            $input disconnect
        }
    }
}
puts "cts: [llength $forward] forwarded-clock inverters taken off the tx tree"
set_dont_touch [lmap branch $branches {$branch getName}]

# keep each domain's root mux whole: the builder would copy it, and in shift mode scan_clk then reaches the copies
# over data buffers of its own, which skews one domain's registers by up to 270 ps
set root_muxes {}
foreach port $::env(CTS_ROOT_PORTS) {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A1"} {
            lappend root_muxes [[$iterm getInst] getName]
        }
    }
}
set_dont_touch $root_muxes

# build every tree with LVT buffers, skew bounded so that the builder does not trade it for slack. The macros'
# clock gates stay on the trees: the builder hangs each gate above the registers by the gate's own delay, while
# the leaf buffers nearest to a gate that a buffer alone feeds can lie 200 um away, since most registers beside
# the macros sit behind the core's own clock gates
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
report_cts -out_file $::env(STAGE_DIR)/$::env(DESIGN).cts.txt
unset_dont_touch [lmap branch $branches {$branch getName}]
unset_dont_touch $root_muxes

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

# keep the repairs from resizing the tx lane registers, since a smaller register is a slower one; the builder
# takes no register that is held so, which is why this waits for the tree
foreach iterm $lane_registers {
    [$iterm getInst] setDoNotTouch 1
}

# hang each forwarded-clock inverter on the net of the nearest leaf buffer of its lanes' branch, behind a chain
# of buffers that makes up for the lane registers' clock to output, so that the forwarded clock leaves the
# pins with the data, at the middle of its window
set stages $::env(CTS_FORWARD_STAGES)
foreach pair $forward {
    lassign $pair input branch
    lassign [$input getAvgXY] ok x y
    set best ""
    foreach leaf [leaf_buffers [[$branch findITerm Y] getNet]] {
        lassign [centre $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        error "cts: no leaf buffer under [$branch getName] for [[$input getInst] getName]"
    }
    lassign $best distance leaf
    set net [[$leaf findITerm Y] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [clock_buffer [lindex $::env(CTS_BUFFERS) 0] clock_forward $x $y]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm Y] getNet]
    }
    $input connect $net
    puts [format "cts: %s hung on the net of leaf buffer %s, %.1f um away, through %d buffers" \
        [[$input getInst] getName] [$leaf getName] [expr {$distance / double($dbu)}] $stages]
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
move_hold_off_setup $::env(CTS_HOLD_SETUP_MARGIN) $::env(CTS_HOLD_MARGIN) -placement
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

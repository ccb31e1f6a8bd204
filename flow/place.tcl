# Placement

source $::env(FLOW_DIR)/load.tcl
read_checkpoint {slow fast}

# derate both corners by 5% for on-chip variation and the macros' typical-only views by 10%, as the constraints do
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro $::env(MACRO_MASTERS) {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

set_dont_use $::env(PLACE_DONT_USE)
set density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/port_buffers.tcl

# place once to find the registers' neighbours, with the port buffers at their pins
foreach {buffer x y} $port_places {
    $buffer setPlacementStatus FIRM
}
global_placement -timing_driven -density $density

# legalize the port buffers beside their pins and hold them there
foreach {buffer x y} $port_places {
    $buffer setPlacementStatus PLACED
    $buffer setLocation $x $y
}
detailed_placement
foreach {buffer x y} $port_places {
    $buffer setPlacementStatus FIRM
}

# stitch the chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# place the new scan cells among the others, build the scan enable's tree on that placement, then legalize
global_placement -incremental -density $density
source $::env(FLOW_DIR)/scan_enable.tcl
detailed_placement

# put each rx lane's capture registers beside their pins, and hold them there: the placer pulls some of them toward
# the return-buffer macros and leaves others at the pins, which skews a lane by 40 ps
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set half_w  [expr {([$die xMin] + [$die xMax]) / 2}]
set half_h  [expr {([$die yMin] + [$die yMax]) / 2}]
set inset   [expr {round(($::env(FP_CORE_MARGIN) + $::env(PLACE_LANE_INSET)) * $dbu)}]
set lane_cells {}
set rx_ports 0
set unbuffered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^rx([01])_data\[} [$bterm getName] -> module]} {
        continue
    }
    incr rx_ports
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # take off the buffers that the timing-driven placement put between the port buffer and a register that it
    # had pulled away, so that the register's D pin hangs on the port buffer again
    set inner [inner_net [$bterm getName]]
    set buffer {}
    while {$buffer ne "NULL"} {
        set buffer NULL
        foreach iterm [$inner getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
                break
            }
        }
        if {$buffer ne "NULL"} {
            set outer [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            foreach load [$outer getITerms] {
                $load disconnect
                $load connect $inner
            }
            odb::dbNet_destroy $outer
            incr unbuffered
        }
    }
    foreach iterm [$inner getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        if {$module == 0} {
            $inst setLocation [expr {$half_w - $inset - $width}] $pin_y
        } else {
            $inst setLocation [expr {$pin_x - $width / 2}] [expr {$half_h + $inset}]
        }
        lappend lane_cells $inst
    }
}
detailed_placement
foreach inst $lane_cells {
    $inst setPlacementStatus FIRM
}
puts "place: [llength $lane_cells] rx capture registers held beside their pins, $unbuffered buffers before them taken off"
if {[llength $lane_cells] != $rx_ports} {
    error "place: $rx_ports rx data ports but [llength $lane_cells] capture registers held beside them"
}
source $::env(FLOW_DIR)/lane_place.tcl

# repair slew, load and fanout, then setup at both corners, once the lanes are held, so that no repair buffers a
# lane register's output before the lane placement keeps the repairs off it; hold waits for the clock tree
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
improve_placement

check_placement -verbose
global_connect

# report the worst and total negative slack of each clock, setup at the slow corner and hold at the fast one
proc clock_slacks {corner delay out} {
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set file $::env(STAGE_DIR)/$::env(DESIGN).paths.txt
        report_checks -path_delay $delay -corner $corner -path_group $name -group_path_count 1000000 \
            -endpoint_path_count 1 -format end > $file
        set worst ""
        set total 0.0
        set ends 0
        set lines [open $file]
        foreach line [split [read $lines] "\n"] {
            set slack [lindex $line end-1]
            if {[llength $line] >= 5 && [lindex $line end] in {(MET) (VIOLATED)} && [string is double -strict $slack]} {
                incr ends
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
        }
        close $lines
        file delete $file
        puts $out [format "%-6s %-5s %-12s %8s %12.1f %7d" $corner $delay $name $worst $total $ends]
    }
}
estimate_parasitics -placement
set timing [open $::env(STAGE_DIR)/$::env(DESIGN).timing.txt w]
puts $timing [format "%-6s %-5s %-12s %8s %12s %7s" corner check clock wns_ps tns_ps ends]
clock_slacks slow max $timing
clock_slacks fast min $timing
close $timing
report_worst_slack -max
report_worst_slack -min
report_design_area

# report how far the port buffers lie from their pins
set farthest 0.0
foreach port [array names port_buffer] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set cell [$port_buffer($port) getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) +
        abs([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax])) / 2.0 / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "place: %d port buffers, the farthest %.1f um from its pin" [array size port_buffer] $farthest]

# report the worst slew in the scan enable's tree, with the enable free for once, because the estimate leaves out the
# wires of constant nets
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
foreach {kind pins} [list "scan enable pin" [get_pins -quiet -hierarchical */SE] \
    "scan enable buffer" [get_pins -quiet scan_enable_*_buffer/A]] {
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "place: worst slew at a %s %.1f ps, %s" $kind $worst_slew $worst_pin]
}

write_checkpoint_files

# Functional setup ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/hold.tcl
set ::clock_tree_built 1
read_kit {slow fast}
read_db $::env(STAGE_INPUT)
source $::env(KIT_DIR)/setRC.tcl
set out $::env(STAGE_DIR)/$::env(DESIGN)
set summary [open $out.eco_setup.txt w]

# extract before reading the constraints, so that the port budgets count from the mean clock arrival on the wires
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
proc worst {delay} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 2]
    return [lindex $text end]
}
puts $summary "functional setup before the ECO: [worst max] ps, hold [worst min] ps"

# Hold the core port registers' clock arrivals within the port-skew limit (a share of the core period, less a margin)
# of their mean at SS and FF, since the port budgets count from that mean. A register that the tree hangs on a
# deeper branch than the others arrives late: give the buffers on its clock path a faster threshold voltage of the
# same footprint, from its own leaf towards the root, and keep a swap only where the register gains and setup and
# hold keep their worst slack or the margins; then stop if a register is still over the limit
set block [ord::get_db_block]
set skew_clock $::env(ECO_PORT_SKEW_CLOCK)
set skew_limit [expr {$::env(ECO_PORT_SKEW_SHARE) * [get_property [get_clocks $skew_clock] period]}]
set skew_target [expr {$skew_limit - $::env(ECO_PORT_SKEW_MARGIN)}]
foreach name {fabric_inputs fabric_outputs} {
    if {![info exists ::$name] || ![llength [set ::$name]]} {
        error "eco_setup: the functional constraints name no $name"
    }
}
set port_registers {}
foreach pin [get_fanout -from $::fabric_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $::fabric_outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
# {register {corner offset}}: each port register's clock arrival less the mean of them all, at each corner
proc port_offsets {} {
    set offsets {}
    dict for {corner pins} [::clock_arrival::sinks $::skew_clock] {
        set times {}
        dict for {pin time} $pins {
            set name [get_full_name [$pin instance]]
            if {[dict exists $::port_registers $name]} {
                dict set times $name $time
                dict set ::port_clock_pins $name $pin
            }
        }
        if {![dict size $times]} {
            error "eco_setup: no port register on the $::skew_clock tree at $corner"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        dict for {name time} $times {
            dict set offsets $name $corner [expr {$time - $mean}]
        }
    }
    return $offsets
}
proc worst_offset {offsets name} {
    set worst 0.0
    foreach value [dict values [dict get $offsets $name]] {
        if {abs($value) > abs($worst)} {
            set worst $value
        }
    }
    return $worst
}
proc offset_range {offsets} {
    set high 0.0
    dict for {name corners} $offsets {
        set high [expr {max($high, abs([worst_offset $offsets $name]))}]
    }
    return $high
}
set offsets [port_offsets]
puts $summary "core port registers: [dict size $offsets]; worst clock arrival off their mean at SS or FF:\
    [format %.1f [offset_range $offsets]] ps against the limit of [format %.1f $skew_limit] ps less a margin of\
    $::env(ECO_PORT_SKEW_MARGIN) ps"
set skew_swapped 0
dict for {name corners} $offsets {
    if {[worst_offset $offsets $name] <= $skew_target} {
        continue
    }
    set pin [dict get $port_clock_pins $name]
    while {[llength $pin] == 1 && [worst_offset $offsets $name] > $skew_target} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set inst [$block findInst [get_full_name $cell]]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
            set before [worst_offset $offsets $name]
            set setup_before [worst max]
            set hold_before [worst min]
            replace_cell $cell [get_lib_cells */$stem[dict get {R L L SL} $vt]]
            set trial [port_offsets]
            if {[worst_offset $trial $name] < $before && [offset_range $trial] <= max([offset_range $offsets], $skew_target) &&
                [worst max] >= min($setup_before, $setup_margin) && [worst min] >= min($hold_before, $hold_margin)} {
                set offsets $trial
                incr skew_swapped
                puts $summary "clock buffer [get_full_name $cell] of $name given [dict get {R L L SL} $vt]: [format %.1f $before]\
                    to [format %.1f [worst_offset $offsets $name]] ps off the mean"
                continue
            }
            replace_cell $cell [get_lib_cells */$master]
        }
        # go up one buffer
        set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
}
set skew_worst [offset_range $offsets]
puts $summary "clock buffers given a faster threshold voltage: $skew_swapped; worst port register after:\
    [format %.1f $skew_worst] ps off the mean"
if {$skew_worst > $skew_limit} {
    close $summary
    error "eco_setup: a core port register is clocked [format %.1f $skew_worst] ps off the mean, over [format %.1f $skew_limit] ps"
}

# give the cells on the setup paths that still miss the margin a faster threshold voltage of the same footprint,
# hold repair's cells first, so that no wire moves; keep a swap only where hold at every pin of the cell keeps its
# margin and the path gains
set swapped 0
set refused 0
foreach pass {hold logic} {
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] ||
                ($pass eq "hold") != [is_hold_cell $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
                continue
            }
            foreach faster [expr {$vt eq "R" ? {L SL} : {SL}}] {
                set before [get_property $end slack_max]
                replace_cell $cell [get_lib_cells */$stem$faster]
                set hold ""
                foreach cell_pin [get_pins -of_objects $cell] {
                    set slack [get_property $cell_pin slack_min]
                    if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
                        set hold $slack
                    }
                }
                if {($hold eq "" || $hold >= $hold_margin) && [get_property $end slack_max] > $before} {
                    set master $stem$faster
                    incr swapped
                } else {
                    replace_cell $cell [get_lib_cells */$master]
                    incr refused
                    break
                }
            }
        }
    }
}
puts $summary "cells given a faster threshold voltage: $swapped, swaps taken back for hold or no gain: $refused"

# The mode ports' nets (scan_mode to the clock muxes and reset selects, scan_en to the scan flops) are constant in
# both modes, so no repair before saw a transition on them, while the electrical sign-off judges their slew as well.
# Lift the case analysis on these ports, and give the driver of each of their nets that comes within the margin of
# the Liberty's slew limit at SS a faster threshold voltage of the same footprint, in place; then stop if any pin
# is still over the limit
proc slew_report {violators} {
    set flags [expr {$violators ? {-violators} : {}}]
    with_output_to_variable text [list report_check_types -max_slew -corner slow {*}$flags -digits 2]
    set rows {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slew]} {
            error "eco_setup: unread line in the slew report: $line"
        }
        lappend rows [list $pin $limit $slew]
    }
    return $rows
}
set mode_ports [get_ports $::env(ECO_SLEW_PORTS)]
foreach row [slew_report 0] {
    set limit [lindex $row 1]
}
if {![info exists limit]} {
    error "eco_setup: the slew report gave no limit"
}
set target [expr {$limit - $::env(ECO_SLEW_MARGIN)}]
set_max_transition $target [current_design]
unset_case_analysis $mode_ports
set lifted [slew_report 1]
# hold the ports again as the functional constraints do, and keep the pins whose net is then constant
set_case_analysis 0 $mode_ports
set held {}
foreach row $lifted {
    set pin [get_pins -quiet [lindex $row 0]]
    if {$pin eq ""} {
        error "eco_setup: no pin [lindex $row 0] in the slew report"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [sta::pin_sim_logic_value $driver] in {0 1}} {
        lappend held [list $pin $driver]
    }
}
unset_case_analysis $mode_ports
set slew_swapped 0
foreach pair $held {
    lassign $pair pin driver
    set cell [get_cells -of_objects $driver]
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    while {[get_property $pin slew_max] > $target && ![$inst isDoNotTouch] &&
           [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        set master $stem[dict get {R L L SL} $vt]
        replace_cell $cell [get_lib_cells */$master]
        incr slew_swapped
    }
}
set slew_worst 0.0
set slew_left {}
foreach pair $held {
    set pin [lindex $pair 0]
    set slew [get_property $pin slew_max]
    set slew_worst [expr {max($slew_worst, $slew)}]
    if {$slew > $target} {
        lappend slew_left [get_full_name $pin]
    }
}
set_case_analysis 0 $mode_ports
puts $summary "mode-port nets within $::env(ECO_SLEW_MARGIN) ps of the slew limit of $limit ps at SS with the case\
    analysis on $::env(ECO_SLEW_PORTS) lifted: [llength $held] pins; drivers given a faster threshold voltage:\
    $slew_swapped; worst slew after: [format %.1f $slew_worst] ps; pins still within the margin: [llength $slew_left]\
    [lrange $slew_left 0 9]"
if {$slew_worst > $limit} {
    close $summary
    error "eco_setup: slew of $slew_worst ps at SS over the limit of $limit ps on a mode port's net"
}
puts $summary "functional setup after the ECO: [worst max] ps, hold [worst min] ps"
close $summary
write_checkpoint_files

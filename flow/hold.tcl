# Hold repair

# list the nets on paths from registers of one clock to registers of another, clock nets left out
proc crossing_nets {from_clock to_clock} {
    set ends [all_registers -clock [get_clocks $to_clock] -data_pins]
    set starts {}
    foreach pin [get_fanin -to $ends -startpoints_only] {
        if {[get_property $pin is_register_clock] &&
            $from_clock in [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
            lappend starts {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        }
    }
    if {[llength $starts] == 0} {
        return {}
    }
    set ahead {}
    foreach pin [get_fanout -from $starts -flat] {
        if {![get_property $pin is_register_clock]} {
            dict set ahead [get_full_name $pin] 1
        }
    }
    set nets {}
    foreach pin [get_fanin -to $ends -flat] {
        if {[dict exists $ahead [get_full_name $pin]] && ![get_property $pin is_port]} {
            foreach net [get_nets -quiet -of_objects $pin] {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    return [dict values $nets]
}

# list the nets from each input port of the patterns to its registers, for the ports whose hold slack at every
# corner is at least the margin
proc input_nets {patterns margin} {
    set nets {}
    set ports 0
    foreach port [get_ports -quiet $patterns] {
        set slack [get_property $port slack_min]
        if {$slack eq "" || $slack < $margin} {
            continue
        }
        incr ports
        foreach pin [concat [list $port] [get_fanout -from $port -flat]] {
            if {![get_property $pin is_register_clock]} {
                foreach net [get_nets -quiet -of_objects $pin] {
                    dict set nets [get_full_name $net] $net
                }
            }
        }
    }
    return [list $ports [dict values $nets]]
}

# repair hold with the delay cells freed, and keep the padding off the bounded crossings that CTS_HOLD_CROSSINGS
# names: a chain for the ring's 300 ps of hold uncertainty on a net that such a crossing shares would break its bound
proc repair_hold {margin args} {
    set kept {}
    foreach pair $::env(CTS_HOLD_CROSSINGS) {
        lassign [split $pair :] from to
        lappend kept {*}[crossing_nets $from $to]
    }
    puts "hold: [llength $kept] nets of bounded crossings kept free of hold cells"

    # keep the rx lane inputs that meet hold free as well, because a delay cell on some bits of a lane and not on
    # others skews the lane
    lassign [input_nets $::env(CTS_HOLD_FREE_INPUTS) $margin] ports lane_nets
    lappend kept {*}$lane_nets
    puts "hold: [llength $lane_nets] nets of $ports lane inputs with hold margin kept free of hold cells"

    # leave out the nets at the pins, which the placement keeps free of hold cells for good
    set pin_nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getNet] ne "NULL"} {
            dict set pin_nets [[$bterm getNet] getName] 1
        }
    }
    set kept [lmap net $kept {expr {[dict exists $pin_nets [get_full_name $net]] ? [continue] : $net}}]
    if {[llength $kept]} {
        set_dont_touch $kept
    }
    unset_dont_use $::env(CTS_HOLD_CELLS)
    repair_timing -hold -hold_margin $margin {*}$args
    if {[llength $kept]} {
        pad_missed_ends $margin [lmap net $kept {get_full_name $net}]
        unset_dont_touch $kept
    }
    set_dont_use $::env(CTS_HOLD_CELLS)
}

# pad the ends that the repair left, where their only free nets lie further back on the path: put the shortest
# delay cell before the cell input with the most setup slack on the worst hold path whose net is no crossing's,
# until the end meets, so that the padding takes no path past its setup limit
proc pad_missed_ends {margin kept} {
    set cell [lindex $::env(CTS_HOLD_CELLS) 0]
    set padded 0
    foreach corner {fast slow} {
        with_output_to_variable text [list report_checks -path_delay min -corner $corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}] -format end]
        set ends [get_pins -quiet [lmap line [split $text "\n"] {lindex $line 0}]]
        foreach end $ends {
            for {set step 0} {$step < 16} {incr step} {
                with_output_to_variable path [list report_checks -path_delay min -corner $corner -to $end \
                    -fields input_pin -format full -digits 3]
                set slack ""
                regexp {(-?[0-9.]+)\s+slack} $path -> slack
                if {$slack eq "" || $slack >= $margin} {
                    break
                }
                set target ""
                set room ""
                foreach line [split $path "\n"] {
                    if {[llength $line] >= 4 && [lindex $line 2] in {^ v}} {
                        set pin [get_pins -quiet [lindex $line 3]]
                        if {[llength $pin] == 1 && [get_property $pin direction] eq "input" && $pin ne $end &&
                            ![get_property $pin is_clock] && [get_full_name [get_nets -of_objects $pin]] ni $kept} {
                            set setup [get_property $pin slack_max]
                            if {$room eq "" || $setup >= $room} {
                                set target $pin
                                set room $setup
                            }
                        }
                    }
                }
                if {$target eq ""} {
                    break
                }
                insert_buffer -buffer_cell $cell -load_pins $target -buffer_name hold_pad -net_name hold_pad_net
                incr padded
            }
        }
    }
    puts "hold: $padded delay cells put by hand before ends that the repair left"
}

# tell whether the worst hold path to a pin starts at an input port
proc from_input {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} {
        return 0
    }
    set start [get_full_name [get_property $path startpoint]]
    return [expr {[lsearch -exact [lmap port [all_inputs] {get_full_name $port}] $start] >= 0}]
}

# repair hold at the scan inputs in the shift mode, where scan_clk reaches each domain's root mux over a wire of its
# own, so that a chain hop or a scan_in path that meets hold on the functional trees can miss it. A delay cell goes
# straight before the SI pin, which only the shift mode uses, or before the D pin of a path from an input port, whose
# hold the port keeps in this mode
proc repair_shift_hold {margin {estimate 1}} {
    set cell [lindex $::env(CTS_HOLD_CELLS) 0]
    unset_dont_use $::env(CTS_HOLD_CELLS)
    set padded 0
    set ends 0
    set held {}
    foreach corner {slow fast} {
        with_output_to_variable text [list report_checks -path_delay min -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}] -format end]
        foreach line [split $text "\n"] {
            set end [get_pins -quiet [lindex $line 0]]
            if {[llength $end] != 1} {
                continue
            }
            if {[get_property $end lib_pin_name] ne "SI" && ![from_input $end]} {
                continue
            }
            if {[[sta::sta_to_db_inst [get_cells -of_objects $end]] isDoNotTouch]} {
                lappend held [get_full_name $end]
                continue
            }
            incr ends
            for {set step 0} {$step < 16} {incr step} {
                set slack [get_property $end slack_min]
                if {$slack eq "" || $slack >= $margin} {
                    break
                }
                insert_buffer -buffer_cell $cell -load_pins $end -buffer_name shift_hold_pad -net_name shift_hold_pad_net
                if {$estimate} {
                    estimate_parasitics -placement
                }
                incr padded
            }
        }
    }
    set_dont_use $::env(CTS_HOLD_CELLS)
    puts "hold: $padded delay cells before $ends SI pins and port paths that missed hold in the shift mode"
    puts "hold: [llength [lsort -unique $held]] SI pins of held registers left as they are: [lrange [lsort -unique $held] 0 9]"
}

# tell whether an instance is one of the hold repair's cells: a delay cell, or a buffer that the repair named
proc is_hold_cell {inst} {
    return [expr {[[$inst getMaster] getName] in $::env(CTS_HOLD_CELLS) || [regexp {^hold} [$inst getName]]}]
}

# take the hold cells off the worst setup paths that come within the margin of their limit, since a hold cell on a
# branch that a setup-critical path shares costs that path about twice its fast delay at SS. Each end that then
# misses hold gets, on the branch of its hold path with the most setup slack, the slowest of the trim cells behind
# which setup still meets the margin, until hold meets its margin or no trim cell fits; such an end is left with
# the hold slack that it has
proc move_hold_off_setup {setup_margin hold_margin estimate} {
    set block [ord::get_db_block]
    set names {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && ![$inst isDoNotTouch] && [is_hold_cell $inst]} {
                dict set names [$inst getName] 1
            }
        }
    }
    set names [dict keys $names]
    puts "hold: [llength $names] hold cells on setup paths within $setup_margin ps of their limit taken off"
    if {[llength $names] == 0} {
        return
    }
    remove_buffers {*}$names
    estimate_parasitics $estimate

    unset_dont_use $::env(CTS_HOLD_CELLS)
    set padded 0
    set short {}
    with_output_to_variable text [list report_checks -path_delay min -corner fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.001}] -format end]
    foreach end [get_pins -quiet [lmap line [split $text "\n"] {lindex $line 0}]] {
        for {set step 0} {$step < 16} {incr step} {
            set slack [get_property $end slack_min]
            if {$slack eq "" || $slack >= $hold_margin} {
                break
            }
            with_output_to_variable path [list report_checks -path_delay min -corner fast -to $end \
                -fields input_pin -format full -digits 3]
            set candidates {}
            foreach line [split $path "\n"] {
                if {[llength $line] >= 4 && [lindex $line 2] in {^ v}} {
                    set pin [get_pins -quiet [lindex $line 3]]
                    if {[llength $pin] == 1 && [get_property $pin direction] eq "input" &&
                        ![get_property $pin is_clock] &&
                        ![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isDoNotTouch]} {
                        set setup [get_property $pin slack_max]
                        if {$setup ne "" && $setup >= $setup_margin} {
                            lappend candidates [list $setup $pin]
                        }
                    }
                }
            }
            set placed 0
            foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 2] {
                set target [lindex $candidate 1]
                foreach cell $::env(HOLD_TRIM_CELLS) {
                    if {[catch {insert_buffer -buffer_cell $cell -load_pins $target -buffer_name hold_branch \
                                    -net_name hold_branch_net} buffer]} {
                        continue
                    }
                    estimate_parasitics $estimate
                    if {[get_property $target slack_max] >= $setup_margin} {
                        set placed 1
                        break
                    }
                    if {[catch {get_full_name $buffer} name]} {
                        set name [$buffer getName]
                    }
                    remove_buffers $name
                    estimate_parasitics $estimate
                }
                if {$placed} {
                    break
                }
            }
            if {!$placed} {
                lappend short [format "%s %.1f" [get_full_name $end] $slack]
                break
            }
            incr padded
        }
    }
    set_dont_use $::env(CTS_HOLD_CELLS)
    puts "hold: $padded trim cells put on branches with setup slack; [llength $short] ends under the hold margin: [lrange $short 0 9]"
}

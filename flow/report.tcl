# Stage reports

# write the worst and total negative slack at a corner of each path group: the clocks, the bounded crossings and
# the asynchronous pins
proc clock_slacks {corner delay out} {
    set file $::env(STAGE_DIR)/$::env(DESIGN).paths.txt
    report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -format end > $file
    set group ""
    set order {}
    set lines [open $file]
    foreach line [split [read $lines] "\n"] {
        if {[regexp {^\S+/\S+ group (.+)$} $line -> name]} {
            set group [string map {" " _} $name]
            lappend order $group
            set worst($group) ""
            set total($group) 0.0
            set ends($group) 0
            continue
        }
        set slack [lindex $line end-1]
        if {$group ne "" && [llength $line] >= 5 && [lindex $line end] in {(MET) (VIOLATED)} &&
            [string is double -strict $slack]} {
            incr ends($group)
            if {$worst($group) eq "" || $slack < $worst($group)} {
                set worst($group) $slack
            }
            if {$slack < 0} {
                set total($group) [expr {$total($group) + $slack}]
            }
        }
    }
    close $lines
    file delete $file
    foreach group $order {
        set ::worst_slack($corner,$delay,$group) $worst($group)
        puts $out [format "%-6s %-5s %-12s %8s %12.1f %7d" $corner $delay $group $worst($group) $total($group) \
            $ends($group)]
    }
}

proc write_timing_table {} {
    set timing [open $::env(STAGE_DIR)/$::env(DESIGN).timing.txt w]
    puts $timing [format "%-6s %-5s %-12s %8s %12s %7s" corner check clock wns_ps tns_ps ends]
    foreach corner {slow fast} {
        clock_slacks $corner max $timing
        clock_slacks $corner min $timing
    }
    close $timing
}

# read the mean of the early and late arrival of a clock edge that rises at a pin, as report_arrival prints it,
# less the time of that edge at the source
proc pin_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set edges [list "($clock ^) r " 0.0 "($clock v) r " [expr {[get_property [get_clocks $clock] period] / 2}]]
    foreach {head offset} $edges {
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2 - $offset}]
        }
    }
    return ""
}

# write the insertion delay and the spread of each clock's latency at its registers, per corner, macros left out
proc write_clock_table {} {
    set out [open $::env(STAGE_DIR)/$::env(DESIGN).clocks.txt w]
    puts $out [format "%-6s %-12s %7s %9s %9s %9s %9s" corner clock sinks min_ps mean_ps max_ps spread_ps]
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set name [get_property $clock name]
            set times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_MASTERS)} {
                    continue
                }
                set latency [pin_latency $pin $name $corner]
                if {$latency ne ""} {
                    lappend times $latency
                }
            }
            if {[llength $times] == 0} {
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%-6s %-12s %7d %9.1f %9.1f %9.1f %9.1f" $corner $name [llength $times] $low $mean $high \
                [expr {$high - $low}]]
        }
    }

    # add the worst slew at each clock's register and macro clock pins, over both corners
    puts $out [format "%-19s %7s %9s" clock pins slew_ps]
    foreach clock [all_clocks] {
        set pins [all_registers -clock $clock -clock_pins]
        if {[llength $pins] == 0} {
            continue
        }
        set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        puts $out [format "%-19s %7d %9.1f" [get_property $clock name] [llength $pins] $worst]
    }
    close $out
}

# write, per module and corner, how much later the rx tree reaches each fill-done toggle than the core tree reaches
# that toggle's first synchronizer stage
proc write_toggle_table {modules bits} {
    set out [open $::env(STAGE_DIR)/$::env(DESIGN).toggles.txt w]
    puts $out [format "%-6s %-6s %6s %12s %12s %12s" corner module pairs rx_max_ps core_min_ps worst_gap_ps]
    foreach corner {slow fast} {
        for {set module 0} {$module < $modules} {incr module} {
            set clock rx${module}_clk
            set worst ""
            set rx_max ""
            set core_min ""
            set pairs 0
            for {set bit 0} {$bit < $bits} {incr bit} {
                set toggle [get_pins -quiet [format $::env(TOGGLE_REGISTER) $module $bit]/CLK]
                set sync [get_pins -quiet [format $::env(TOGGLE_SYNC) $module $bit]/CLK]
                if {[llength $toggle] != 1 || [llength $sync] != 1} {
                    continue
                }
                set rx [pin_latency $toggle $clock $corner]
                set core [pin_latency $sync core_clk $corner]
                if {$rx eq "" || $core eq ""} {
                    continue
                }
                incr pairs
                set gap [expr {$rx - $core}]
                if {$worst eq "" || $gap > $worst} {
                    set worst $gap
                }
                set rx_max [expr {$rx_max eq "" ? $rx : max($rx_max, $rx)}]
                set core_min [expr {$core_min eq "" ? $core : min($core_min, $core)}]
            }
            if {$pairs != $bits} {
                error "report: found $pairs of $bits toggle and synchronizer pairs of module $module"
            }
            puts $out [format "%-6s %-6d %6d %12.1f %12.1f %12.1f" $corner $module $pairs $rx_max $core_min $worst]
        }
    }
    close $out
}

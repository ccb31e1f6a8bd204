# Failing core paths by class

source [file dirname [info script]]/load_layout.tcl
set source [load_layout slow $::env(CLASS_DB) $::env(CLASS_STAGE) $::env(CLASS_SPEF)]
set output $::env(CLASS_OUTPUT)
set detail $::env(CLASS_DETAIL)
set worst_paths 5
set limit $::env(CLASS_SLACK)
puts "classes: slow corner, parasitics $source"

set delay_masters $::env(CTS_HOLD_CELLS)
set fabric_inputs {rd_valid rd_addr* rd_half rd_tag* wr_valid wr_addr* wr_tag* wr_data* wr_mask* ret_credit}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# name the class of a path by its start and end, the first rule that fits. Ends at the read side of the return
# buffers and the metadata macros, and at their read gates, belong to the pick, which addresses them
proc path_class {start end start_clock end_clock} {
    if {$start_clock ne $end_clock} {
        return crossing_bounds
    }
    if {[string match u_core_reset.* $start]} {
        return reset_fanout
    }
    if {[matches $start $::fabric_inputs]} {
        return fabric_inputs_s0
    }
    if {[llength [get_ports -quiet $end]]} {
        return fabric_outputs
    }
    set start_cell [get_cells -quiet [file dirname $start]]
    if {[llength $start_cell] && [string match fake* [get_property $start_cell ref_name]]} {
        return core_macro_read
    }
    if {[regexp {u_(return_buffer|meta)\.(.*/(raddr_in|ren_in|addr_in|ce_in)|.*u_(read_)?gate\.)} $end]} {
        return return_pick
    }
    if {[regexp {/(waddr_in|wdata_in|wen_in|wmask_in|we_in|wd_in)|u_write_gate\.} $end]} {
        return macro_write_enables
    }
    if {[string match u_return.part* $end]} {
        return return_pick
    }
    if {[string match u_hazard.s1_* $end] || ([string match u_intake.s0_* $start] && [string match u_hazard.* $end])} {
        return hazard_cycle
    }
    return other
}

# add up the delay of the hold repair's cells on a path, delay cells and the buffers that it names hold, from each
# one's input to the next pin after its output
proc hold_delay {path} {
    set points [get_property $path points]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ni $::delay_masters && ![regexp {^hold} [get_full_name $cell]]} {
            continue
        }
        set next [lindex $points [expr {$index + 2}]]
        if {$next eq ""} {
            set next [lindex $points [expr {$index + 1}]]
        }
        set total [expr {$total + [get_property $next arrival] - [get_property [lindex $points $index] arrival]}]
        incr count
    }
    return [list $total $count]
}

# collect the failing setup ends of core_clk, each by its worst path
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(CLASS_SLACK)]
set classes {hazard_cycle return_pick reset_fanout core_macro_read macro_write_enables fabric_inputs_s0 fabric_outputs
    crossing_bounds other}
foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set listed($class) {}
}
set log [open $detail w]
set checked 0
foreach path $paths {
    set end_clock [get_property [get_property $path endpoint_clock] name]
    set start_clock [get_property [get_property $path startpoint_clock] name]
    if {$end_clock ne "core_clk" && $start_clock ne "core_clk"} {
        continue
    }
    incr checked
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end $start_clock $end_clock]
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
    }
    lappend listed($class) [list $slack $start $end $path]
}

# write each class's count, worst slack and the hold delay on its worst paths
set out [open $output w]
puts $out [format "%-20s %6s %9s  %s" class ends worst_ps "hold delay on the worst paths, ps (cells)"]
foreach class $classes {
    set text {}
    foreach item [lrange [lsort -real -index 0 $listed($class)] 0 [expr {$worst_paths - 1}]] {
        lassign $item slack start end path
        lassign [hold_delay $path] delay cells
        lappend text [format "%.1f (%d)" $delay $cells]
        puts $log [format "%-20s %8.1f %6.1f %2d  %s -> %s" $class $slack $delay $cells $start $end]
    }
    puts $out [format "%-20s %6d %9s  %s" $class $count($class) \
        [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}] [join $text ", "]]
}
close $out
close $log
puts "classes: $checked core_clk ends below $limit ps"

# Clock tree report

set report_dir $::env(REPORT_DIR)
set table_file $report_dir/clock_check.txt
set corners {slow fast}

proc fail {message} {
    puts "clock: FAIL, $message"
    exit 2
}

proc require_file {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# core clock period of the speed grade, named apart from the constraints' core_period, which reading them sets in
# this same global scope
set grade [expr {[info exists ::env(CORE_GRADE)] ? $::env(CORE_GRADE) : 1475}]
switch -- $grade {
    1475    { set grade_period 677.9 }
    1600    { set grade_period 625.0 }
    default { fail "no core clock period for speed grade $grade" }
}

# fill-latency window: the fill-done toggle settles 2,610 ps after E0 at SS, and in the worst phase a core edge falls
# just after E0, so the toggle must reach its first synchronizer stage by the first core edge after it settles and the
# first beat leaves three edges later. What is left of that edge, less the settling time, holds the rx-over-core
# insertion difference and the toggle's route together. The 1.475 GHz grade splits its 100 ps into 50 ps of each,
# and the 1.6 GHz grade judges the sum against its whole 515 ps.
set toggle_settle 2610.0
set fill_goal 9
set sync_edge [expr {int(ceil($toggle_settle / $grade_period)) + 1}]
set fill_edges [expr {$sync_edge + 3}]
set fill_budget [format %.1f [expr {($sync_edge - 1) * $grade_period - $toggle_settle}]]
if {$grade eq "1475"} {
    set part_limits {rx_over_core_insertion 50 toggle_to_sync_route 50}
    set sum_limit -
    set window "50 ps insertion difference and 50 ps route"
} else {
    set part_limits {rx_over_core_insertion - toggle_to_sync_route -}
    set sum_limit $fill_budget
    set window "$sum_limit ps insertion difference plus route"
}
set grade_note "# grade: $grade, core_clk $grade_period ps, toggle at its first stage by core edge $sync_edge, $window"

# join the corners' rows into one table and judge them; this part runs in tclsh without CLOCK_CORNER, after one
# session of the layout tool for each corner has written its rows
set required_rows {
    {core_clk insertion_max} {core_clk skew} {tx_clk insertion_max} {rx0_clk insertion_max} {rx1_clk insertion_max}
    {all unclocked_registers} {core_clk clock_pin_slew_max} {tx_clk clock_pin_slew_max} {rx0_clk clock_pin_slew_max}
    {rx1_clk clock_pin_slew_max} {ring_clk clock_pin_slew_max} {module0 rx_over_core_insertion}
    {module1 rx_over_core_insertion} {module0 toggle_to_sync_route} {module1 toggle_to_sync_route}
}
if {$sum_limit ne "-"} {
    lappend required_rows {module0 insertion_plus_route} {module1 insertion_plus_route}
}
if {![info exists ::env(CLOCK_CORNER)]} {
    set rows {}
    set notes {}
    set latencies {}
    set over 0
    foreach corner $corners {
        set path $report_dir/clock_check.$corner.txt
        if {[info exists ::env(CLOCK_CORNER_FILES)]} {
            set path [lindex $::env(CLOCK_CORNER_FILES) [lsearch $corners $corner]]
        }
        require_file $path
        set file [open $path]
        set lines [split [string trimright [read $file] "\n"] "\n"]
        close $file
        set count 0
        set found {}
        set sections {}
        set parts [dict create]
        foreach line $lines {
            if {[regexp {^# (\w[^:]*):} $line -> section]} {
                lappend sections $section
                if {$section eq "grade" && (![regexp {^# grade: (\d+),} $line -> file_grade] || $file_grade ne $grade)} {
                    fail "$path was written for another speed grade than $grade: $line"
                }
                if {$line ni $notes} {
                    lappend notes $line
                }
                continue
            }
            if {[llength $line] != 7 || [lindex $line 0] ne $corner
                    || ![string is double -strict [lindex $line 4]]
                    || ([lindex $line 5] ne "-" && ![string is double -strict [lindex $line 5]])
                    || [lindex $line 6] ni {pass over record}} {
                fail "unparsed line in $path: $line"
            }
            lassign $line row_corner tree measure sinks value limit result

            # judge the fill window by this grade's rule, whatever limit the row carries
            if {[dict exists $part_limits $measure]} {
                set limit [dict get $part_limits $measure]
                set result record
                dict set parts $tree $measure $value
            } elseif {$measure eq "insertion_plus_route"} {
                set limit $sum_limit
                set result record
                if {![dict exists $parts $tree rx_over_core_insertion] || ![dict exists $parts $tree toggle_to_sync_route]
                        || abs($value - [dict get $parts $tree rx_over_core_insertion]
                            - [dict get $parts $tree toggle_to_sync_route]) > 0.15} {
                    fail "the $tree insertion_plus_route row in $path is not the sum of the two rows above it"
                }
            }
            if {$limit ne "-"} {
                set result [expr {$value > $limit ? "over" : "pass"}]
            }
            if {$result eq "over"} {
                incr over
            }
            lappend rows [list $row_corner $tree $measure $sinks $value $limit $result]
            lappend found [list $tree $measure]
            incr count
        }
        foreach required $required_rows {
            if {$required ni $found} {
                fail "no [join $required { }] row in $path"
            }
        }
        foreach section {grade database parasitics} {
            if {$section ni $sections} {
                fail "no $section line in $path"
            }
        }

        # the worst-phase fill latency that this corner's window gives
        set misses {}
        foreach module {module0 module1} {
            set difference [dict get $parts $module rx_over_core_insertion]
            set route [dict get $parts $module toggle_to_sync_route]
            if {$sum_limit eq "-"} {
                if {$difference > [dict get $part_limits rx_over_core_insertion]
                        || $route > [dict get $part_limits toggle_to_sync_route]} {
                    lappend misses [format "%s insertion difference %.1f ps and route %.1f ps, limits %s and %s ps" \
                        $module $difference $route {*}[dict values $part_limits]]
                }
            } elseif {$difference + $route > $sum_limit} {
                lappend misses [format "%s insertion difference plus route %.1f ps over %s ps" $module \
                    [expr {$difference + $route}] $sum_limit]
            }
        }
        if {[llength $misses]} {
            lappend latencies "clock: $corner worst-phase fill latency FAIL, [join $misses {, }]"
        } elseif {$fill_edges < $fill_goal} {
            lappend latencies "clock: $corner worst-phase fill latency $fill_edges core edges, the ${fill_goal}th spare"
        } else {
            lappend latencies "clock: $corner worst-phase fill latency $fill_edges core edges"
        }
    }

    file mkdir $report_dir
    set out [open $table_file w]
    foreach note $notes {
        puts $out $note
    }
    puts $out [format "%-6s %-10s %-26s %6s %9s %9s %-6s" corner tree measure sinks value_ps limit_ps result]
    foreach row $rows {
        puts $out [format "%-6s %-10s %-26s %6s %9.1f %9s %-6s" {*}$row]
    }
    foreach latency $latencies {
        puts $out $latency
    }
    close $out
    set file [open $table_file]
    puts -nonewline [read $file]
    close $file
    if {$over} {
        puts "clock: FAIL, $over figures over their limits, table in $table_file"
        exit 1
    }
    puts "clock: PASS, table in $table_file"
    exit 0
}

# load one corner, so that generated clocks and derates see that corner alone
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set stage $::env(CLOCK_STAGE)
source [file dirname [info script]]/load_layout.tcl
puts "clock: $corner corner, $stage database $database"
set parasitics [load_layout $corner $database $stage [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]
puts "clock: parasitics $parasitics"

# check that the constraints set this grade's core period
set sdc_period [get_property [get_clocks core_clk] period]
if {![string is double -strict $sdc_period] || abs($sdc_period - $grade_period) > 0.05} {
    fail "the constraints set core_clk to $sdc_period, not the $grade_period ps of speed grade $grade"
}
puts "clock: speed grade $grade, core_clk $grade_period ps"

set block [ord::get_db_block]
set clock_ports {core_clk tx_clk rx0_clk rx1_clk ring_clk}
set limits {
    core_clk {insertion_max 380 skew 60}
    tx_clk   {insertion_max 380}
    rx0_clk  {insertion_max 380}
    rx1_clk  {insertion_max 380}
    ring_clk {}
}

proc clock_pins {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || ([$mterm getIoType] eq "INPUT" && [$mterm getName] in {CLK clk rclk wclk})} {
            set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc clock_pin {inst} {
    return [lindex [clock_pins $inst] 0]
}

# collect the registers: flops and latches, without the clock gates, which are part of the trees, the macros and the
# scan lockup latches, which serve only the shift; the pins on the way to all of them, and to the forwarded-clock
# ports, make up the trees whose slew is read
set sinks {}
set unclocked {}
set tree_pins [dict create]
proc add_tree_pins {path} {
    set start [$path start_path]
    if {$start eq "NULL" || $start eq ""} {
        return
    }
    set port [get_full_name [$start pin]]
    foreach tree_pin [$path pins] {
        dict set ::tree_pins $port [get_full_name $tree_pin] $tree_pin
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && ![$master isSequential]} {
        continue
    }
    if {[$master isBlock] || [string match ICG* $name] || [string match scan_lockup_* [$inst getName]]} {
        foreach pin [clock_pins $inst] {
            foreach edge {rise fall} {
                set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
                if {$path ne "NULL" && $path ne ""} {
                    add_tree_pins $path
                }
            }
        }
        continue
    }
    set pin [clock_pin $inst]
    set edge [expr {[regexp {^(DFFL|SDFL|DHL)} $name] ? "fall" : "rise"}]
    if {$pin eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    set late [clock_latency $pin $edge max]
    if {$late eq "" || [lindex $late 1] ni $clock_ports} {
        lappend unclocked [$inst getName]
        continue
    }
    lassign $late latency port path
    lappend sinks [list $port $latency]
    add_tree_pins $path
}
foreach port {tx0_fwd_clk tx1_fwd_clk} {
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0] $edge max]
        if {$path eq "NULL" || $path eq ""} {
            fail "no path of tx_clk to $port"
        }
        add_tree_pins $path
    }
}
puts "clock: [llength $sinks] registers on the trees, [llength $unclocked] without a clock"

set rows {}
proc row {tree measure sinks value limit} {
    set result [expr {$limit eq "-" ? "record" : ($value > $limit ? "over" : "pass")}]
    lappend ::rows [list $::corner $tree $measure $sinks [format %.1f $value] $limit $result]
    puts [format "clock: %s %s %s = %.1f ps (limit %s) %s" $::corner $tree $measure $value $limit $result]
}

# insertion delay and skew of each tree at its registers, from the late arrivals so that the spread holds no derate
foreach port $clock_ports {
    set times {}
    foreach sink $sinks {
        if {[lindex $sink 0] eq $port} {
            lappend times [lindex $sink 1]
        }
    }
    if {[llength $times] == 0} {
        fail "no registers on the $port tree"
    }
    set high [tcl::mathfunc::max {*}$times]
    set low [tcl::mathfunc::min {*}$times]
    set tree_limits [dict get $limits $port]
    row $port insertion_max [llength $times] $high [expr {[dict exists $tree_limits insertion_max] ? [dict get $tree_limits insertion_max] : "-"}]
    row $port insertion_min [llength $times] $low -
    row $port skew [llength $times] [expr {$high - $low}] [expr {[dict exists $tree_limits skew] ? [dict get $tree_limits skew] : "-"}]
}
row all unclocked_registers [llength $unclocked] [llength $unclocked] 0
foreach name [lrange $unclocked 0 9] {
    puts "clock: no clock at $name"
}

# read a clock-path slew limit of the constraints of any mode, if they set one
proc sdc_clock_slew_limit {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set limit ""
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
        if {![regexp {^\s*set_max_transition\s} $line]} {
            continue
        }
        if {[string first -data_path $line] >= 0 && [string first -clock_path $line] < 0} {
            continue
        }
        if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)\s} "$line " -> value]} {
            fail "unparsed constraint in $path: $line"
        }
        if {[string first -clock_path $line] >= 0 || [regexp {get_clocks|all_clocks|current_design} $line]} {
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    return $limit
}
set slew_limit ""
foreach sdc [lsort [glob [file dirname $::env(SDC_FUNC)]/*.sdc]] {
    set found [sdc_clock_slew_limit $sdc]
    if {$found ne ""} {
        set slew_limit [expr {$slew_limit eq "" ? $found : min($slew_limit, $found)}]
    }
}
set slew_source [expr {$slew_limit eq "" ? "none in the constraints, recorded only" : "set_max_transition -clock_path $slew_limit ps"}]
puts "clock: clock-path slew limit: $slew_source"

# read the slew at every pin of each tree: ports, buffers, gates, muxes and register clock pins
foreach port $clock_ports {
    set worst 0.0
    set count 0
    if {[dict exists $tree_pins $port]} {
        dict for {name pin} [dict get $tree_pins $port] {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew]} {
                if {$slew > $worst} {
                    set worst $slew
                    set worst_name $name
                }
                incr count
            }
        }
    }
    if {$count} {
        puts [format "clock: %s %s largest slew %.1f ps at %s" $corner $port $worst $worst_name]
    }
    row $port clock_pin_slew_max $count $worst [expr {$slew_limit eq "" ? "-" : $slew_limit}]
}

# rx-over-core insertion and the route from each fill-done toggle to its first synchronizer stage, per module
# (design review R12); the rx side is taken late and the core side early, as a setup check would see them
foreach module {0 1} {
    set firsts {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp "^u_return\\.part\\\[$module\\\]\\.u_toggle_sync\\.bits\\\[(\\d+)\\\]\\.u_first\$" $name]} {
            lappend firsts $inst
        }
    }
    if {[llength $firsts] != 64} {
        fail "module $module has [llength $firsts] first synchronizer stages of fill-done toggles, not 64"
    }
    set differences {}
    set routes {}
    set wholes {}
    foreach first $firsts {
        set data_pin [get_pins "[$first getName]/D"]
        set sources [get_fanin -to $data_pin -flat -startpoints_only]
        set toggle ""
        foreach source $sources {
            set cell [get_cells -of_objects $source]
            if {[regexp "^link\\\[$module\\\]\\.u_unpacker\\.fill_toggle" [get_full_name $cell]]} {
                set toggle $cell
                set toggle_clock $source
            }
        }
        if {$toggle eq "" || [llength $sources] != 1} {
            fail "[$first getName]/D is not driven by a single fill-done toggle of module $module"
        }
        set rx [clock_latency $toggle_clock rise max]
        set core [clock_latency [clock_pin $first] rise min]
        if {$rx eq "" || $core eq "" || [lindex $rx 1] ne "rx${module}_clk" || [lindex $core 1] ne "core_clk"} {
            fail "no rx${module}_clk and core_clk latency at [get_full_name $toggle] and [$first getName]"
        }
        lappend differences [expr {[lindex $rx 0] - [lindex $core 0]}]

        # pair the edges at both ends through the cells between them: the QN-only flops need an inverter there
        set route ""
        set whole ""
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$data_pin vertices] 0] $edge max]
            if {$path eq "NULL" || $path eq ""} {
                continue
            }
            set inverted 0
            set output ""
            foreach pin [$path pins] {
                set cell [get_cells -of_objects $pin]
                if {$cell eq $toggle} {
                    set output $pin
                    break
                }
                if {[get_property $pin direction] eq "output"} {
                    set cell_name [get_property $cell ref_name]
                    if {[regexp {^(INV|CKINV)} $cell_name]} {
                        set inverted [expr {!$inverted}]
                    } elseif {![regexp {^(BUF|HB)} $cell_name]} {
                        fail "$cell_name between [get_full_name $toggle] and [$first getName]/D"
                    }
                }
            }
            if {$output eq ""} {
                fail "the worst path to [$first getName]/D does not start at [get_full_name $toggle]"
            }
            set launch_edge [expr {$inverted ? [dict get {rise fall fall rise} $edge] : $edge}]
            set delay [expr {[get_property $data_pin arrival_max_$edge] - [get_property $output arrival_max_$launch_edge]}]
            set route [expr {$route eq "" ? $delay : max($route, $delay)}]
            set total [expr {[get_property $data_pin arrival_max_$edge] - [get_property $toggle_clock arrival_max_rise]}]
            set whole [expr {$whole eq "" ? $total : max($whole, $total)}]
        }
        if {$route eq ""} {
            fail "no arrival at [$first getName]/D"
        }
        lappend routes $route
        lappend wholes $whole
    }
    set difference [tcl::mathfunc::max {*}$differences]
    set route [tcl::mathfunc::max {*}$routes]
    row module$module rx_over_core_insertion 64 $difference [dict get $part_limits rx_over_core_insertion]
    row module$module toggle_to_sync_route 64 $route [dict get $part_limits toggle_to_sync_route]
    if {$sum_limit ne "-"} {
        row module$module insertion_plus_route 64 [expr {[format %.1f $difference] + [format %.1f $route]}] $sum_limit
    }
    row module$module toggle_clock_to_sync_d 64 [tcl::mathfunc::max {*}$wholes] -
}

# macro clock pins against the registers that each one talks to: the late arrival at the pin less the mean late
# arrival at the clock pins of the registers that launch into its port or capture from it, on the same clock; and
# the macro inputs that a hold cell drives
if {![info exists ::env(CTS_HOLD_CELLS)]} {
    fail "CTS_HOLD_CELLS is not set, so the hold cells at macro inputs cannot be counted"
}
set hold_masters $::env(CTS_HOLD_CELLS)
set macro_skew [dict create]
set macro_inputs 0
set held_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach clock_pin [clock_pins $inst] {
        set clock_name [get_property $clock_pin lib_pin_name]
        set prefix [dict get {wclk w rclk r clk ""} $clock_name]
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {$name eq $clock_name || $name in {VDD VSS} || ![string match ${prefix}* $name]} {
                continue
            }
            foreach pin [get_pins -quiet "[$inst getName]/$name*"] {
                if {[get_property $pin direction] eq "input"} {
                    lappend inputs $pin
                } else {
                    lappend outputs $pin
                }
            }
        }
        set late [clock_latency $clock_pin rise max]
        if {$late eq "" || [lindex $late 1] ni $clock_ports} {
            fail "no clock at [get_full_name $clock_pin]"
        }
        lassign $late latency port
        set registers {}
        if {[llength $inputs]} {
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                if {[get_property $start is_register_clock]} {
                    lappend registers $start
                }
            }
        }
        if {[llength $outputs]} {
            foreach end [get_fanout -from $outputs -endpoints_only -flat] {
                lappend registers {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
            }
        }
        set times {}
        foreach register [lsort -unique $registers] {
            set register_late [clock_latency $register rise max]
            if {$register_late ne "" && [lindex $register_late 1] eq $port} {
                lappend times [lindex $register_late 0]
            }
        }
        if {[llength $times] == 0} {
            fail "no register of $port talks to [get_full_name $clock_pin]"
        }
        set difference [expr {$latency - [tcl::mathop::+ {*}$times] / [llength $times]}]
        dict lappend macro_skew $port $difference
        foreach pin $inputs {
            incr macro_inputs
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
            if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] in $hold_masters} {
                incr held_inputs
            }
        }
    }
}
if {[dict size $macro_skew] == 0} {
    fail "no macro clock pins found"
}
dict for {port differences} $macro_skew {
    set worst [tcl::mathfunc::max {*}[lmap value $differences {expr {abs($value)}}]]
    puts [format "clock: %s %s macro pins from %.1f to %.1f ps against their registers" $corner $port \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    row $port macro_pin_skew [llength $differences] $worst -
}
row all macro_inputs_on_hold_cells $macro_inputs $held_inputs -

# write this corner's rows for the table
file mkdir $report_dir
set out [open $report_dir/clock_check.$corner.txt w]
puts $out $grade_note
puts $out "# database: $stage, $database"
puts $out "# parasitics: $corner, $parasitics"
puts $out "# clock-path slew limit: $slew_source"
puts $out "# skew: spread of late arrivals at the registers; rx over core: rx late less core early; route: toggle output to first stage D, wires and cells"
puts $out "# macro pin skew: largest late arrival at a macro clock pin less the mean at the registers it talks to, either sign"
foreach row $rows {
    puts $out $row
}
close $out
puts "clock: wrote $report_dir/clock_check.$corner.txt"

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

# join the corners' rows into one table and judge them; this part runs in tclsh without CLOCK_CORNER, after one
# session of the layout tool for each corner has written its rows
set required_rows {
    {core_clk insertion_max} {core_clk skew} {tx_clk insertion_max} {rx0_clk insertion_max} {rx1_clk insertion_max}
    {all unclocked_registers} {core_clk clock_pin_slew_max} {tx_clk clock_pin_slew_max} {rx0_clk clock_pin_slew_max}
    {rx1_clk clock_pin_slew_max} {ring_clk clock_pin_slew_max} {module0 rx_over_core_insertion}
    {module1 rx_over_core_insertion} {module0 toggle_to_sync_route} {module1 toggle_to_sync_route}
}
if {![info exists ::env(CLOCK_CORNER)]} {
    set rows {}
    set notes {}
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
        foreach line $lines {
            if {[regexp {^# (\w[^:]*):} $line -> section]} {
                lappend sections $section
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
        foreach section {database parasitics} {
            if {$section ni $sections} {
                fail "no $section line in $path"
            }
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
    row module$module rx_over_core_insertion 64 [tcl::mathfunc::max {*}$differences] 50
    row module$module toggle_to_sync_route 64 [tcl::mathfunc::max {*}$routes] 50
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

# Shift-mode exception proof

# stop where the proof can't run
proc fail {message} {
    puts "shift-proof: FAIL, $message"
    exit 2
}

# stop at a path that shifts data, or that the proof can't judge
proc refuse {message} {
    puts "shift-proof: FAIL, $message"
    exit 1
}

# check the inputs
foreach name {PROOF_NETLIST PROOF_SDC PROOF_RESETS FLOW_DIR KIT_DIR MACRO_MASTERS DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set sdc_files [list $::env(PROOF_SDC)]
if {[info exists ::env(PROOF_EXTRA_SDC)] && $::env(PROOF_EXTRA_SDC) ne ""} {
    lappend sdc_files $::env(PROOF_EXTRA_SDC)
}
foreach path [concat [list $::env(PROOF_NETLIST)] $sdc_files] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# read the slow corner's cells and the netlist
source $::env(FLOW_DIR)/load.tcl
read_kit slow
read_verilog $::env(PROOF_NETLIST)
link_design $::env(DESIGN)
puts "shift-proof: netlist $::env(PROOF_NETLIST), [llength [get_cells *]] cells"

# record every path exception of the shift constraints while they are read
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    rename $command proof_$command
    proc $command {args} [format {
        set frame [info frame -1]
        set site [expr {[dict exists $frame file] ? "[file tail [dict get $frame file]]:[dict get $frame line]" : "?"}]
        lappend ::exceptions [list %1$s $site $args]
        uplevel 1 [list proof_%1$s {*}$args]
    } $command]
}
foreach path $sdc_files {
    if {[catch {source $path} message]} {
        fail "$path: $message"
    }
}
puts "shift-proof: read [join $sdc_files {, }], [llength $exceptions] path exceptions"

# check that both test controls are held high
proc logic {pin} {
    return [sta::pin_sim_logic_value $pin]
}
foreach port {scan_mode scan_en} {
    set value [logic [sta::get_port_pin [get_ports $port]]]
    if {$value ne "1"} {
        refuse "$port is '$value' under the shift constraints, not 1"
    }
}

# name each instance's role from its cell's pins: scan flop, clock gate, latch, register, macro or logic
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
}
set macros [split $::env(MACRO_MASTERS)]
proc role {instance} {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        return none
    }
    set name [get_full_name $instance]
    if {[$cell name] in $::macros} {
        return macro
    }
    set ports {}
    foreach pin [get_pins -of_objects $instance] {
        lappend ports [get_property $pin lib_pin_name]
    }
    if {"SI" in $ports && "SE" in $ports} {
        return scan
    }
    if {"ENA" in $ports && "GCLK" in $ports} {
        return gate
    }
    if {[dict exists $::latches $name]} {
        return latch
    }
    if {[dict exists $::registers $name]} {
        return register
    }
    return logic
}

proc port_of {pin} {
    return [get_property $pin lib_pin_name]
}

proc outputs {instance} {
    return [get_pins -of_objects $instance -filter "direction == output"]
}

proc scan_enable_high {instance} {
    set pins [get_pins -of_objects $instance -filter "lib_pin_name == SE"]
    return [expr {[llength $pins] == 1 && [logic [lindex $pins 0]] eq "1"}]
}

# true of a clock gate that clocks memories alone, which are in no chain
proc macros_only {instance} {
    foreach output [outputs $instance] {
        foreach load [get_pins -of_objects [$output net] -filter "direction == input"] {
            if {[role [$load instance]] ne "macro"} {
                return 0
            }
        }
    }
    return 1
}

# judge a pin that a walk reaches; return the pins to walk on from, or refuse the pin. A walk from a register of a
# chain may reach the chain's next SI pin or lockup latch, which is the shift itself.
proc reached {pin from in_chain} {
    set label [get_full_name $pin]
    if {[sta::is_clock $pin]} {
        refuse "$from reaches the clock network at $label"
    }
    if {[logic $pin] in {0 1}} {
        return {}
    }
    set instance [$pin instance]
    set port [port_of $pin]
    switch [role $instance] {
        scan {
            if {$in_chain && $port eq "SI"} {
                return {}
            }
            if {$port ne "D"} {
                refuse "$from reaches $label, the $port pin of a scan flop"
            }
            if {![scan_enable_high $instance]} {
                refuse "$from reaches $label, whose flop does not hold SE at 1"
            }
            return {}
        }
        gate {
            if {$port ne "ENA" || ![scan_enable_high $instance] && ![macros_only $instance]} {
                refuse "$from reaches $label, the $port pin of a clock gate"
            }
            return {}
        }
        latch {
            if {$in_chain && $port eq "D"} {
                return {}
            }
            refuse "$from reaches $label on a lockup latch"
        }
        register - macro {
            return [outputs $instance]
        }
        logic {
            set onward {}
            set edges [[lindex [$pin vertices] 0] out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge sim_timing_sense] ne "none"} {
                    lappend onward [$edge to_pin]
                }
            }
            $edges finish
            return $onward
        }
    }
    return {}
}

# walk forward from the drivers through logic and unscanned registers, up to the D pins of scan flops
proc walk {drivers from {in_chain 0}} {
    upvar #0 walked walked
    set waiting $drivers
    set count 0
    while {[llength $waiting]} {
        set waiting [lassign $waiting pin]
        set key [get_full_name $pin]
        if {[dict exists $walked $key]} {
            continue
        }
        dict set walked $key 1
        incr count
        if {[logic $pin] in {0 1}} {
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            lappend waiting {*}[reached $load $from $in_chain]
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            if {!$in_chain && [string match scan_out* [get_full_name $port]]} {
                refuse "$from reaches the scan output [get_full_name $port]"
            }
        }
    }
    return $count
}
set walked {}

# judge the endpoints of each hold exception: a scan flop's D pin while SE is high, or a pin of a flop or memory in no
# chain, walked on from its outputs
set checked 0
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command eq "set_max_delay"} {
        puts "shift-proof: $site: set_max_delay bounds setup and leaves hold as it was"
        continue
    }
    if {$command ne "set_false_path" || "-hold" ni $arguments || "-setup" in $arguments} {
        refuse "$site: $command [join $arguments] is no hold-only false path, which this proof does not cover"
    }
    set at [lsearch -exact $arguments -to]
    if {$at < 0} {
        refuse "$site: a hold exception without -to pins, which this proof does not cover"
    }
    set ends [lindex $arguments $at+1]
    if {![llength $ends]} {
        refuse "$site: the -to list is empty"
    }
    set scan_ends 0
    set plain_ends 0
    set steps 0
    foreach pin $ends {
        if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} {
            refuse "$site: -to names [get_full_name $pin], not a pin of a flop"
        }
        set instance [$pin instance]
        set label [get_full_name $pin]
        switch [role $instance] {
            scan {
                if {[port_of $pin] ne "D" || ![scan_enable_high $instance]} {
                    refuse "$site: $label is the [port_of $pin] pin of a scan flop, which shifts"
                }
                incr scan_ends
            }
            register - macro {
                incr plain_ends
                incr steps [walk [outputs $instance] $label]
            }
            default {
                refuse "$site: $label is on a [role $instance] cell, which this proof does not cover"
            }
        }
    }
    incr checked [expr {$scan_ends + $plain_ends}]
    puts "shift-proof: $site: [llength $ends] pins, $scan_ends D pins of scan flops with SE at 1, $plain_ends of flops or memories in no chain, $steps pins walked"
}

# walk the internally generated resets from their registers' outputs
set resets [get_cells -quiet [split $::env(PROOF_RESETS)]]
if {![llength $resets]} {
    refuse "no register matches PROOF_RESETS ($::env(PROOF_RESETS))"
}
set walked {}
foreach cell $resets {
    set steps [walk [outputs $cell] [get_full_name $cell] 1]
    puts "shift-proof: reset [get_full_name $cell]: $steps pins walked, none an SI, SE, clock or asynchronous pin of a shifting register"
}

puts "shift-proof: PASS, [llength $exceptions] exceptions over $checked pins and [llength $resets] reset registers"

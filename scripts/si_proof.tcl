# Functional-mode scan input proof

# stop where the proof can't run
proc fail {message} {
    puts "si-proof: FAIL, $message"
    exit 2
}

# stop at an exception that can hide a data path, or that the proof can't judge
proc refuse {message} {
    puts "si-proof: FAIL, $message"
    exit 1
}

# check the inputs
foreach name {PROOF_NETLIST PROOF_SDC FLOW_DIR KIT_DIR MACRO_MASTERS DESIGN} {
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
puts "si-proof: netlist $::env(PROOF_NETLIST), [llength [get_cells *]] cells"

# record every path exception of the functional constraints while they are read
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
puts "si-proof: read [join $sdc_files {, }], [llength $exceptions] path exceptions"

# check that both test controls are held low
proc logic {pin} {
    return [sta::pin_sim_logic_value $pin]
}
foreach port {scan_mode scan_en} {
    set value [logic [sta::get_port_pin [get_ports $port]]]
    if {$value ne "0"} {
        refuse "$port is '$value' under the functional constraints, not 0"
    }
}

# name the cells that hold state: flops, latches and memories
set holders {}
foreach cell [all_registers -cells] {
    dict set holders [get_full_name $cell] 1
}
set macros [split $::env(MACRO_MASTERS)]

proc port_of {pin} {
    return [get_property $pin lib_pin_name]
}

# true of an SI pin whose scan flop holds SE at 0, so that the flop takes D
proc unused_scan_input {pin} {
    if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port] || [port_of $pin] ne "SI"} {
        return 0
    }
    set enables [get_pins -of_objects [$pin instance] -filter "lib_pin_name == SE"]
    return [expr {[llength $enables] == 1 && [logic [lindex $enables 0]] eq "0"}]
}

# walk forward from a cell's outputs through combinational logic; every register or latch pin reached must be an
# unused scan input
proc walk_to_scan_inputs {cell site} {
    set waiting [get_pins -of_objects $cell -filter "direction == output"]
    set walked {}
    set ends 0
    while {[llength $waiting]} {
        set waiting [lassign $waiting pin]
        set key [get_full_name $pin]
        if {[dict exists $walked $key] || [logic $pin] in {0 1}} {
            continue
        }
        dict set walked $key 1
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            refuse "$site: [get_full_name $cell] reaches an output port through $key"
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[logic $load] in {0 1}} {
                continue
            }
            set instance [$load instance]
            set library_cell [$instance liberty_cell]
            if {$library_cell eq "NULL" || $library_cell eq ""} {
                refuse "$site: [get_full_name $cell] reaches [get_full_name $load], a pin of no library cell"
            }
            if {[unused_scan_input $load]} {
                incr ends
                continue
            }
            if {![dict exists $::holders [get_full_name $instance]] && [$library_cell name] ni $::macros} {
                set edges [[lindex [$load vertices] 0] out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    if {[$edge sim_timing_sense] ne "none"} {
                        lappend waiting [$edge to_pin]
                    }
                }
                $edges finish
                continue
            }
            refuse "$site: [get_full_name $cell] reaches [get_full_name $load], which takes data in this mode"
        }
    }
    return $ends
}

# names of the clocks in an argument, or none where it holds other objects
proc clock_names {objects} {
    set names {}
    foreach object $objects {
        if {[sta::object_type $object] ne "Clock"} {
            return {}
        }
        lappend names [get_property $object full_name]
    }
    return $names
}

proc argument {arguments option} {
    set at [lsearch -exact $arguments $option]
    return [expr {$at < 0 ? {} : [lindex $arguments $at+1]}]
}

# judge each exception: setup bounds and exceptions between different clocks or from input ports need no proof here;
# a hold exception inside the design must end on scan inputs that the functional mode leaves unused
set proved 0
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command eq "set_max_delay"} {
        puts "si-proof: $site: set_max_delay bounds setup and leaves hold as it was"
        continue
    }
    if {$command ne "set_false_path" || "-hold" ni $arguments || "-setup" in $arguments} {
        refuse "$site: $command [join $arguments] is no hold-only false path, which this proof does not cover"
    }
    set from [argument $arguments -from]
    set to [argument $arguments -to]
    set from_clocks [clock_names $from]
    set to_clocks [clock_names $to]
    if {[llength $from_clocks] && [llength $to_clocks]} {
        foreach clock $from_clocks {
            if {$clock in $to_clocks} {
                refuse "$site: a hold false path from $clock to itself, which this proof does not cover"
            }
        }
        puts "si-proof: $site: hold between different clocks ([join $from_clocks {, }] to [join $to_clocks {, }]), an asynchronous crossing"
        continue
    }
    if {[llength $from] && ![llength $to] && ![llength $from_clocks]} {
        set kinds [lsort -unique [lmap object $from {sta::object_type $object}]]
        if {$kinds eq "Port"} {
            puts "si-proof: $site: hold from [llength $from] input ports, whose timing the chip sets"
            continue
        }
        if {$kinds eq "Instance"} {
            set ends 0
            foreach cell $from {
                incr ends [walk_to_scan_inputs $cell $site]
            }
            puts "si-proof: $site: hold from [llength $from] cells, whose outputs reach only $ends scan inputs with SE at 0"
            incr proved [llength $from]
            continue
        }
    }
    if {[llength $to] && ![llength $from] && ![llength $to_clocks]} {
        foreach pin $to {
            if {![unused_scan_input $pin]} {
                refuse "$site: [get_full_name $pin] is no SI pin of a scan flop with SE at 0, so it takes data"
            }
        }
        puts "si-proof: $site: hold to [llength $to] SI pins, each of a scan flop with SE at 0"
        incr proved [llength $to]
        continue
    }
    refuse "$site: set_false_path [join $arguments] has a form that this proof does not cover"
}
if {!$proved} {
    refuse "no hold exception inside the design was found, so nothing was proved"
}

puts "si-proof: PASS, [llength $exceptions] exceptions read, $proved cells and pins proved to carry no data in this mode"

# Hold delay cells by class

set database $::env(HOLD_DB)
set output   $::env(HOLD_OUTPUT)
foreach path [list $database $::env(SDC_FUNC)] {
    if {![file exists $path]} {
        puts "hold-classes: FAIL, missing $path"
        exit 2
    }
}
source $::env(FLOW_DIR)/load.tcl
read_kit {fast}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set delay_masters $::env(CTS_HOLD_CELLS)
set fabric_ports {rd_valid rd_addr* rd_half rd_tag* wr_valid wr_addr* wr_tag* wr_data* wr_mask* ret_credit}
set lane_ports {rx0_data* rx1_data* tx0_data* tx1_data*}

proc is_delay {inst} {
    return [expr {[[$inst getMaster] getName] in $::delay_masters}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# name a register's domain by the clocks at its clock pin, once per register
proc domain {inst} {
    set name [$inst getName]
    if {![info exists ::domains($name)]} {
        set clocks {}
        foreach term {CLK} {
            set pin [get_pins -quiet "$name/$term"]
            if {$pin ne ""} {
                set clocks [lsort [lmap clock [get_property $pin clocks] {get_property $clock name}]]
            }
        }
        set ::domains($name) [join $clocks +]
    }
    return $::domains($name)
}

# collect what a delay cell feeds: follow its output through delay cells and logic to register, macro and port ends
proc ends_of {inst} {
    set queue [list [[$inst findITerm Y] getNet]]
    set seen {}
    set ends {}
    while {[llength $queue] && [llength $seen] < 400} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend ends [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend ends [list macro [$load getName]/$pin]
            } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
                lappend ends [list register [$load getName]/$pin $load]
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $ends
}

# collect where the path into a delay cell starts: follow its input back through logic to registers, macros and ports
proc starts_of {inst} {
    set queue [list [[$inst findITerm A] getNet]]
    set seen {}
    set starts {}
    while {[llength $queue] && [llength $seen] < 400} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend starts [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock]} {
            lappend starts [list macro [$source getName]]
        } elseif {[$master isSequential]} {
            lappend starts [list register [$source getName] $source]
        } else {
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $starts
}

# take the first class that fits: the ends decide chain hops and macro pins, the starts decide inputs, and the
# clocks at both decide crossings
proc classify {inst} {
    set ends [ends_of $inst]
    set starts [starts_of $inst]
    foreach end $ends {
        lassign $end kind name load
        if {$kind eq "register" && [string match */SI $name]} {
            return "chain hops"
        }
    }
    foreach end $ends {
        if {[lindex $end 0] eq "macro"} {
            return "macro pins"
        }
    }
    foreach item [concat $starts $ends] {
        lassign $item kind name
        if {$kind eq "port" && [matches $name $::lane_ports]} {
            return "lanes"
        }
    }
    foreach start $starts {
        lassign $start kind name
        if {$kind eq "port" && [matches $name $::fabric_ports]} {
            return "fabric inputs"
        }
    }
    foreach start $starts {
        if {[lindex $start 0] eq "port"} {
            incr ::input_ports([regsub {\[[0-9]+\]$} [lindex $start 1] {}])
            return "other inputs"
        }
    }
    foreach end $ends {
        if {[lindex $end 0] eq "port"} {
            return "outputs"
        }
    }
    set end_domains {}
    foreach end $ends {
        if {[lindex $end 0] eq "register"} {
            lappend end_domains [domain [lindex $end 2]]
        }
    }
    set start_domains {}
    foreach start $starts {
        if {[lindex $start 0] eq "register"} {
            lappend start_domains [domain [lindex $start 2]]
        }
    }
    foreach to [lsort -unique $end_domains] {
        foreach from [lsort -unique $start_domains] {
            if {$from ne $to} {
                return "crossings"
            }
        }
    }
    if {"ring_clk" in $end_domains} {
        return "ring domain"
    }
    foreach start $starts {
        if {[lindex $start 0] eq "macro"} {
            return "macro outputs"
        }
    }
    if {[llength $end_domains]} {
        return "within a domain"
    }
    return "unclassified"
}

set classes {"chain hops" "fabric inputs" "macro pins" "crossings" "lanes" "other inputs" "outputs" "ring domain"
    "macro outputs" "within a domain" "unclassified"}
foreach class $classes {
    set count($class) 0
}
array set input_ports {}
set total 0
set cells 0
foreach inst [$block getInsts] {
    incr cells
    if {![is_delay $inst]} {
        continue
    }
    incr total
    incr count([classify $inst])
    if {$total % 2000 == 0} {
        puts "hold-classes: $total delay cells classified"
    }
}

set out [open $output w]
puts $out "# delay cells of $database by what they repair, written by scripts/hold_classes.tcl"
puts $out [format "%-16s %7s %7s" class cells share]
foreach class $classes {
    puts $out [format "%-16s %7d %6.1f%%" $class $count($class) [expr {$total ? 100.0 * $count($class) / $total : 0}]]
}
puts $out [format "%-16s %7d %6.1f%%" total $total [expr {100.0 * $total / $cells}]]
puts $out ""
puts $out [format "%-16s %7s" "other inputs" cells]
foreach port [lsort [array names input_ports]] {
    puts $out [format "%-16s %7d" $port $input_ports($port)]
}
close $out
puts "hold-classes: $total delay cells of $cells cells, table in $output"

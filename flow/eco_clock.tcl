# Clock slew ECO on the routed database
#
# The tree stage holds the slew at its target on wires estimated on one upper layer, while a leaf is routed on the
# clock layers with its stacks down to the pins. A long leaf with many sinks then reads over the clock pins' slew
# limit at the typical corner, where sign-off judges it. Split each such leaf: a copy of its driver, on the same
# input net, takes the sinks of the far half; the new cell is legalized among the locked others, and only the nets
# whose pins changed are routed again.

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1

# the kit's typical corner alone: the standard cells of each threshold voltage and the macros' one view
proc read_typical {} {
    set kit $::env(KIT_DIR)
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACRO_MASTERS) {
        read_lef $kit/lef/$macro.lef
    }
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
        }
    }
    foreach macro $::env(MACRO_MASTERS) {
        read_liberty $kit/lib/NLDM/$macro.lib
    }
}
read_typical
read_db $::env(STAGE_INPUT)
source $::env(KIT_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set out $::env(STAGE_DIR)/$::env(DESIGN)
set summary [open $out.eco_clock.txt w]
set block [ord::get_db_block]
set limit $::env(CLOCK_SLEW_LIMIT)
set target [expr {$limit - $::env(ECO_CLOCK_SLEW_MARGIN)}]

proc load_timing {} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# {net {worst slew, pins over the target}} of every clock net that drives a register's clock pin over the target at
# the typical corner; the worst slew at any register's clock pin. Sign-off judges the registers' clock pins; the
# tree's own buffers and the clock gates are held by the tree stage's target.
proc clock_slews {target} {
    set over {}
    set worst 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        incr count
        set worst [expr {max($worst, $slew)}]
        if {$slew > $target} {
            set net [get_full_name [get_nets -of_objects $pin]]
            if {[dict exists $over $net]} {
                lassign [dict get $over $net] net_worst pins
                dict set over $net [list [expr {max($net_worst, $slew)}] [incr pins]]
            } else {
                dict set over $net [list $slew 1]
            }
        }
    }
    if {!$count} {
        error "eco_clock: no register clock pin with a slew"
    }
    return [list $over $worst $count]
}

load_timing
lassign [clock_slews $target] over worst count
puts $summary "worst slew at $count register clock pins at TT before the ECO: [format %.1f $worst] ps against the limit of $limit\
    ps less a margin of $::env(ECO_CLOCK_SLEW_MARGIN) ps; nets with a pin over [format %.1f $target] ps: [dict size $over]"

# split each net over the target: sort its sinks along the longer side of their box, keep the near half on the
# driver and give the far half to a copy of the driver placed at their centre
proc centre {iterms} {
    set xs 0
    set ys 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[[$iterm getInst] getBBox] getBox] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
proc position {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[[$iterm getInst] getBBox] getBox] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
    }
    return [list $x $y]
}

if {[dict size $over]} {
    remove_fillers
    global_route -start_incremental
    set split 0
    set new_insts {}
    set touched {}
    dict for {name figures} $over {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_clock: no net $name in the database"
        }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] || [llength $sinks] < 2} {
            puts $summary "net $name ([lindex $figures 0] ps) has no single cell driver or too few sinks to split"
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            puts $summary "net $name: its driver [$inst getName] ([$master getName]) is no buffer"
            continue
        }
        set input_net [[lindex $inputs 0] getNet]

        # the far half along the longer side of the sinks' box, counted from the driver
        set points [lmap iterm $sinks { position $iterm }]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set origin [lindex [position $driver] $axis]
        set ranked [lsort -real -index 0 [lmap iterm $sinks point $points {
            list [expr {abs([lindex $point $axis] - $origin)}] $iterm
        }]]
        set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] { lindex $entry 1 }]

        set copy [odb::dbInst_create $block $master eco_clock_split_$split]
        set copy_net [odb::dbNet_create $block ${name}_split]
        $copy_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $copy_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $input_net
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        # a leaf inside a fence keeps its copy in the fence, beside its registers
        set groups [lsort -unique [lmap iterm $far { [$iterm getInst] getGroup }]]
        if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
            [lindex $groups 0] addInst $copy
        }
        lassign [centre $far] x y
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        lappend new_insts $copy
        lappend touched $input_net $net
        puts $summary "net $name ([format %.1f [lindex $figures 0]] ps at [lindex $figures 1] pins over): [llength $far] of\
            [llength $sinks] sinks moved to eco_clock_split_$split ([$master getName]) on net ${name}_split[expr {
            [$copy getGroup] ne "NULL" ? " in the fence [[$copy getGroup] getName]" : ""}]"
        incr split
    }

    # legalize the new cells among the others, which stay where they are
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # route the nets whose pins changed, their wires first taken off
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out.eco_clock_drc.rpt -droute_end_iter 64 -verbose 1

    # a net that the router left with a marker against another net or the grid, where the new cell came in among
    # routed wires, is routed again from its pins; the markers of pins against the die's notch stay as the route
    # stage left them
    for {set round 1} {$round <= 2} {incr round} {
        set marked {}
        set report [open $out.eco_clock_drc.rpt]
        foreach line [split [read $report] "\n"] {
            if {![regexp {^\s*srcs:(.*)$} $line -> sources] || [string match *obstruction* $sources]} {
                continue
            }
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                        lappend marked $net
                    }
                }
            }
        }
        close $report
        set marked [lsort -unique $marked]
        if {![llength $marked]} {
            break
        }
        puts $summary "routing round $round: nets with a marker routed again from their pins: [lmap net $marked {
            $net getName }]"
        global_route -start_incremental
        foreach net $marked {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $out.eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
    }
    filler_placement $::env(ROUTE_FILL_CELLS)
    global_connect
    check_placement -verbose
    puts $summary "leaves split: $split; nets routed again: [llength [lsort -unique $touched]] and the $split new ones"
    load_timing
}

# stop if any clock pin is still over the limit
lassign [clock_slews $target] over worst count
puts $summary "worst slew at $count register clock pins at TT after the ECO: [format %.1f $worst] ps; nets with a pin over\
    [format %.1f $target] ps: [dict size $over] [dict keys $over]"
close $summary
if {[dict size $over]} {
    error "eco_clock: register clock pins at TT still over [format %.1f $target] ps on [dict keys $over]"
}
write_checkpoint_files

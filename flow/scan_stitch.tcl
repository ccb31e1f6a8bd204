# Scan chain stitching

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set chains  $::env(SCAN_CHAINS)
set lockup  [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer  [$db findMaster $::env(SCAN_BUFFER_CELL)]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# number a point along a Hilbert curve over the die, in steps of about a micron, so that neighbours in the order
# lie close in both directions and a run of the order stays within a small region
set die_box [$block getDieArea]
set curve_step $dbu
set curve_size 1
while {$curve_size * $curve_step < max([$die_box dx], [$die_box dy])} {
    set curve_size [expr {$curve_size * 2}]
}
proc curve_index {point} {
    lassign $point x y
    set x [expr {$x / $::curve_step}]
    set y [expr {$y / $::curve_step}]
    set n $::curve_size
    set index 0
    for {set side [expr {$n / 2}]} {$side > 0} {set side [expr {$side / 2}]} {
        set rx [expr {($x & $side) > 0}]
        set ry [expr {($y & $side) > 0}]
        incr index [expr {$side * $side * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# order items, each a name and a point, along the curve
proc curve_order {items} {
    set keyed {}
    foreach item $items {
        lappend keyed [list [curve_index [lindex $item 1]] [lindex $item 0]]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# count the inverters between a clock pin and the first cell that is no buffer or inverter, such as the clock mux
proc clock_inversions {net} {
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|CKBUF|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $inversions
}

# name each register's domain by the clocks at its clock pin and the edge that it samples on, which an inverter
# ahead of the pin turns round (the fill-done toggles sample on the inverted rx clock)
proc domain_of {inst} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
            set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
            if {$pin eq ""} {
                return ""
            }
            set names {}
            foreach clock [get_property $pin clocks] {
                lappend names [get_property $clock name]
            }
            set falling [expr {[string match SDFL* [$master getName]] || [string match DFFL* [$master getName]]}]
            set inversions [clock_inversions [[$inst findITerm CLK] getNet]]
            set edge [expr {($falling + $inversions) % 2 ? "fall" : "rise"}]
            return [expr {[llength $names] ? "[join [lsort $names] +]:$edge" : ""}]
        }
    }
    return ""
}
proc clock_of {domain} {
    return [lindex [split $domain :] 0]
}
proc falling {inst} {
    return [string match *:fall $::domain($inst)]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set domain($inst) [domain_of $inst]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend scan_flops $inst
        }
    }
}

# find the driving register of a net, through buffers and inverters
proc driving_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# keep synchronizer first stages out of the chains: a first stage samples a register of another domain, and its
# output must feed the second stage alone, which stitching would break; such a flop goes back to its plain twin
set plain_rules {}
foreach rule [split $::env(SCAN_TWINS) " "] {
    lassign [split $rule :] plain scan
    lappend plain_rules $scan $plain
}
set chained {}
set first_stages 0
set unclocked 0
foreach inst $scan_flops {
    set source [driving_register [[$inst findITerm D] getNet]]
    set crossing [expr {$source ne "" && [info exists domain($source)] && $domain($source) ne "" &&
        [clock_of $domain($source)] ne [clock_of $domain($inst)]}]
    if {$crossing || $domain($inst) eq ""} {
        if {$crossing} {
            incr first_stages
        } else {
            incr unclocked
        }
        set name [$inst getName]
        set plain_inst [odb::dbInst_create $block [$db findMaster [string map $plain_rules [[$inst getMaster] getName]]] "${name}_plain"]
        foreach term {CLK D QN} {
            set net [[$inst findITerm $term] getNet]
            if {$net ne "NULL"} {
                [$plain_inst findITerm $term] connect $net
            }
        }
        lassign [centre $inst] x y
        $plain_inst setLocation [expr {$x - [[$plain_inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
        $plain_inst setPlacementStatus PLACED
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $plain_inst
        }
        odb::dbInst_destroy $inst
        $plain_inst rename $name
        continue
    }
    lappend chained $inst
}
puts "scan: [llength $chained] flops to stitch, $first_stages synchronizer first stages and $unclocked unclocked flops left out"
if {[llength $chained] < $chains} {
    error "scan: too few flops to stitch"
}

# order each clock's rising-edge flops by location and its falling-edge flops after them, so that rising flops feed
# the falling ones within the clock and the chain leaves them through a lockup latch; the clocks follow one another
foreach inst $chained {
    lappend members($domain($inst)) $inst
}
proc domain_order {a b} {
    set by_clock [string compare [clock_of $a] [clock_of $b]]
    return [expr {$by_clock != 0 ? $by_clock : [string compare [string match *:fall $a] [string match *:fall $b]]}]
}
set domains [lsort -command domain_order [array names members]]

# keep the flops behind one clock gate together, since the tree gives each gate a branch of its own, and place each
# group on the curve at its centre; the free flops go on the curve one by one, where the tree's leaves gather them
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$net getName]
        }
    }
    return ""
}
set sequence {}
set gated 0
foreach name $domains {
    set items {}
    array unset group
    foreach inst $members($name) {
        set gate [gate_of $inst]
        if {$gate eq ""} {
            lappend items [list [list $inst] [centre $inst]]
        } else {
            lappend group($gate) $inst
        }
    }
    foreach gate [array names group] {
        set sum_x 0
        set sum_y 0
        set points {}
        foreach inst $group($gate) {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
            lappend points [list $inst [list $x $y]]
        }
        set count [llength $group($gate)]
        lappend items [list [curve_order $points] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
        incr gated $count
    }
    foreach run [curve_order $items] {
        lappend sequence {*}$run
    }
}

# cut the sequence into equal chains, but never in front of a falling-edge flop: the scan input changes on the
# falling edge, and a chain that begins on that edge would race it
set total [llength $sequence]
set cuts {0}
for {set chain 1} {$chain < $chains} {incr chain} {
    set cut [expr {max($chain * $total / $chains, [lindex $cuts end])}]
    while {$cut < $total && [falling [lindex $sequence $cut]]} {
        incr cut
    }
    lappend cuts $cut
}
lappend cuts $total

proc output_net {inst term} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_${term}_scan"]
        $iterm connect $net
    }
    return $net
}
proc place_between {inst a b} {
    lassign $a xa ya
    lassign $b xb yb
    $inst setLocation [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]
    $inst setPlacementStatus PLACED
}

# find the net of a scan port behind its port buffer
proc port_net {name} {
    if {[$::block findBTerm $name] eq "NULL"} {
        error "scan: no port $name"
    }
    return [inner_net $name]
}

proc lockup_after {previous source chain} {
    set latch [odb::dbInst_create $::block $::lockup "scan_lockup_${chain}_$::lockups"]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
    incr ::lockups
    return $latch
}

set scan_enable [port_net $::env(SCAN_ENABLE_PORT)]
set lockups 0
set report [open $::env(STAGE_DIR)/$::env(DESIGN).scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [lindex $cuts $chain]
    set last  [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]
    if {$last < $first} {
        error "scan: chain $chain is empty"
    }

    # begin the chain at the flop of its first domain that lies nearest its scan input's pin, because the scan
    # input's budget leaves little for a wire across the die, while a hop within the domain has a whole period
    set pin_box [[lindex [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getBPins] 0] getBBox]
    set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set nearest $first
    for {set index $first} {$index <= $last && $domain([lindex $sequence $index]) eq $domain([lindex $sequence $first])} \
        {incr index} {
        lassign [centre [lindex $sequence $index]] x y
        lassign [centre [lindex $sequence $nearest]] best_x best_y
        if {abs($x - [lindex $pin_point 0]) + abs($y - [lindex $pin_point 1]) <
            abs($best_x - [lindex $pin_point 0]) + abs($best_y - [lindex $pin_point 1])} {
            set nearest $index
        }
    }
    set sequence [linsert [lreplace $sequence $nearest $nearest] $first [lindex $sequence $nearest]]

    set previous ""
    set source [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
    set segments {}
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $sequence $index]

        # hold the data in a lockup latch on the launching flop's clock pin net where the clock changes; behind a
        # falling-edge flop the latch opens on the next rising edge, which gives back the half cycle that the
        # falling flops took from the chain
        if {$previous ne "" && [clock_of $domain($previous)] ne [clock_of $domain($inst)]} {
            set latch [lockup_after $previous $source $chain]
            set source [output_net $latch Q]
            place_between $latch [centre $previous] [centre $inst]
        }
        if {$previous eq "" || $domain($previous) ne $domain($inst)} {
            lappend segments [list $domain($inst) 0]
        }
        lset segments end 1 [expr {[lindex $segments end 1] + 1}]

        [$inst findITerm SI] connect $source
        [$inst findITerm SE] connect $scan_enable
        set source [output_net $inst QN]
        set previous $inst
    }

    # leave a chain that ends on falling-edge flops through a lockup latch too, so that the output changes after
    # the rising edge like that of every other chain
    if {[falling $previous]} {
        set latch [lockup_after $previous $source $chain]
        set source [output_net $latch Q]
        place_between $latch [centre $previous] [centre $previous]
    }

    # drive the scan output through a buffer from the last flop, in place of the RTL's tie-off
    set out_net [port_net "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set out_buffer $driver
                [$driver findITerm A] disconnect
            } else {
                $iterm disconnect
            }
        }
    }
    if {$out_buffer eq ""} {
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$out_buffer findITerm Y] connect $out_net
    }
    [$out_buffer findITerm A] connect $source
    place_between $out_buffer [centre $previous] [centre $previous]
    puts $report "chain $chain: [expr {$last - $first + 1}] flops, segments [join $segments {, }]"
}

# remove tie cells left without a load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {$loads + [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

puts $report "lockup latches: $lockups"
close $report
puts "scan: stitched $total flops into $chains chains over [llength $domains] domains with $lockups lockup latches, $gated flops kept with their clock gates"

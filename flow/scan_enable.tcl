# Scan enable tree

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set scan_enable [inner_net $::env(SCAN_ENABLE_PORT)]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split items, each a terminal, a point and a load, into groups of at most count items whose box spans at most span
# in width and height together, halving the longer side at the median
proc clusters {items count span} {
    set xs [lmap item $items {lindex $item 1 0}]
    set ys [lmap item $items {lindex $item 1 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $count && $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [list 1 [expr {$width >= $height ? 0 : 1}]] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [clusters [lrange $sorted $half end] $count $span]]
}

# give the input capacitance of a cell's pin in fF, once per master and pin
proc pin_load {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_loads($key)]} {
        set ::pin_loads($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_loads($key)
}

# make a buffer of the tree at a point, sized for a load in fF, with a new net on its output
proc tree_buffer {name point load} {
    set master [lindex $::sizes end 0]
    foreach size $::sizes {
        if {[lindex $size 1] >= $load} {
            set master [lindex $size 0]
            break
        }
    }
    set inst [odb::dbInst_create $::block $master "${name}_buffer"]
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm Y] connect $net
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend ::tree $inst $net
    return [list $inst $net]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# put repeaters every reach on the way from a driver's point to a far load, the last one driving the load; give the
# terminal that the driver is to drive
proc repeat_toward {iterm point from name} {
    lassign $point x y
    lassign $from fx fy
    set steps [expr {([distance $point $from] - 1) / $::reach}]
    for {set step $steps} {$step > 0} {incr step -1} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set at [list [expr {round($fx + ($x - $fx) * $fraction)}] [expr {round($fy + ($y - $fy) * $fraction)}]]
        set load [expr {0.17 * $::reach / $::dbu + [pin_load $iterm]}]
        lassign [tree_buffer "${name}_repeat_$::repeaters" $at $load] repeater net
        $iterm disconnect
        $iterm connect $net
        set iterm [$repeater findITerm A]
        incr ::repeaters
    }
    return $iterm
}

# build the scan enable's tree from the placement: cluster the loads by location, drive each cluster from a buffer at
# its centre that is sized for the pins and the wire, and cluster those buffers again over a twice wider span until
# one buffer is left, which the port buffer drives. A load further from its buffer than the reach gets repeaters on
# the way, since a long wire alone would slow the edge. Wires are priced at the kit's estimate of 0.17 fF/um
set fanout $::env(SCAN_ENABLE_FANOUT)
set span [expr {round($::env(SCAN_ENABLE_SPAN) * $dbu)}]
set reach [expr {round($::env(SCAN_ENABLE_REACH) * $dbu)}]
set sizes {}
foreach name $::env(SCAN_ENABLE_BUFFERS) {
    regexp {^BUFx([0-9]+)} $name -> strength
    lappend sizes [list [$db findMaster $name] [expr {$strength * $::env(SCAN_ENABLE_LOAD)}]]
}

# take off the buffers that the timing-driven placement put on the enable's net, so that the tree gets every load
set queue [list [list $scan_enable 0]]
set sinks {}
set removed {}
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
            lappend removed $inst
        } elseif {$inverted} {
            error "scan: [$inst getName] takes the scan enable inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach inst $removed {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# take a clock gate's load at the centre of the registers that it clocks, where the tree stage will move the gate
proc load_point {iterm} {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        return [centre $inst]
    }
    set points {}
    foreach load [[$gated getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend points [centre [$load getInst]]
        }
    }
    if {[llength $points] == 0} {
        return [centre $inst]
    }
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
set loads {}
foreach iterm $sinks {
    lappend loads [list $iterm [load_point $iterm] [pin_load $iterm]]
}
set se_loads [llength $loads]
set level 0
set tree {}
set repeaters 0
set largest 0.0
while {[llength $loads] > 1 || $level == 0} {
    set groups [clusters $loads $fanout $span]
    if {[llength $groups] == [llength $loads] && [llength $loads] > 1} {
        set span [expr {$span * 2}]
        continue
    }
    set next {}
    set index 0
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1 0}]
        set ys [lmap item $group {lindex $item 1 1}]
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name "scan_enable_${level}_$index"

        set star 0.0
        set pin_sum 0.0
        set ends {}
        foreach item $group {
            lassign $item iterm point
            set iterm [repeat_toward $iterm $point [list $cx $cy] $name]
            lappend ends $iterm
            set star [expr {$star + min([distance $point [list $cx $cy]], $reach) / double($dbu)}]
            set pin_sum [expr {$pin_sum + [pin_load $iterm]}]
        }
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set wire [expr {min($star, $width + $height + sqrt([llength $group] * $width * $height))}]
        set load [expr {0.17 * $wire + $pin_sum}]
        set largest [expr {max($largest, $load)}]
        lassign [tree_buffer $name [list $cx $cy] $load] driver net
        foreach iterm $ends {
            $iterm disconnect
            $iterm connect $net
        }
        set input [$driver findITerm A]
        lappend next [list $input [centre $driver] [pin_load $input]]
        incr index
    }
    set loads $next
    set span [expr {$span * 2}]
    incr level
}

# drive the last buffer from the port buffer, with repeaters on the way
lassign [lindex $loads 0] root point
set port_buffer_point [centre $port_buffer($::env(SCAN_ENABLE_PORT))]
[repeat_toward $root $point $port_buffer_point scan_enable_root] connect $scan_enable

# keep the repairs off the tree: under the constraints the enable is a constant, so they see none of its slew and
# would rebuild it as they please
foreach object $tree {
    $object setDoNotTouch 1
}
puts [format "scan: scan enable tree of %d levels and %d buffers, %d of them repeaters, over %d loads, in place of %d buffers; largest load %.1f fF" \
    $level [expr {[llength $tree] / 2}] $repeaters $se_loads [llength $removed] $largest]

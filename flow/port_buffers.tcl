# Port buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_cell $::env(PLACE_PORT_BUFFER)

# give a port's net on the logic side of its buffer
proc inner_net {port} {
    set net [[$::block findBTerm $port] getNet]
    if {![info exists ::port_buffer($port)]} {
        return $net
    }
    set buffer $::port_buffer($port)
    set term [expr {[[$::block findBTerm $port] getIoType] eq "INPUT" ? "Y" : "A"}]
    return [[$buffer findITerm $term] getNet]
}

# buffer the data ports; buffer_ports leaves out the clock inputs and the constant ports
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_cell
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]]} {
            set port_buffer([$bterm getName]) $inst
        }
    }
}
# take the buffers off the tx lanes and the forwarded clocks again: each of these ports is driven by an inverter
# of its own, which the lane placement puts beside the pin and which already isolates the port, and a buffer
# behind it would add 30 ps to data that the forwarded clock does not see. Keep the repairs off those port nets,
# so that no repair puts a buffer between inverter and pin either
set lane_ports 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^tx[01]_(data\[|fwd_clk$)} $port]} {
        continue
    }
    set outer [$bterm getNet]
    if {[info exists port_buffer($port)]} {
        set buffer $port_buffer($port)
        set inner [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        foreach iterm [$inner getITerms] {
            $iterm disconnect
            $iterm connect $outer
        }
        odb::dbNet_destroy $inner
        unset port_buffer($port)
    }
    $outer setDoNotTouch 1
    incr lane_ports
}

set buffered [array size port_buffer]

# buffer the constant ports and the scan ports as well, which buffer_ports leaves out; the clock inputs keep the
# tree's root buffer and the forwarded clocks their inverter
set by_hand 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [info exists port_buffer($port)] ||
        $port in $::env(CTS_ROOT_PORTS) || [regexp {^tx[01]_(data\[|fwd_clk$)} $port]} {
        continue
    }
    set port_buffer($port) [insert_buffer -buffer_cell $port_cell -net [[$bterm getNet] getName] \
        -buffer_name port_buffer -net_name port_net]
    incr by_hand
}

# find each buffer's place beside its pin: the nearest point of the nearest row
set rows [$block getRows]
set port_places {}
foreach port [array names port_buffer] {
    set buffer $port_buffer($port)
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set best ""
    foreach row $rows {
        set row_box [$row getBBox]
        set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
        set y [$row_box yMin]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + [$row_box dy] / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    lappend port_places $buffer [lindex $best 1] [lindex $best 2]
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
}

# keep the repairs from resizing, moving or bypassing the buffers, and hold cells off the nets at the pins
foreach port [array names port_buffer] {
    $port_buffer($port) setDoNotTouch 1
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}
puts "place: $buffered ports buffered by buffer_ports and $by_hand by hand; $lane_ports tx lane and forwarded-clock ports left to their inverters and [llength $::env(CTS_ROOT_PORTS)] clock inputs to the tree stage"

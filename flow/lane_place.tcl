# Lane and synchronizer placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set half_w [expr {([$die xMin] + [$die xMax]) / 2}]
set half_h [expr {([$die yMin] + [$die yMax]) / 2}]
set inset  [expr {round(($::env(FP_CORE_MARGIN) + $::env(PLACE_LANE_INSET)) * $dbu)}]

# find the inverter that drives a port
proc port_inverter {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "place: [$bterm getName] is not driven by an inverter"
}

# put each tx lane's launch register beside its pin, as the rx capture registers are, and its output inverter at
# the core edge between them, so that every bit of a lane has the same short wire to its pin and the lane's
# registers can share a branch of the tx tree. Give every data inverter the forwarded-clock inverter's cell, so
# that data and forwarded clock leave through the same kind of driver
set margin [expr {round($::env(FP_CORE_MARGIN) * $dbu)}]
set launch_registers {}
set data_drivers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^tx([01])_(data\[|fwd_clk)} [$bterm getName] -> module kind]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver [port_inverter $bterm]
    if {$kind eq "fwd_clk"} {
        set forward_master($module) [$driver getMaster]
    }
    set width [[$driver getMaster] getWidth]
    if {$module == 0} {
        $driver setLocation [expr {$half_w - $margin - $width}] $pin_y
    } else {
        $driver setLocation [expr {$pin_x - $width / 2}] [expr {$half_h + $margin}]
    }
    if {$kind eq "fwd_clk"} {
        continue
    }
    set starts [get_fanin -to [get_ports [$bterm getName]] -startpoints_only -flat]
    if {[llength $starts] != 1 || ![get_property $starts is_register_clock]} {
        error "place: [$bterm getName] is not driven by exactly one lane register"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $starts]]
    set width [[$inst getMaster] getWidth]
    if {$module == 0} {
        $inst setLocation [expr {$half_w - $inset - $width}] $pin_y
    } else {
        $inst setLocation [expr {$pin_x - $width / 2}] [expr {$half_h + $inset}]
    }
    lappend launch_registers $inst
    lappend data_drivers $module $driver
}
foreach {module driver} $data_drivers {
    $driver swapMaster $forward_master($module)
}

# keep the repairs off each lane's register output, inverter and port net, since hold repair at the router put
# delay cells on some bits of a lane, though every lane meets hold by over 90 ps, and so spread a lane by up to
# 94 ps. The scan chain and any other load of the register output move behind a buffer of their own, where hold
# repair stays free
set split 0
foreach {module driver} $data_drivers {
    set output [[$driver findITerm A] getNet]
    set others {}
    set register ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set register [$iterm getInst]
        } elseif {[$iterm getInst] ne $driver} {
            lappend others $iterm
        }
    }
    if {[llength $others]} {
        set name lane_output_buffer_$split
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PLACE_LANE_BUFFER)] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $output
        [$buffer findITerm Y] connect $net
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $net
        }
        set box [$register getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr split
    }
    $driver setDoNotTouch 1
    $output setDoNotTouch 1
    [[$driver findITerm Y] getNet] setDoNotTouch 1
}

# put each fill-done toggle's first synchronizer stage beside the toggle, with the inverter between them that the
# toggle's single output needs, since the route from toggle to synchronizer counts against the fill latency. Where
# that inverter also drives the unpacker's logic outside the fence, the synchronizer gets a copy of its own. The
# inverter joins the toggle's fence, which would otherwise push it out, and is kept from the repairs, which would
# merge it with its twin again
set synchronizers 0
set copies 0
foreach module {0 1} {
    for {set bit 0} {$bit < 64} {incr bit} {
        set toggle [get_cells -quiet [format $::env(TOGGLE_REGISTER) $module $bit]]
        set first [get_cells -quiet [format $::env(TOGGLE_SYNC) $module $bit]]
        if {[llength $toggle] != 1 || [llength $first] != 1} {
            error "place: no single toggle and first synchronizer stage for bit $bit of module $module"
        }
        set toggle [sta::sta_to_db_inst $toggle]
        set first [sta::sta_to_db_inst $first]
        set data [$first findITerm D]
        set inverter ""
        foreach iterm [[$data getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inverter [$iterm getInst]
            }
        }
        if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
            error "place: [$first getName] is not driven through an inverter"
        }
        if {[llength [[$data getNet] getITerms]] > 2} {
            set name sync_inverter_${module}_$bit
            set copy [odb::dbInst_create $block [$inverter getMaster] $name]
            [$copy findITerm A] connect [[$inverter findITerm A] getNet]
            set net [odb::dbNet_create $block ${name}_net]
            [$copy findITerm Y] connect $net
            $data disconnect
            $data connect $net
            set inverter $copy
            incr copies
        }
        $inverter setDoNotTouch 1
        [[$inverter findITerm Y] getNet] setDoNotTouch 1
        set fence [$toggle getGroup]
        if {$fence ne "NULL" && [$inverter getGroup] eq "NULL"} {
            $fence addInst $inverter
        }
        set box [$toggle getBBox]
        $inverter setLocation [$box xMax] [$box yMin]
        $inverter setPlacementStatus PLACED
        $first setLocation [expr {[$box xMax] + [[$inverter getMaster] getWidth]}] [$box yMin]
        incr synchronizers
    }
}

detailed_placement
foreach inst $launch_registers {
    $inst setPlacementStatus FIRM
}
puts "place: [llength $launch_registers] tx launch registers held beside their pins, $split with a buffer for their other loads"
puts "place: $synchronizers first synchronizer stages beside their toggles, $copies with an inverter of their own"

# Floorplan

source $::env(FLOW_DIR)/load.tcl
read_kit slow
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(FP_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(FP_SITE)]
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# sum the netlist's area, each flop at the area of its scan twin
set cell_area  0.0
set macro_area 0.0
set scan_rules [split $::env(SCAN_TWINS) " :"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [string map $scan_rules [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# size the square bounding box so that cells, taps and macros fill the L to the target, for the record; the
# outline itself stays as it was frozen with the RTL, since the pins and the bump order hang on it
set tap_master   [$db findMaster $::env(FP_TAP_CELL)]
set tap_area     [master_area $tap_master]
set target       $::env(FP_UTILIZATION)
set margin       $::env(FP_CORE_MARGIN)
set tap_distance $::env(FP_TAP_DISTANCE)
set grid         [expr {2 * $row_height}]
set side 0.0
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set needed [expr {($cell_area + $macro_area + $taps * $tap_area) / $target}]
    set exact  [expr {(4 * $margin + sqrt(4 * $margin * $margin + 3 * $needed)) / 1.5}]
    set side   [expr {ceil($exact / $grid - 1e-9) * $grid}]
    set rows   [expr {int(($side - 2 * $margin) / $row_height)}]
    set taps   [expr {int($rows * (2 + ($side - 2 * $margin) * 0.75 / (2 * $tap_distance)))}]
}
set sized  $side
set side   $::env(FP_OUTLINE_SIDE)
set rows   [expr {int(($side - 2 * $margin) / $row_height)}]
set taps   [expr {int($rows * (2 + ($side - 2 * $margin) * 0.75 / (2 * $tap_distance)))}]
set width  $side
set height $side
set half_w [expr {$width / 2}]
set half_h [expr {$height / 2}]
set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $half_w * $half_h}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, box %.3f x %.3f um (%.0f%% would size it at %.3f um), L core %.1f um2" \
    $cell_area $macro_area $width $height [expr {100 * $target}] $sized $l_area]
puts [format "floorplan: cells, about %d taps and macros fill %.1f%% of the L core" \
    $taps [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / $l_area}]]

# cut the south-east quarter out of the die and the core for the PHY
set die  [list 0 0 $half_w 0 $half_w $half_h $width $half_h $width $height 0 $height]
set core [list $margin $margin [expr {$half_w - $margin}] $margin \
    [expr {$half_w - $margin}] [expr {$half_h + $margin}] [expr {$width - $margin}] [expr {$half_h + $margin}] \
    [expr {$width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
initialize_floorplan -site $::env(FP_SITE) -die_area $die -core_area $core
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# keep signals on M2 to M7, since M1 carries the rails and the cells' pins and M8 and M9 the supply
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# block the notch for cells, and for wires from half a micron off its edges, in case a step works on the bounding box
set notch [list [expr {round($half_w * $dbu)}] 0 [expr {round($width * $dbu)}] [expr {round($half_h * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
set setback [expr {round(0.5 * $dbu)}]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer [expr {[lindex $notch 0] + $setback}] 0 \
            [lindex $notch 2] [expr {[lindex $notch 3] - $setback}]
    }
}

# group the macros by module and function
set groups {WCB0 WCB1 MASK0 MASK1 RB0 RB1 META0 META1}
foreach group $groups {
    set members($group) {}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set found {}
    foreach group $groups {
        if {[regexp -- $::env(FP_MACROS_$group) $name]} {
            lappend found $group
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: macro $name matches groups {$found}"
    }
    lappend members($found) $inst
}

# order the data macros by their index, so that macro k holds line bits 64k+63:64k
proc by_index {a b} {
    regexp {\.data\\?\[(\d+)} [$a getName] -> ia
    regexp {\.data\\?\[(\d+)} [$b getName] -> ib
    return [expr {$ia - $ib}]
}
foreach {group count} {WCB0 8 WCB1 8 RB0 8 RB1 8 MASK0 1 MASK1 1 META0 1 META1 1} {
    if {[llength $members($group)] != $count} {
        error "floorplan: group $group has [llength $members($group)] macros, expected $count"
    }
    set members($group) [lsort -command by_index $members($group)]
}

set halo    $::env(FP_MACRO_HALO)
set lanes   $::env(FP_LANE_BAND)
set channel $::env(FP_CELL_CHANNEL)
set rf_master [[lindex $members(RB0) 0] getMaster]
set rf_w [um [$rf_master getWidth]]
set rf_pitch [expr {ceil(($rf_w + 0.1) / $site_width) * $site_width}]
set rf_h [um [$rf_master getHeight]]
set rf_rise [expr {ceil(($rf_h + 0.05) / $row_height) * $row_height}]
set meta_master [[lindex $members(META0) 0] getMaster]
set meta_w [um [$meta_master getWidth]]
set meta_h [um [$meta_master getHeight]]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# place a macro with its lower-left corner at x y, snapped to the site and row grid
proc put {inst x y orient} {
    set x [snap $x $::site_width]
    set y [expr {$::margin + [snap [expr {$y - $::margin}] $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# module 0: one row a lane group, lanes 4k to 4k+3 reach data macros k and k+4 of both buffers;
# from the notch edge westward: lane band, write-combine pair, cell channel, return-buffer pair;
# the rows centre on the lanes, or rest on the core's bottom edge where the arm is shorter than four macros
set wcb_east  [expr {$half_w - $margin - $lanes}]
set rb_east   [expr {$wcb_east - 2 * $rf_pitch - $channel}]
set rows_h    [expr {4 * $rf_rise}]
set top0      [expr {max($half_h / 2 + $rows_h / 2, $margin + $halo + $rows_h)}]
for {set k 0} {$k < 4} {incr k} {
    set y [expr {$top0 - ($k + 1) * $rf_rise}]
    put [lindex $members(WCB0) [expr {$k + 4}]] [expr {$wcb_east - 2 * $rf_pitch}] $y R0
    put [lindex $members(WCB0) $k] [expr {$wcb_east - $rf_pitch}] $y MY
    put [lindex $members(RB0) [expr {$k + 4}]] [expr {$rb_east - 2 * $rf_pitch}] $y R0
    put [lindex $members(RB0) $k] [expr {$rb_east - $rf_pitch}] $y MY
}

# module 0's mask and metadata macros against the west core edge near the corner, pins toward the buffers
put [lindex $members(MASK0) 0] $margin [expr {$top0 - $rf_rise}] MY
put [lindex $members(META0) 0] $margin [expr {$top0 - $rf_rise - $channel - $meta_h}] MY

# module 1: three back-to-back pairs of columns, three high, eastward from the notch corner above the lane band;
# the return buffer takes the lower two rows of the first two pairs, so that its macros k and k+4 stand in column k
set base1 [expr {$half_h + $margin + $lanes}]
proc slot1 {inst column row} {
    set x [expr {$::half_w + ($column / 2) * (2 * $::rf_pitch + $::channel) + ($column % 2) * $::rf_pitch}]
    set y [expr {$::base1 + $row * $::rf_rise}]
    put $inst $x $y [expr {$column % 2 ? "MY" : "R0"}]
}
for {set k 0} {$k < 4} {incr k} {
    slot1 [lindex $members(RB1) $k] $k 0
    slot1 [lindex $members(RB1) [expr {$k + 4}]] $k 1
    slot1 [lindex $members(WCB1) $k] $k 2
}
slot1 [lindex $members(WCB1) 4] 4 0
slot1 [lindex $members(WCB1) 5] 5 0
slot1 [lindex $members(WCB1) 6] 4 1
slot1 [lindex $members(WCB1) 7] 5 1
slot1 [lindex $members(MASK1) 0] 4 2

# module 1's metadata macro at the arm's inner end, across a cell channel from the return buffer, pins west
# toward the return register, since its critical-half bit selects the first beat there
put [lindex $members(META1) 0] [expr {$half_w - $channel - $halo - $meta_w}] [expr {$base1 + $rf_rise}] R0

# check that every macro lies inside the core's L and off the others
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set inside [expr {$x0 >= $margin && $y0 >= $margin && $x1 <= $width - $margin && $y1 <= $height - $margin}]
    if {$x1 > $half_w - $margin && $y0 < $half_h + $margin} {
        set inside 0
    }
    if {!$inside} {
        error "floorplan: macro [$inst getName] at $x0 $y0 $x1 $y1 leaves the core"
    }
}

# close the slots between neighbouring macros on the layers that their obstructions fill: a slot is under 0.2 um
# wide, and a wire that the router threads through it breaks corner and end-of-line spacing to both macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set tech  [ord::get_db_tech]
set reach [expr {round($::env(FP_SLOT_WIDTH) * $dbu)}]
set slots 0
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        set x0 ""
        if {[$b xMin] > [$a xMax] && [$b xMin] - [$a xMax] <= $reach && [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax]} {
            lassign [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]] x0 y0 x1 y1
        } elseif {[$b yMin] > [$a yMax] && [$b yMin] - [$a yMax] <= $reach && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax]} {
            lassign [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]] x0 y0 x1 y1
        }
        if {$x0 eq ""} {
            continue
        }
        foreach layer $::env(FP_SLOT_LAYERS) {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
        incr slots
    }
}
puts "floorplan: $slots slots between neighbouring macros closed on $::env(FP_SLOT_LAYERS)"

# place the pins by query
source $::env(FLOW_DIR)/pins.tcl

# put taps in every row, and cut rows around the macros
tapcell -tapcell_master $::env(FP_TAP_CELL) -endcap_master $::env(FP_TAP_CELL) \
    -distance $tap_distance -halo_width_x $halo -halo_width_y $halo

# swap every flop for its scan twin
source $::env(FLOW_DIR)/scan_replace.tcl

# fence each module's fill-done toggles with their synchronizers and the pick registers beside its return buffer,
# so that the rx tree's reach and the toggles' route to the synchronizers stay short; the fence holds registers
# alone at half density, and the pick logic settles round it
proc fence {region pattern x0 x1 y0 {strip 0.0}} {
    set members {}
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master isSequential] && [regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend members $inst
            set area [expr {$area + [master_area $master]}]
        }
    }
    if {[llength $members] == 0} {
        error "floorplan: fence $region has no registers"
    }
    set rise [expr {ceil($area / $::env(FP_FENCE_DENSITY) / ($x1 - $x0) / $::row_height) * $::row_height}]
    set y1 [expr {$y0 + $rise}]

    # keep cells out of a strip along the west edge, up to the first fixed cell in it
    if {$strip > 0} {
        set top [expr {round($y1 * $::dbu)}]
        foreach inst [$::block getInsts] {
            set box [$inst getBBox]
            if {[$inst isFixed] && [$box xMax] > round($x0 * $::dbu) && [$box xMin] < round(($x0 + $strip) * $::dbu) &&
                [$box yMax] > round($y0 * $::dbu) && [$box yMin] < $top} {
                set top [$box yMin]
            }
        }
        odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round(($x0 + $strip) * $::dbu)}] $top
        puts [format "floorplan: fence %s keeps a strip of %.1f um free of cells along its west edge, %.1f um tall" \
            $region $strip [expr {($top - round($y0 * $::dbu)) / double($::dbu)}]]
    }
    set guide [odb::dbRegion_create $::block $region]
    $guide setRegionType EXCLUSIVE
    odb::dbBox_create $guide [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $guide $region]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: fence %s holds %d registers of %.1f um2 in %.1f x %.1f um" \
        $region [llength $members] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
set rb0_west [expr {$rb_east - 2 * $rf_pitch}]
fence sync0 $::env(FP_FENCE_SYNC0) [expr {$rb0_west - $halo - $channel}] [expr {$rb0_west - $halo}] \
    [expr {$top0 - 2 * $rf_rise}]

# module 1's fence stands on the corner side of the return buffer, between the metadata macro and the first column,
# because its pick logic talks to the corner quarter, and nets from between the column pairs would cross macro
# columns on M6 alone. The core's M5 pair 0.4 um inside its west edge stands in a strip kept free of cells, so that
# the wires into the fence cross the pair's via stacks with no pins to reach beside them
fence sync1 $::env(FP_FENCE_SYNC1) [expr {$half_w - $channel}] [expr {$half_w - $halo}] $base1 \
    $::env(FP_FENCE_SYNC1_STRIP)

write_checkpoint_files

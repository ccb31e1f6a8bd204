# Pin placement

set clearance $::env(PIN_CORNER_CLEARANCE)

# snap a coordinate in microns to the nearest track of a layer
proc on_track {layer_name value vertical} {
    set layer [[$::db getTech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    set lines [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($value * $::dbu)}]
    set index [lsearch -integer -sorted -bisect $lines $target]
    set best [lindex $lines [expr {max($index, 0)}]]
    set next [lindex $lines [expr {$index + 1}]]
    if {$next ne "" && abs($next - $target) < abs($best - $target)} {
        set best $next
    }
    return [expr {$best / double($::dbu)}]
}

# move a pin inward by half its depth, since place_pin centres it on the location: its outer end then lies on the
# edge, and no part of it outside the die or in the notch. The router takes the notch for an obstruction and marks
# each notch pin twice, for the touch and the end-of-line space. Keep the pins flush all the same, because the
# router clears them only 72 nm off the edge, the wide-metal spacing, where they no longer meet the PHY.
proc flush_inside {port edge layer location} {
    set box [lindex [[lindex [[$::block findBTerm $port] getBPins] 0] getBoxes] 0]
    set half_x [expr {([$box xMax] - [$box xMin]) / 2.0 / $::dbu}]
    set half_y [expr {([$box yMax] - [$box yMin]) / 2.0 / $::dbu}]
    lassign $location x y
    switch $edge {
        west             {set x [expr {$x + $half_x}]}
        north            {set y [expr {$y - $half_y}]}
        notch_vertical   {set x [expr {$x - $half_x}]}
        notch_horizontal {set y [expr {$y + $half_y}]}
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y]
}

# spread ports evenly over a stretch of an edge, two layers taking turns
proc spread {ports edge from to layers} {
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west            {set location [list 0 [on_track $layer $along 1]]}
            north           {set location [list [on_track $layer $along 0] $::height]}
            notch_vertical  {set location [list $::half_w [on_track $layer $along 1]]}
            notch_horizontal {set location [list [on_track $layer $along 0] $::half_h]}
        }
        place_pin -pin_name $port -layer $layer -location $location
        flush_inside $port $edge $layer $location
        set ::placed($port) 1
        incr index
    }
}

# read the PHY's bump order for both notch edges
set bumps(notch_vertical)   {}
set bumps(notch_horizontal) {}
set file [open $::env(PIN_BUMP_ORDER)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match edge,* $line]} {
        continue
    }
    lassign [split $line ,] edge position port
    lappend bumps($edge) [list $position $port]
}
close $file

# place module 0's lanes and clocks down the notch's vertical edge and module 1's along its horizontal one, from the corner out
set vertical_layers   $::env(PIN_LAYERS_VERTICAL_EDGE)
set horizontal_layers $::env(PIN_LAYERS_HORIZONTAL_EDGE)
set order {}
foreach entry [lsort -integer -index 0 $bumps(notch_vertical)] {
    lappend order [lindex $entry 1]
}
spread $order notch_vertical [expr {$half_h - $clearance}] $clearance $vertical_layers
set order {}
foreach entry [lsort -integer -index 0 $bumps(notch_horizontal)] {
    lappend order [lindex $entry 1]
}
spread $order notch_horizontal [expr {$half_w + $clearance}] [expr {$width - $clearance}] $horizontal_layers

# collect the remaining ports by name, bits in index order
proc bit_order {a b} {
    set ia -1
    set ib -1
    regexp {^(.*)\[(\d+)\]$} $a -> na ia
    regexp {^(.*)\[(\d+)\]$} $b -> nb ib
    if {![info exists na]} {set na $a}
    if {![info exists nb]} {set nb $b}
    set by_name [string compare $na $nb]
    return [expr {$by_name != 0 ? $by_name : $ia - $ib}]
}
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[info exists ::placed($name)]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -command bit_order $names]
}

# put the fabric ports on the west edge of the corner quarter, the return bus at mid-height and the requests above it
set fabric [concat [ports_matching {ret_*}] [ports_matching {rd_*}] [ports_matching {wr_*}]]
spread $fabric west [expr {$half_h + $clearance}] [expr {$height - $clearance}] $vertical_layers

# put the ring near the north-west corner, the core clock and scan control over the corner quarter,
# and the scan pairs spread along the north edge beside the chains that they serve
set north_span [expr {$width - 2 * $clearance}]
spread [ports_matching {ring_*}] north $clearance [expr {$clearance + 0.05 * $north_span}] $horizontal_layers
spread [ports_matching {core_clk core_rst_n scan_clk scan_mode scan_en}] north \
    [expr {0.24 * $width}] [expr {0.26 * $width}] $horizontal_layers
set pairs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $pairs north [expr {0.30 * $width}] [expr {$width - $clearance}] $horizontal_layers

# fail on a port that no rule placed
foreach bterm [$block getBTerms] {
    if {![info exists placed([$bterm getName])]} {
        error "pins: port [$bterm getName] has no place"
    }
}

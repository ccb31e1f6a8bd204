# Static drop of the power grid

# read the kit with its typical libraries, the corner of the power figures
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
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FUNC)
source $kit/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# give every layer the kit's sheet and cut resistance; set_layer_rc takes a routing layer per length of its
# minimum width, in the session's units
set ohm_per_session [sta::unit_scale resistance]
foreach {name ohms} $::env(IR_LAYER_OHMS) {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "CUT"} {
        set_layer_rc -via $name -resistance [expr {$ohms / $ohm_per_session}]
    } else {
        set width [expr {[$layer getWidth] / double($dbu)}]
        set_layer_rc -layer $name -resistance [expr {$ohms / $width / $ohm_per_session}]
    }
    if {abs([$layer getResistance] - $ohms) > 1e-3 * $ohms} {
        error "ir: $name holds [$layer getResistance] ohm, not $ohms"
    }
}

# clock the macro ports at their enables' duty; the timer would otherwise guess the enables' activity
foreach {pin_name duty} $::env(IR_MACRO_DUTY) {
    set pins [get_pins -hierarchical *u_macro/$pin_name]
    if {[llength $pins] == 0} {
        error "ir: no macro has a pin $pin_name"
    }
    puts "ir: [llength $pins] macro $pin_name pins clocked at a duty of $duty"
    foreach pin $pins {
        set clock [get_property $pin clocks]
        if {[llength $clock] != 1} {
            error "ir: [get_full_name $pin] has [llength $clock] clocks"
        }
        set_power_activity -pins $pin -activity [expr {2.0 * $duty}] -duty $duty -clock [get_name $clock]
    }
}
estimate_parasitics -placement

# read the macros' added power from the limits
set macro_mw {}
set limits [open $::env(IR_LIMITS)]
foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set macro_mw $master [expr {$value * 1e-3}]
    }
}
close $limits
foreach master $::env(MACRO_MASTERS) {
    if {![dict exists $macro_mw $master]} {
        error "ir: the limits give no macro_mw for $master"
    }
}

# price every instance: a macro at the timer's power plus macro_mw, and a standard cell at its share by area
# of the workload's cell total, because before the clock tree the timer puts each clock net's whole load on
# its driver
set table [open $::env(STAGE_DIR)/power.tsv w]
puts $table "instance\twatts"
set scene [sta::cmd_scene]
set macros 0.0
set area   0.0
set taps   [dict create]
set cells  [dict create]
set unplaced 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        set watts [expr {$watts + [dict get $macro_mw [$master getName]]}]
        set macros [expr {$macros + $watts}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        puts $table "[$inst getName]\t$watts"
        continue
    }
    if {[$master getName] eq $::env(FP_TAP_CELL)} {
        dict set taps $inst 1
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $size}]
    if {[$inst isPlaced]} {
        dict set cells $inst $size
    } else {
        set unplaced [expr {$unplaced + $size}]
    }
}

# spread the share of cells that are not placed yet over the taps and end caps, which stand in every row
set density [expr {$::env(IR_CELL_MW) * 1e-3 / $area}]
set tap_area [expr {[dict size $taps] ? $unplaced / [dict size $taps] : 0.0}]
dict for {inst _} $taps {
    dict set cells $inst $tap_area
}
dict for {inst size} $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$size * $density}]
    puts $table "[$inst getName]\t[expr {$size * $density}]"
}
close $table
puts [format "ir: macros %.1f mW, cells %.1f mW over %.0f um2 (%.0f%% of it not placed), total %.1f mW" \
    [expr {$macros * 1e3}] $::env(IR_CELL_MW) $area [expr {100.0 * $unplaced / $area}] \
    [expr {$macros * 1e3 + $::env(IR_CELL_MW)}]]

# feed each rail only at its feed points, each a square of the strap's width on the M9 strap under it
set volts [dict create VDD $::env(IR_VOLTS) VSS 0.0]
set feed [open $::env(FEED_POINTS)]
set text [read $feed]
close $feed
foreach net_name {VDD VSS} {
    set start [string first "sources.$net_name =" $text]
    if {$start < 0} {
        error "ir: $::env(FEED_POINTS) has no sources for $net_name"
    }
    set end [string first "sources." $text [expr {$start + 8}]]
    set list [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} \
        [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set sources [open $::env(STAGE_DIR)/$net_name.sources.csv w]
    set count 0
    foreach {point layer x y} $list {
        if {$layer ne "M9"} {
            error "ir: $net_name feed point ($x, $y) is on $layer, and the die grid lands on M9 alone"
        }
        set size 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
                set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
            }
        }
        if {$size == 0} {
            error "ir: $net_name feed point ($x, $y) is on no M9 strap of its net"
        }
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [dict get $volts $net_name]]
        incr count
    }
    close $sources
    puts "ir: $net_name fed at $count points"
}

# solve each rail and report its worst drop
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set out $::env(STAGE_DIR)/$net_name
    analyze_power_grid -net $net_name -vsrc $out.sources.csv -voltage_file $out.voltage.csv \
        -enable_em -em_outfile $out.current.csv
    set csv [open $out.voltage.csv]
    gets $csv
    set worst -1.0
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where [list $inst $x $y]
        }
    }
    close $csv
    lassign $where inst x y
    puts [format "ir: %s worst drop %.2f mV (%.2f%%) at (%s, %s) on %s" $net_name [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $::env(IR_VOLTS)}] $x $y $inst]
}

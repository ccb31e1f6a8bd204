# Hand-off views read back

set dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set work $dir/work/readback
set kit $::env(KIT_DIR)
file mkdir $work

proc fail {message} {
    puts "views: FAIL, $message"
    exit 1
}

# clocks at the speed grade's core period
set grade [expr {[info exists ::env(CORE_GRADE)] ? $::env(CORE_GRADE) : 1475}]
switch -- $grade {
    1475    { set core_period 677.9 }
    1600    { set core_period 625.0 }
    default { fail "no core clock period for speed grade $grade" }
}
set clocks [list core_clk $core_period tx_clk 1000 rx0_clk 1000 rx1_clk 1000 ring_clk 10000]
puts "views: speed grade $grade, core_clk $core_period ps"

# read the abstract into the placer with the kit's technology
if {[info commands read_lef] ne ""} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$design.lef has no macro $design"
    }
    set signals 0
    set supplies {}
    set ports {}
    foreach term [$master getMTerms] {
        set type [$term getSigType]
        if {$type in {POWER GROUND}} {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    lappend supplies [[$box getTechLayer] getName]
                }
            }
            continue
        }
        incr signals
        set name [$term getName]
        set bus [regsub {\[\d+\]$} $name ""]
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
        if {![dict exists $ports $bus]} {
            dict set ports $bus [list [string tolower [$term getIoType]] $bit]
        } elseif {$bit > [lindex [dict get $ports $bus] 1]} {
            dict set ports $bus [list [lindex [dict get $ports $bus] 0] $bit]
        }
    }
    set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    puts "views: LEF macro $design [$master getType], [expr {[$master getWidth] / 1000.0}] x\
        [expr {[$master getHeight] / 1000.0}] um, $signals signal pins, supply pins on [lsort -unique $supplies],\
        obstructions on $obstructed"
    if {[lsort -unique $supplies] ne "M9"} {
        fail "the supply pins are on [lsort -unique $supplies], not M9"
    }

    # write a top that wires every pin of the block to a port of its own
    set top [open $work/top.v w]
    puts $top "module top ("
    puts $top [join [dict keys $ports] ",\n"]
    puts $top ");"
    dict for {bus info} $ports {
        lassign $info direction high
        puts $top [expr {$high < 0 ? "$direction $bus;" : "$direction \[$high:0\] $bus;"}]
    }
    puts $top "$design block ("
    puts $top [join [lmap bus [dict keys $ports] {string cat ".$bus" "($bus)"}] ",\n"]
    puts $top ");"
    puts $top "endmodule"
    close $top

    # place the block in a die of its own and time it at each corner from its models
    define_corners slow fast
    read_liberty -corner slow $dir/$design.slow.lib
    read_liberty -corner fast $dir/$design.fast.lib
    read_verilog $work/top.v
    link_design top
    initialize_floorplan -die_area {0 0 240 240} -core_area {10 10 230 230} -site asap7sc7p5t
    source $kit/openRoad/make_tracks.tcl
    place_macro -macro_name block -location {11.5 11.5}
    set box [[[ord::get_db_block] findInst block] getBBox]
    puts "views: placed block at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) to\
        ([expr {[$box xMax] / 1000.0}], [expr {[$box yMax] / 1000.0}]) um"
    set tool placer
    set scene_option -corner
} else {
    define_corners slow fast
    read_liberty -corner slow $dir/$design.slow.lib
    read_liberty -corner fast $dir/$design.fast.lib
    read_verilog $work/top.v
    link_design top
    set tool timer
    set scene_option -scenes
}

foreach {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
}
create_generated_clock -name tx0_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx0_fwd_clk]
create_generated_clock -name tx1_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx1_fwd_clk]
set_input_delay -clock core_clk 0 [get_ports {rd_valid rd_addr* rd_half rd_tag* ret_credit}]
set_input_delay -clock core_clk 0 [get_ports {wr_valid wr_addr* wr_tag* wr_data* wr_mask*}]
set_input_delay -clock rx0_clk 350 [get_ports rx0_data*]
set_input_delay -clock rx1_clk 350 [get_ports rx1_data*]
set_output_delay -clock tx0_fwd_clk 0 [get_ports tx0_data*]
set_output_delay -clock tx1_fwd_clk 0 [get_ports tx1_data*]
set_output_delay -clock core_clk 0 [get_ports {ret_valid ret_data* ret_tag* wr_ready wr_resp*}]
foreach corner {slow fast} {
    foreach delay {max min} {
        set command [list report_checks -path_delay $delay $scene_option $corner -group_path_count 1 -format end]
        with_output_to_variable paths $command
        set slacks [regexp -all -inline -line {\S+(?= \((?:MET|VIOLATED)\)$)} $paths]
        if {[llength $slacks] == 0} {
            fail "the $tool finds no $delay path through the $corner model"
        }
        puts "views: $tool timed the $corner model, $delay: [llength $slacks] path groups, worst slack\
            [tcl::mathfunc::min {*}$slacks] ps"
    }
}
puts "views: PASS, the $tool read the views"

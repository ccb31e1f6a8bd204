# Layout loading for the reports

# read one corner's libraries, the database, the functional constraints and its parasitics; give the source of the
# parasitics
proc load_layout {corner database stage spef} {
    foreach path [list $database $::env(SDC_FUNC)] {
        if {![file exists $path]} {
            puts "load: FAIL, missing $path"
            exit 2
        }
    }
    source $::env(FLOW_DIR)/load.tcl
    read_kit [list $corner]
    read_db $database
    if {$stage ne "place"} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FUNC)
    source $::env(KIT_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]

    # take extracted parasitics where the layout is routed, and estimates before that
    if {$spef ne ""} {
        if {![file exists $spef]} {
            puts "load: FAIL, missing $spef"
            exit 2
        }
        read_spef $spef
        if {[string match *.with_faults.spef $spef]} {
            return "extracted with shorts or opens of the layout allowed, so provisional, $spef"
        }
        return "extracted, $spef"
    }
    if {[info exists ::env(CTS_WIRE_LAYER)]} {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    }
    estimate_parasitics -placement
    return "estimated from placement"
}

# find a pin's clock latency from its clock port on one edge, late or early, with the port and the path
proc clock_latency {pin edge min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    set start [$path start_path]
    if {$start eq "NULL" || $start eq ""} {
        return ""
    }
    return [list [expr {([$path arrival] - [$start arrival]) * 1e12}] [get_full_name [$start pin]] $path]
}

# Functional setup ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/hold.tcl
set ::clock_tree_built 1
read_kit {slow fast}
read_db $::env(STAGE_INPUT)
source $::env(KIT_DIR)/setRC.tcl
set out $::env(STAGE_DIR)/$::env(DESIGN)
set summary [open $out.eco_setup.txt w]

# extract before reading the constraints, so that the port budgets count from the mean clock arrival on the wires
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
proc worst {delay} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 2]
    return [lindex $text end]
}
puts $summary "functional setup before the ECO: [worst max] ps, hold [worst min] ps"

# give the cells on the setup paths that still miss the margin a faster threshold voltage of the same footprint,
# hold repair's cells first, so that no wire moves; keep a swap only where hold at every pin of the cell keeps its
# margin and the path gains
set block [ord::get_db_block]
set swapped 0
set refused 0
foreach pass {hold logic} {
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] ||
                ($pass eq "hold") != [is_hold_cell $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
                continue
            }
            foreach faster [expr {$vt eq "R" ? {L SL} : {SL}}] {
                set before [get_property $end slack_max]
                replace_cell $cell [get_lib_cells */$stem$faster]
                set hold ""
                foreach cell_pin [get_pins -of_objects $cell] {
                    set slack [get_property $cell_pin slack_min]
                    if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
                        set hold $slack
                    }
                }
                if {($hold eq "" || $hold >= $hold_margin) && [get_property $end slack_max] > $before} {
                    set master $stem$faster
                    incr swapped
                } else {
                    replace_cell $cell [get_lib_cells */$master]
                    incr refused
                    break
                }
            }
        }
    }
}
puts $summary "cells given a faster threshold voltage: $swapped, swaps taken back for hold or no gain: $refused"
puts $summary "functional setup after the ECO: [worst max] ps, hold [worst min] ps"
close $summary
write_checkpoint_files

# Synthesis of the adapter

set top      $::env(DESIGN)
set out_dir  $::env(SYNTH_DIR)
set kit_lib  $::env(KIT_LIB_DIR)

set_thread_count $::env(THREADS)

# read the slow corner, LVT first for the time unit and the macros last
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACRO_MASTERS) {
    lappend libraries $kit_lib/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

# bar the kit's small cells, the scan flops and latches that the layout adds itself, and every flop without a scan twin
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*]

# keep flops and clock gates on LVT
set_dont_use [list *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL]

# keep every register of the RTL with its own polarity, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# keep the instantiated clock gates, the enabled ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.stats.txt
report_design_area >> $out_dir/$top.stats.txt
write_netlist $out_dir/$top.v

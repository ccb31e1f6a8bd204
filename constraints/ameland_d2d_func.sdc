# Ameland-D2D functional mode

# Core clock period of the speed grade that CORE_GRADE names, the 1.475 GHz grade where it is unset
set core_grade [expr {[info exists ::env(CORE_GRADE)] ? $::env(CORE_GRADE) : 1475}]
switch -- $core_grade {
    1475    { set core_period 677.9 }
    1600    { set core_period 625.0 }
    default { error "no core clock period for speed grade $core_grade" }
}
set link_period 1000
set ring_period 10000

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Link clocks from the PHY
create_clock -name tx_clk -period $link_period [get_ports tx_clk]
create_clock -name rx0_clk -period $link_period [get_ports rx0_clk]
create_clock -name rx1_clk -period $link_period [get_ports rx1_clk]

# Forwarded clocks, tx_clk through the mux and the inverter at each module's lanes
create_generated_clock -name tx0_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx0_fwd_clk]
create_generated_clock -name tx1_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx1_fwd_clk]

set link_clocks [get_clocks {tx_clk rx0_clk rx1_clk tx0_fwd_clk tx1_fwd_clk}]
set_clock_uncertainty -setup 30 $link_clocks
set_clock_uncertainty -hold 10 $link_clocks

# Configuration ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# Test controls
# Hold scan_mode low so that the clock mux at each domain root passes its functional clock and the reset synchronizers are used.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low because the scan flops take their functional input and the clock gates follow their enables in this mode.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only macro views
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

source /opt/signoff/sdc.tcl

# Fabric ports on core_clk
set fabric_inputs [get_ports {rd_valid rd_addr* rd_half rd_tag* wr_valid wr_addr* wr_tag* wr_data* wr_mask* ret_credit}]
set fabric_outputs [get_ports {rd_ready wr_ready wr_resp_valid wr_resp_tag* ret_valid ret_data* ret_tag* ret_half ret_last ret_error}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -min 0 $fabric_inputs
set_input_delay {*}$core_edge -max 300 $fabric_inputs
set_output_delay {*}$core_edge -min 0 $fabric_outputs
set_output_delay {*}$core_edge -max 300 $fabric_outputs

# RX lanes against their clock at the pins
# The far end changes each lane between 350 and 550 ps after every rising edge of its rx clock at the pins.
set_input_delay -clock rx0_clk -min 350 [get_ports rx0_data*]
set_input_delay -clock rx0_clk -max 550 [get_ports rx0_data*]
set_input_delay -clock rx1_clk -min 350 [get_ports rx1_data*]
set_input_delay -clock rx1_clk -max 550 [get_ports rx1_data*]

# TX lanes against their forwarded clock at the pins
# The forwarded clock rises half a period after the lanes launch, so the window of 350 ps either side of that edge is a plain setup and hold budget on its own edge.
set_output_delay -clock tx0_fwd_clk -min -350 [get_ports tx0_data*]
set_output_delay -clock tx0_fwd_clk -max 350 [get_ports tx0_data*]
set_output_delay -clock tx1_fwd_clk -min -350 [get_ports tx1_data*]
set_output_delay -clock tx1_fwd_clk -max 350 [get_ports tx1_data*]

# Configuration ring ports on ring_clk
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out]


# Scan outputs on the clock of the register that ends each chain, at 40% of its period
# Each chain's last register drives its scan output directly, so the port is timed in that register's own domain. Outputs that no chain drives yet stay on core_clk.
set periods [dict create core_clk $core_period tx_clk $link_period rx0_clk $link_period rx1_clk $link_period ring_clk $ring_period]
set scan_outputs {}
foreach port [get_ports scan_out*] {
    set clock core_clk
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
        foreach found [get_property $pin clocks] {
            set clock [get_name $found]
        }
    }
    dict lappend scan_outputs $clock $port
}
dict for {clock ports} $scan_outputs {
    set edge [at_mean_arrival $clock]
    set_output_delay {*}$edge -min 0 $ports
    set_output_delay {*}$edge -max [expr {0.4 * [dict get $periods $clock]}] $ports
}

# Scan inputs on the clock of the register that starts each chain, at 40% of its period
# Each scan input drives its chain's first register through its port buffer alone, so the port is timed in that
# register's own domain, as the scan outputs are; a chain that starts in a link domain would otherwise be bounded as a
# crossing from core_clk, which leaves no room for the delay that the shift mode's hold needs there. Inputs that no
# chain reads yet stay on core_clk.
set scan_inputs {}
foreach port [get_ports scan_in*] {
    set clock core_clk
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        foreach found [get_property [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter is_clock] clocks] {
            set clock [get_name $found]
        }
    }
    dict lappend scan_inputs $clock $port
}
dict for {clock ports} $scan_inputs {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -min 0 $ports
    set_input_delay {*}$edge -max [expr {0.4 * [dict get $periods $clock]}] $ports
}

# Reset pins
# Bound each raw reset pin to one period of the fastest domain it enters and drop the hold check, because the pins are asynchronous and reach only the reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $link_period -ignore_clock_latency -from [get_ports {tx_rst_n rx0_rst_n rx1_rst_n}]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]

# Core and tx crossings
# Bound the FIFO pointers and words, the link resets and the INIT run length between core_clk and tx_clk to the core period, so that pointer bits arrive within one write cycle of each other. Drop hold, which no asynchronous pair can meet.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Core and rx crossings
# Bound the fill-done toggles, the credit count and the link state between core_clk and each rx clock to the core period, and drop hold as for every asynchronous pair.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {rx0_clk rx1_clk}] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx0_clk rx1_clk}]
set_false_path -hold -from [get_clocks {rx0_clk rx1_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx0_clk rx1_clk}]

# Rx and tx crossings
# Bound the INIT_ACK synchronizers from each rx clock into tx_clk to the link period, and drop hold as for every asynchronous pair.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks {rx0_clk rx1_clk}] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks {rx0_clk rx1_clk}] -to [get_clocks tx_clk]

# Core and ring crossings
# Bound the snapshot and status handshakes between ring_clk and core_clk to the period of the receiving clock, and drop hold as for every asynchronous pair. The counts and the configuration copy are held from the request until the acknowledge, and the receiver samples them at least two of its own cycles after the synchronized request, so one receiving period bounds the spread between their bits. The ring end needs 300 ps of hold padding for its own uncertainty, which a core-period bound into the ring would not leave room for.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan lockup latches
# The chains change domain only through lockup latches, and their paths into the next domain are never shifted in this mode. Bound them like the other asynchronous paths and drop hold. The synthesized netlist has no chains yet.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    set_max_delay $core_period -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}

# Scan inputs of the ring's flops
# Drop hold into the SI pins of the ring domain's scan flops, because scan_en is held at 0 here and the flops ignore SI. The chain hops are timed for hold in shift mode, where every flop runs on scan_clk. Without this the 300 ps hold uncertainty of ring_clk would be charged to a path that never carries data in this mode.
set ring_scan_inputs {}
foreach register [all_registers -clock ring_clk -edge_triggered] {
    lappend ring_scan_inputs {*}[get_pins -quiet [get_full_name $register]/SI]
}
if {[llength $ring_scan_inputs]} {
    set_false_path -hold -to $ring_scan_inputs
}

# Ameland-D2D scan shift mode

set shift_period 5000
set shift_budget [expr {0.4 * $shift_period}]

# Shift clock
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# Forwarded clocks, scan_clk through the tx mux and the inverter at each module's lanes
create_generated_clock -name tx0_fwd_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -invert [get_ports tx0_fwd_clk]
create_generated_clock -name tx1_fwd_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -invert [get_ports tx1_fwd_clk]

set shift_clocks [get_clocks {scan_clk tx0_fwd_clk tx1_fwd_clk}]
set_clock_uncertainty -setup 30 $shift_clocks
set_clock_uncertainty -hold 10 $shift_clocks

# Test controls
# Hold scan_mode high so that the clock mux at each domain root passes scan_clk and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high because this mode only shifts the chains and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# Reset pins
# Hold every reset pin inactive while the chains shift, as the test program does. With scan_en high every scan flop takes SI, so a reset reaches no register that shifts, and the resets' own timing is checked in the functional mode.
set_case_analysis 1 [get_ports {core_rst_n tx_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]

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

# Data and reset ports on scan_clk, the resets acting directly on their domains
set shift_inputs [get_ports {core_rst_n tx_rst_n rx0_rst_n rx1_rst_n ring_rst_n
    rd_valid rd_addr* rd_half rd_tag* wr_valid wr_addr* wr_tag* wr_data* wr_mask* ret_credit
    rx0_data* rx1_data* ring_in ring_shift ring_update scan_in*}]
set shift_outputs [get_ports {rd_ready wr_ready wr_resp_valid wr_resp_tag* ret_valid ret_data* ret_tag* ret_half ret_last ret_error
    ring_out scan_out*}]
set shift_edge [at_mean_arrival scan_clk]
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_input_delay {*}$shift_edge -max $shift_budget $shift_inputs
set_output_delay {*}$shift_edge -min 0 $shift_outputs
set_output_delay {*}$shift_edge -max $shift_budget $shift_outputs

# Functional clock pins, which reach only their root muxes while scan_mode selects scan_clk there; the budget keeps
# every input of this mode constrained
set blocked_clocks [get_ports {core_clk tx_clk rx0_clk rx1_clk ring_clk}]
set_input_delay {*}$shift_edge -min 0 $blocked_clocks
set_input_delay {*}$shift_edge -max $shift_budget $blocked_clocks

# TX lanes against their forwarded clock at the pins
set_output_delay -clock tx0_fwd_clk -min 0 [get_ports tx0_data*]
set_output_delay -clock tx0_fwd_clk -max $shift_budget [get_ports tx0_data*]
set_output_delay -clock tx1_fwd_clk -min 0 [get_ports tx1_data*]
set_output_delay -clock tx1_fwd_clk -max $shift_budget [get_ports tx1_data*]

# Paths that shift no data
# With scan_en held at 1 every scan flop takes SI and ignores D, but the timer checks hold at D all the same. Drop hold
# only into the pins below, whose flops either ignore their D pin while the chains shift or, like the memories, are in
# no chain. The shift proof (make shift-proof) shows on the final netlist that no output of these flops reaches an SI,
# SE, clock or asynchronous pin of a shifting register. Setup stays checked or bounded on every one of these paths.

# Drop hold into the first stage of every two-flop synchronizer. These are plain flops, kept out of the chains, that
# feed only their own second stage.
set_false_path -hold -to [get_pins {*sync.bits*u_first/D}]

# Drop removal into the link resets' synchronizers. In scan mode their reset inputs follow link control's scan flops,
# which shift, but the synchronizer flops are in no chain and their outputs reach only D pins of scan flops.
set_false_path -hold -to [get_pins {u_tx_wr_reset.u_first/RESETN u_tx_wr_reset.u_second/SETN
    u_tx_rd_reset.u_first/RESETN u_tx_rd_reset.u_second/SETN
    link*.u_rx_link_reset.u_first/RESETN link*.u_rx_link_reset.u_second/SETN}]

# Bound the rx lanes to one shift period as asynchronous inputs, which they are in this mode because the far end does
# not shift with scan_clk, and drop their hold into the capture flops' D pins, which take SI while the chains shift.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rx0_data* rx1_data*}]
set_false_path -hold -from [get_ports {rx0_data* rx1_data*}] -to [get_pins {link*.u_unpacker.capture*/D}]

# Drop hold on the configuration snapshot from the ring into the D pins of link control's scan flops, a crossing that
# the ring and core trees time apart here although both carry scan_clk.
set_false_path -hold -from [get_cells {u_ring.shadow*}] -to [get_pins {u_link.*/D}]

# Drop hold on the release FIFO words from the tx end into the D pins of the miss trackers' scan flops, a crossing
# that the tx and core trees time apart here.
set_false_path -hold -from [get_cells {link*.u_release_fifo.mem*}] -to [get_pins {link*.u_miss.*/D}]

# Drop hold on the entry FIFO words from the core end into the tx end, at the D pins of the packers' scan flops and at
# the read address of the write-combining memories, which are in no chain.
set_false_path -hold -from [get_cells {link*.u_entry_fifo.mem*}] \
    -to [get_pins {link*.u_packer.*/D link*.u_wcb.data*.u_ram.u_macro/raddr_in*}]

# Drop hold from link control's reset registers into the D pins of the packers' and unpackers' scan flops, which the
# reset synchronizers' bypass reaches in scan mode.
set_false_path -hold -from [get_cells {u_link.link_wr_rst_n* u_link.link_rd_rst_n*}] \
    -to [get_pins {link*.u_packer.*/D link*.u_unpacker.*/D}]

# Drop hold into the memories' data, address and enable pins. The memories are in no chain and hold nothing that the
# chains shift, and their read words reach only D pins of scan flops, which ignore them while the chains shift.
set_false_path -hold -to [get_pins {*.u_macro/wdata_in* *.u_macro/wmask_in* *.u_macro/waddr_in* *.u_macro/wen_in
    *.u_macro/raddr_in* *.u_macro/ren_in *.u_macro/wd_in* *.u_macro/addr_in* *.u_macro/ce_in *.u_macro/we_in}]

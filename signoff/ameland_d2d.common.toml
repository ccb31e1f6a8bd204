# Ameland-D2D sign-off settings of both speed grades

# memories, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.v"]

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain changes clock domain"

# static drop, at the workload's activity in the functional mode
[power]
mode = "func"

# clock-domain crossings, by the architecture's table
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx0_rst_n", "rx1_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop reset synchronizer in every domain they enter"

[[crossing]]
scheme = "reset"
from = ["u_link.link_wr_rst_n*", "u_link.link_rd_rst_n*"]
modes = ["func"]
reason = "link resets from link control, released into tx and rx through their own reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["link*.u_entry_fifo.wgray*", "link*.u_entry_fifo.rgray*", "link*.u_release_fifo.wgray*", "link*.u_release_fifo.rgray*"]
reason = "Gray-coded pointers of the entry and release FIFOs between core_clk and tx_clk"

[[crossing]]
scheme = "qualified"
from = ["link*.u_entry_fifo.mem*", "link*.u_release_fifo.mem*"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["link*.u_unpacker.fill_toggle*", "link*.u_unpacker.credit_gray*", "link*.u_unpacker.init_ack_seen*"]
reason = "fill-done toggles, the Gray-coded write credit count and INIT_ACK seen, from each rx clock into core_clk and tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_pin_reset.delay_n*", "u_tx_wr_reset.delay_n*", "u_tx_rd_reset.delay_n*", "link*.u_rx_pin_reset.delay_n*", "link*.u_rx_link_reset.delay_n*"]
reason = "reset states of tx and rx, seen by link control through two-flop synchronizers as acknowledges and link down"

[[crossing]]
scheme = "synchroniser"
from = ["u_return.part*.awaited_flags*"]
reason = "flags of the misses that await a fill, from core_clk into each rx clock, where they let the unpacker write only the fills that the core will accept"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_ack*", "u_ring.evt_ack*", "u_link.snap_req*", "u_link.evt_req*", "u_link.module_up*"]
reason = "four-phase request and acknowledge levels and the module-up status between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*", "u_link.evt_wcb_discard*", "u_link.evt_fill_drop*", "u_link.evt_link_down*"]
reason = "configuration snapshot and status counts, held stable while their request or acknowledge is asserted and taken behind its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_link.init_run_length*"]
reason = "INIT run length, loaded from the snapshot only while the tx side is held in link reset and constant while the link runs"

// Ameland-D2D die-to-die adapter

module ameland_d2d #(
    parameter ENTRIES = 60
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [29:0]  rd_addr,
    input  wire         rd_half,
    input  wire [7:0]   rd_tag,

    input  wire         wr_valid,
    output wire         wr_ready,
    input  wire [29:0]  wr_addr,
    input  wire [7:0]   wr_tag,
    input  wire [511:0] wr_data,
    input  wire [63:0]  wr_mask,
    output wire         wr_resp_valid,
    output wire [7:0]   wr_resp_tag,

    output wire         ret_valid,
    output wire [255:0] ret_data,
    output wire [7:0]   ret_tag,
    output wire         ret_half,
    output wire         ret_last,
    output wire         ret_error,
    input  wire         ret_credit,

    input  wire         tx_clk,
    input  wire         tx_rst_n,
    output wire         tx0_fwd_clk,
    output wire         tx1_fwd_clk,
    output wire [255:0] tx0_data,
    output wire [255:0] tx1_data,

    input  wire         rx0_clk,
    input  wire         rx0_rst_n,
    input  wire [255:0] rx0_data,
    input  wire         rx1_clk,
    input  wire         rx1_rst_n,
    input  wire [255:0] rx1_data,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in,
    input  wire         ring_shift,
    input  wire         ring_update,
    output wire         ring_out,

    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Clock roots
    wire          core_root;
    wire          tx_root;
    wire          ring_root;
    wire [1:0]    rx_root;

    // Resets
    wire          core_rst_n_sync;
    wire          core_rst;
    wire          ring_rst_n_sync;
    wire          tx_pin_rst_n;
    wire          tx_wr_rst_n;
    wire          tx_rd_rst_n;
    wire          tx_wr_side_rst;
    wire          tx_rd_side_rst;
    wire [1:0]    rx_pin_rst_n;
    wire [1:0]    rx_core_rst_n;
    wire [1:0]    rx_link_rst_n;
    wire          link_wr_rst_n;
    wire          link_rd_rst_n;
    wire          core_wr_side_rst;

    // Link control
    wire          link_up;
    wire          flush;
    wire          free_all;
    wire [1:0]    module_up;
    wire          snap_req;
    wire          snap_ack;
    wire [15:0]   snap_cfg;
    wire [3:0]    init_run_length;
    wire          evt_req;
    wire          evt_ack;
    wire [7:0]    evt_wcb_discard;
    wire [7:0]    evt_fill_drop;
    wire [3:0]    evt_link_down;

    // Intake
    wire [29:0]   s0_rd_addr;
    wire [29:0]   s0_wr_addr;
    wire          s0_rd_valid;
    wire          s0_wr_valid;
    wire          s0_rd_rd_same;
    wire          s0_rd_wr_same;
    wire          s0_wr_rd_same;
    wire          s0_wr_wr_same;
    wire          s0_pair_same;
    wire [1:0]    s1_rd_here;
    wire [29:0]   s1_rd_addr;
    wire          s1_rd_half;
    wire [7:0]    s1_rd_tag;
    wire [1:0]    s1_wr_here;
    wire [29:0]   s1_wr_addr;
    wire [511:0]  s2_wr_data;
    wire [63:0]   s2_wr_mask;
    wire          pipeline_busy;
    wire [7:0]    wcb_in_use;

    // Hazard table
    wire [2*ENTRIES-1:0]    miss_valid;
    wire [2*ENTRIES-1:0]    miss_unsent;
    wire [2*ENTRIES-1:0]    wcb_valid;
    wire [2*ENTRIES*30-1:0] miss_addr;
    wire [2*ENTRIES*30-1:0] wcb_addr;
    wire [1:0]              rd_alloc;
    wire [1:0]              rd_pred;
    wire [2*ENTRIES-1:0]    rd_pred_onehot;
    wire [1:0]              rd_wait_wcb;
    wire [11:0]             rd_wait_wcb_index;
    wire [1:0]              rd_wait_miss;
    wire [11:0]             rd_wait_miss_index;
    wire [1:0]              wr_alloc;
    wire [1:0]              wr_wait_miss;
    wire [11:0]             wr_wait_miss_index;
    wire [1:0]              wcb_wr_en;
    wire [1:0]              wcb_wr_new;
    wire [11:0]             wcb_wr_index;

    // Per module
    wire [2*ENTRIES-1:0]    rd_cand_onehot;
    wire [2*ENTRIES-1:0]    wr_cand_onehot;
    wire [11:0]             rd_cand;
    wire [11:0]             wr_cand;
    wire [2*ENTRIES-1:0]    ho_rd_onehot;
    wire [1:0]              ho_wr;
    wire [11:0]             ho_wr_index;
    wire [1:0]              wcb_free;
    wire [11:0]             wcb_free_index;
    wire [2*ENTRIES-1:0]    blocked;
    wire [1:0]              meta_busy;
    wire [17:0]             meta_rdata;
    wire [1023:0]           rb_rd_data;
    wire [127:0]            fill_toggle;
    wire [127:0]            awaited;
    wire [1:0]              init_ack_seen;
    wire [511:0]            tx_lanes;
    wire [511:0]            rx_lanes;

    // Return engine
    wire [1:0]              pick;
    wire [11:0]             pick_index;
    wire [2*ENTRIES-1:0]    pick_onehot;
    wire [1:0]              rb_rd_en;
    wire [1:0]              miss_free;
    wire [11:0]             miss_free_index;
    wire [1:0]              fill_drop;
    wire                    returns_idle;

    // Select the shift clock at every root in scan mode
    d2d_clock_mux u_core_clock (
        .clk0   (core_clk),
        .clk1   (scan_clk),
        .select (scan_mode),
        .clk    (core_root)
    );

    d2d_clock_mux u_tx_clock (
        .clk0   (tx_clk),
        .clk1   (scan_clk),
        .select (scan_mode),
        .clk    (tx_root)
    );

    d2d_clock_mux u_rx0_clock (
        .clk0   (rx0_clk),
        .clk1   (scan_clk),
        .select (scan_mode),
        .clk    (rx_root[0])
    );

    d2d_clock_mux u_rx1_clock (
        .clk0   (rx1_clk),
        .clk1   (scan_clk),
        .select (scan_mode),
        .clk    (rx_root[1])
    );

    d2d_clock_mux u_ring_clock (
        .clk0   (ring_clk),
        .clk1   (scan_clk),
        .select (scan_mode),
        .clk    (ring_root)
    );

    // Forward tx_clk inverted beside each module's lanes
    d2d_clock_inv u_tx0_forward (
        .clk   (tx_root),
        .clk_n (tx0_fwd_clk)
    );

    d2d_clock_inv u_tx1_forward (
        .clk   (tx_root),
        .clk_n (tx1_fwd_clk)
    );

    // Synchronize the core and ring resets
    d2d_reset_sync u_core_reset (
        .clk       (core_root),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n_sync)
    );

    assign core_rst = ~core_rst_n_sync;

    d2d_reset_sync u_ring_reset (
        .clk       (ring_root),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_n_sync)
    );

    // Reset tx by its pin or the core pin, and by both steps of the link reset
    d2d_reset_sync u_tx_pin_reset (
        .clk       (tx_root),
        .rst_n_in  (tx_rst_n & core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (tx_pin_rst_n)
    );

    d2d_reset_sync u_tx_wr_reset (
        .clk       (tx_root),
        .rst_n_in  (link_wr_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (tx_wr_rst_n)
    );

    d2d_reset_sync u_tx_rd_reset (
        .clk       (tx_root),
        .rst_n_in  (link_rd_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (tx_rd_rst_n)
    );

    // Reset the release FIFOs at both ends by the writer-end link reset alone. Link control asserts
    // it only after the packers have stopped and their last releases have reached the core, because
    // a tx end cleared on its own makes the core end read stale words.
    assign tx_wr_side_rst = ~tx_wr_rst_n;
    assign tx_rd_side_rst = ~tx_pin_rst_n | ~tx_rd_rst_n;

    // Core ends of both FIFOs
    assign core_wr_side_rst = core_rst | ~link_wr_rst_n;

    // Configuration ring
    d2d_config_ring u_ring (
        .ring_clk        (ring_root),
        .ring_rst        (~ring_rst_n_sync),
        .ring_in         (ring_in),
        .ring_shift      (ring_shift),
        .ring_update     (ring_update),
        .ring_out        (ring_out),
        .snap_req        (snap_req),
        .snap_ack        (snap_ack),
        .snap_cfg        (snap_cfg),
        .evt_req         (evt_req),
        .evt_wcb_discard (evt_wcb_discard),
        .evt_fill_drop   (evt_fill_drop),
        .evt_link_down   (evt_link_down),
        .evt_ack         (evt_ack),
        .module_up       (module_up)
    );

    // Link control
    d2d_link_control u_link (
        .clk             (core_root),
        .rst             (core_rst),
        .tx_pin_rst_n    (tx_pin_rst_n),
        .tx_wr_rst_n     (tx_wr_rst_n),
        .tx_rd_rst_n     (tx_rd_rst_n),
        .rx_pin_rst_n    (rx_pin_rst_n),
        .rx_link_rst_n   (rx_link_rst_n),
        .init_ack_seen   (init_ack_seen),
        .link_wr_rst_n   (link_wr_rst_n),
        .link_rd_rst_n   (link_rd_rst_n),
        .link_up         (link_up),
        .flush           (flush),
        .free_all        (free_all),
        .module_up       (module_up),
        .busy            (pipeline_busy),
        .idle            (returns_idle),
        .wcb_in_use      (wcb_in_use),
        .fill_drop       (fill_drop),
        .snap_req        (snap_req),
        .snap_ack        (snap_ack),
        .snap_cfg        (snap_cfg[4:0]),
        .init_run_length (init_run_length),
        .evt_req         (evt_req),
        .evt_ack         (evt_ack),
        .evt_wcb_discard (evt_wcb_discard),
        .evt_fill_drop   (evt_fill_drop),
        .evt_link_down   (evt_link_down)
    );

    // Request intake
    d2d_intake #(
        .ENTRIES (ENTRIES)
    ) u_intake (
        .clk           (core_root),
        .rst           (core_rst),
        .rd_valid      (rd_valid),
        .rd_ready      (rd_ready),
        .rd_addr       (rd_addr),
        .rd_half       (rd_half),
        .rd_tag        (rd_tag),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_addr       (wr_addr),
        .wr_tag        (wr_tag),
        .wr_data       (wr_data),
        .wr_mask       (wr_mask),
        .wr_resp_valid (wr_resp_valid),
        .wr_resp_tag   (wr_resp_tag),
        .accept        (link_up),
        .reload        (free_all),
        .miss_free     (miss_free),
        .wcb_free      (wcb_free),
        .wcb_merged    (wcb_wr_en & ~wcb_wr_new),
        .s0_rd_valid   (s0_rd_valid),
        .s0_rd_addr    (s0_rd_addr),
        .s0_wr_valid   (s0_wr_valid),
        .s0_wr_addr    (s0_wr_addr),
        .s0_rd_rd_same (s0_rd_rd_same),
        .s0_rd_wr_same (s0_rd_wr_same),
        .s0_wr_rd_same (s0_wr_rd_same),
        .s0_wr_wr_same (s0_wr_wr_same),
        .s0_pair_same  (s0_pair_same),
        .s1_rd_here    (s1_rd_here),
        .s1_rd_addr    (s1_rd_addr),
        .s1_rd_half    (s1_rd_half),
        .s1_rd_tag     (s1_rd_tag),
        .s1_wr_here    (s1_wr_here),
        .s1_wr_addr    (s1_wr_addr),
        .s2_wr_data    (s2_wr_data),
        .s2_wr_mask    (s2_wr_mask),
        .busy          (pipeline_busy),
        .wcb_in_use    (wcb_in_use)
    );

    // Hazard table
    d2d_hazard #(
        .ENTRIES (ENTRIES)
    ) u_hazard (
        .clk                (core_root),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .s0_rd_valid        (s0_rd_valid),
        .s0_rd_addr         (s0_rd_addr),
        .s0_wr_valid        (s0_wr_valid),
        .s0_wr_addr         (s0_wr_addr),
        .s0_rd_rd_same      (s0_rd_rd_same),
        .s0_rd_wr_same      (s0_rd_wr_same),
        .s0_wr_rd_same      (s0_wr_rd_same),
        .s0_wr_wr_same      (s0_wr_wr_same),
        .s0_pair_same       (s0_pair_same),
        .s1_rd_here         (s1_rd_here),
        .s1_rd_addr         (s1_rd_addr),
        .s1_wr_here         (s1_wr_here),
        .s1_wr_addr         (s1_wr_addr),
        .rd_cand_onehot     (rd_cand_onehot),
        .wr_cand_onehot     (wr_cand_onehot),
        .rd_cand            (rd_cand),
        .wr_cand            (wr_cand),
        .ho_rd_onehot       (ho_rd_onehot),
        .ho_wr              (ho_wr),
        .ho_wr_index        (ho_wr_index),
        .pick_onehot        (pick_onehot),
        .miss_free          (miss_free),
        .miss_free_index    (miss_free_index),
        .wcb_free           (wcb_free),
        .wcb_free_index     (wcb_free_index),
        .flush              (flush),
        .free_all           (free_all),
        .miss_valid         (miss_valid),
        .miss_unsent        (miss_unsent),
        .wcb_valid          (wcb_valid),
        .miss_addr          (miss_addr),
        .wcb_addr           (wcb_addr),
        .rd_alloc           (rd_alloc),
        .rd_pred            (rd_pred),
        .rd_pred_onehot     (rd_pred_onehot),
        .rd_wait_wcb        (rd_wait_wcb),
        .rd_wait_wcb_index  (rd_wait_wcb_index),
        .rd_wait_miss       (rd_wait_miss),
        .rd_wait_miss_index (rd_wait_miss_index),
        .wr_alloc           (wr_alloc),
        .wr_wait_miss       (wr_wait_miss),
        .wr_wait_miss_index (wr_wait_miss_index),
        .wcb_wr_en          (wcb_wr_en),
        .wcb_wr_new         (wcb_wr_new),
        .wcb_wr_index       (wcb_wr_index)
    );

    // Return engine
    d2d_return #(
        .ENTRIES (ENTRIES)
    ) u_return (
        .clk             (core_root),
        .rst             (core_rst),
        .link_up         (link_up),
        .flush           (flush),
        .free_all        (free_all),
        .fill_toggle     (fill_toggle),
        .miss_valid      (miss_valid),
        .miss_unsent     (miss_unsent),
        .blocked         (blocked),
        .meta_busy       (meta_busy),
        .meta_rdata      (meta_rdata),
        .rb_rd_data      (rb_rd_data),
        .pick            (pick),
        .pick_index      (pick_index),
        .pick_onehot     (pick_onehot),
        .rb_rd_en        (rb_rd_en),
        .miss_free       (miss_free),
        .miss_free_index (miss_free_index),
        .fill_drop       (fill_drop),
        .awaited         (awaited),
        .idle            (returns_idle),
        .ret_valid       (ret_valid),
        .ret_data        (ret_data),
        .ret_tag         (ret_tag),
        .ret_half        (ret_half),
        .ret_last        (ret_last),
        .ret_error       (ret_error),
        .ret_credit      (ret_credit)
    );

    assign rx_lanes = {rx1_data, rx0_data};
    assign tx0_data = tx_lanes[255:0];
    assign tx1_data = tx_lanes[511:256];

    // Link modules
    genvar m;

    generate
        for (m = 0; m < 2; m = m + 1) begin : link
            wire          entry_wvalid;
            wire [36:0]   entry_wdata;
            wire          entry_wfull;
            wire          entry_rvalid;
            wire [36:0]   entry_rdata;
            wire          entry_pop;
            wire          release_wvalid;
            wire [5:0]    release_wdata;
            wire          release_wfull;
            wire          release_rvalid;
            wire [5:0]    release_rdata;
            wire          release_pop;
            wire          wcb_rd_en;
            wire [5:0]    wcb_rd_index;
            wire [511:0]  wcb_rd_data;
            wire [63:0]   wcb_rd_mask;
            wire          init_acked;
            wire [5:0]    credit_gray;
            wire          rb_wr_en;
            wire          rb_wr_half;
            wire [5:0]    rb_wr_index;
            wire [255:0]  rb_wr_data;
            wire          rx_rst;

            // Reset rx by its pin or the core pin, and by the link reset.
            // The fill-done toggles follow the core reset alone.
            d2d_reset_sync u_rx_pin_reset (
                .clk       (rx_root[m]),
                .rst_n_in  ((m == 0 ? rx0_rst_n : rx1_rst_n) & core_rst_n),
                .scan_mode (scan_mode),
                .rst_n_out (rx_pin_rst_n[m])
            );

            d2d_reset_sync u_rx_core_reset (
                .clk       (rx_root[m]),
                .rst_n_in  (core_rst_n),
                .scan_mode (scan_mode),
                .rst_n_out (rx_core_rst_n[m])
            );

            d2d_reset_sync u_rx_link_reset (
                .clk       (rx_root[m]),
                .rst_n_in  (link_wr_rst_n),
                .scan_mode (scan_mode),
                .rst_n_out (rx_link_rst_n[m])
            );

            assign rx_rst = ~rx_pin_rst_n[m] | ~rx_link_rst_n[m];

            // Send queues and miss tracker
            d2d_send_queue #(
                .ENTRIES (ENTRIES)
            ) u_queue (
                .clk                (core_root),
                .rst                (core_rst),
                .link_rst           (~link_rd_rst_n),
                .flush              (flush),
                .link_up            (link_up),
                .rd_enq_onehot      (rd_cand_onehot[ENTRIES*m +: ENTRIES] & {ENTRIES{rd_alloc[m]}}),
                .rd_wait_wcb        (rd_wait_wcb[m]),
                .rd_wait_wcb_index  (rd_wait_wcb_index[6*m +: 6]),
                .rd_wait_miss       (rd_wait_miss[m]),
                .rd_wait_miss_index (rd_wait_miss_index[6*m +: 6]),
                .wr_enq             (wr_alloc[m]),
                .wr_enq_onehot      (wr_cand_onehot[ENTRIES*m +: ENTRIES] & {ENTRIES{wr_alloc[m]}}),
                .wr_enq_index       (wr_cand[6*m +: 6]),
                .wr_wait_miss       (wr_wait_miss[m]),
                .wr_wait_miss_index (wr_wait_miss_index[6*m +: 6]),
                .miss_unsent        (miss_unsent[ENTRIES*m +: ENTRIES]),
                .miss_addr          (miss_addr[30*ENTRIES*m +: 30*ENTRIES]),
                .wcb_addr           (wcb_addr[30*ENTRIES*m +: 30*ENTRIES]),
                .ho_rd_onehot       (ho_rd_onehot[ENTRIES*m +: ENTRIES]),
                .ho_wr              (ho_wr[m]),
                .ho_wr_index        (ho_wr_index[6*m +: 6]),
                .fifo_wvalid        (entry_wvalid),
                .fifo_wdata         (entry_wdata),
                .fifo_wfull         (entry_wfull),
                .credit_gray        (credit_gray)
            );

            d2d_miss #(
                .ENTRIES (ENTRIES)
            ) u_miss (
                .clk            (core_root),
                .rst            (core_rst),
                .miss_valid     (miss_valid[ENTRIES*m +: ENTRIES]),
                .wcb_valid      (wcb_valid[ENTRIES*m +: ENTRIES]),
                .rd_alloc       (rd_alloc[m]),
                .wr_alloc       (wr_alloc[m]),
                .rd_cand_onehot (rd_cand_onehot[ENTRIES*m +: ENTRIES]),
                .wr_cand_onehot (wr_cand_onehot[ENTRIES*m +: ENTRIES]),
                .rd_cand        (rd_cand[6*m +: 6]),
                .wr_cand        (wr_cand[6*m +: 6]),
                .rd_pred        (rd_pred[m]),
                .rd_pred_onehot (rd_pred_onehot[ENTRIES*m +: ENTRIES]),
                .rd_tag         (s1_rd_tag),
                .rd_half        (s1_rd_half),
                .pick           (pick[m]),
                .pick_index     (pick_index[6*m +: 6]),
                .blocked        (blocked[ENTRIES*m +: ENTRIES]),
                .meta_busy      (meta_busy[m]),
                .meta_rdata     (meta_rdata[9*m +: 9]),
                .release_valid  (release_rvalid),
                .release_index  (release_rdata),
                .release_pop    (release_pop),
                .wcb_free       (wcb_free[m]),
                .wcb_free_index (wcb_free_index[6*m +: 6])
            );

            // Crossings between core and tx
            d2d_async_fifo #(
                .WIDTH (37),
                .DEPTH (8)
            ) u_entry_fifo (
                .wclk   (core_root),
                .wrst   (core_wr_side_rst),
                .wvalid (entry_wvalid),
                .wdata  (entry_wdata),
                .wfull  (entry_wfull),
                .rclk   (tx_root),
                .rrst   (tx_rd_side_rst),
                .rvalid (entry_rvalid),
                .rdata  (entry_rdata),
                .rpop   (entry_pop)
            );

            d2d_async_fifo #(
                .WIDTH (6),
                .DEPTH (8)
            ) u_release_fifo (
                .wclk   (tx_root),
                .wrst   (tx_wr_side_rst),
                .wvalid (release_wvalid),
                .wdata  (release_wdata),
                .wfull  (release_wfull),
                .rclk   (core_root),
                .rrst   (core_wr_side_rst),
                .rvalid (release_rvalid),
                .rdata  (release_rdata),
                .rpop   (release_pop)
            );

            // Write-combine buffer
            d2d_wcb u_wcb (
                .core_clk (core_root),
                .wr_en    (wcb_wr_en[m]),
                .wr_index (wcb_wr_index[6*m +: 6]),
                .wr_data  (s2_wr_data),
                .wr_mask  (s2_wr_mask),
                .wr_new   (wcb_wr_new[m]),
                .tx_clk   (tx_root),
                .rd_en    (wcb_rd_en),
                .rd_index (wcb_rd_index),
                .rd_data  (wcb_rd_data),
                .rd_mask  (wcb_rd_mask)
            );

            // Flit packer
            d2d_sync #(
                .WIDTH (1)
            ) u_init_ack_sync (
                .clk (tx_root),
                .d   (init_ack_seen[m]),
                .q   (init_acked)
            );

            d2d_tx_packer u_packer (
                .tx_clk          (tx_root),
                .rst             (tx_rd_side_rst),
                .init_acked      (init_acked),
                .init_run_length (init_run_length),
                .entry_valid     (entry_rvalid),
                .entry           (entry_rdata),
                .entry_pop       (entry_pop),
                .wcb_rd_en       (wcb_rd_en),
                .wcb_rd_index    (wcb_rd_index),
                .wcb_rd_data     (wcb_rd_data),
                .wcb_rd_mask     (wcb_rd_mask),
                .release_valid   (release_wvalid),
                .release_index   (release_wdata),
                .release_full    (release_wfull),
                .tx_data         (tx_lanes[256*m +: 256])
            );

            // Flit unpacker and return buffer
            d2d_rx_unpacker u_unpacker (
                .rx_clk        (rx_root[m]),
                .rst           (rx_rst),
                .core_rst      (~rx_core_rst_n[m]),
                .rx_data       (rx_lanes[256*m +: 256]),
                .awaited       (awaited[64*m +: 64]),
                .init_ack_seen (init_ack_seen[m]),
                .credit_gray   (credit_gray),
                .rb_wr_en      (rb_wr_en),
                .rb_wr_half    (rb_wr_half),
                .rb_wr_index   (rb_wr_index),
                .rb_wr_data    (rb_wr_data),
                .fill_toggle   (fill_toggle[64*m +: 64])
            );

            d2d_return_buffer u_return_buffer (
                .rx_clk   (rx_root[m]),
                .wr_en    (rb_wr_en),
                .wr_half  (rb_wr_half),
                .wr_index (rb_wr_index),
                .wr_data  (rb_wr_data),
                .core_clk (core_root),
                .rd_en    (rb_rd_en[m]),
                .rd_index (pick_index[6*m +: 6]),
                .rd_data  (rb_rd_data[512*m +: 512])
            );
        end
    endgenerate

    // Chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule

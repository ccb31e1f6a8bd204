// Configuration ring

module d2d_config_ring (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    output wire        ring_out,
    input  wire        snap_req,
    output reg         snap_ack,
    output wire [15:0] snap_cfg,
    input  wire        evt_req,
    input  wire [7:0]  evt_wcb_discard,
    input  wire [7:0]  evt_fill_drop,
    input  wire [3:0]  evt_link_down,
    output reg         evt_ack,
    input  wire [1:0]  module_up
);

    reg  [63:0] chain;
    reg         link_enable;
    reg  [3:0]  init_run_length;
    reg  [4:0]  shadow;
    reg  [15:0] wcb_discards;
    reg  [15:0] fill_drops;
    reg  [7:0]  link_downs;

    wire        snap_req_sync;
    wire        evt_req_sync;
    wire [1:0]  module_up_sync;
    wire [15:0] config_word;
    wire [47:0] status_word;
    wire        snap_take;
    wire        evt_take;
    wire [16:0] wcb_discard_sum;
    wire [16:0] fill_drop_sum;
    wire [8:0]  link_down_sum;

    assign config_word = {11'd0, init_run_length, link_enable};
    assign status_word = {6'd0, module_up_sync, link_downs, fill_drops, wcb_discards};

    // Shift, update or capture
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            chain <= 64'd0;
        end else if (ring_shift) begin
            chain <= {ring_in, chain[63:1]};
        end else if (!ring_update) begin
            chain <= {status_word, config_word};
        end
    end

    assign ring_out = chain[0];

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            link_enable <= 1'b1;
            init_run_length <= 4'd4;
        end else if (!ring_shift && ring_update) begin
            link_enable <= chain[0];
            init_run_length <= chain[4:1];
        end
    end

    // Synchronize the requests and the module state
    d2d_sync #(
        .WIDTH (1)
    ) u_snap_sync (
        .clk (ring_clk),
        .d   (snap_req),
        .q   (snap_req_sync)
    );

    d2d_sync #(
        .WIDTH (1)
    ) u_evt_sync (
        .clk (ring_clk),
        .d   (evt_req),
        .q   (evt_req_sync)
    );

    d2d_sync #(
        .WIDTH (2)
    ) u_up_sync (
        .clk (ring_clk),
        .d   (module_up),
        .q   (module_up_sync)
    );

    // Acknowledge no new request during reset, but let an acknowledged one finish
    assign snap_take = snap_req_sync & ~snap_ack & ~ring_rst;
    assign evt_take = evt_req_sync & ~evt_ack & ~ring_rst;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            snap_ack <= snap_ack & snap_req_sync;
            evt_ack <= evt_ack & evt_req_sync;
        end else begin
            snap_ack <= snap_req_sync;
            evt_ack <= evt_req_sync;
        end
    end

    // Hold the snapshot from one acknowledge to the next, reset or not
    always @(posedge ring_clk) begin
        if (snap_take) begin
            shadow <= config_word[4:0];
        end
    end

    assign snap_cfg = {11'd0, shadow};

    // Accumulate the status counts, saturating
    assign wcb_discard_sum = {1'b0, wcb_discards} + {9'd0, evt_wcb_discard};
    assign fill_drop_sum = {1'b0, fill_drops} + {9'd0, evt_fill_drop};
    assign link_down_sum = {1'b0, link_downs} + {5'd0, evt_link_down};

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            wcb_discards <= 16'd0;
            fill_drops <= 16'd0;
            link_downs <= 8'd0;
        end else if (evt_take) begin
            wcb_discards <= wcb_discard_sum[16] ? 16'hFFFF : wcb_discard_sum[15:0];
            fill_drops <= fill_drop_sum[16] ? 16'hFFFF : fill_drop_sum[15:0];
            link_downs <= link_down_sum[8] ? 8'hFF : link_down_sum[7:0];
        end
    end

endmodule

// Link control

module d2d_link_control (
    input  wire        clk,
    input  wire        rst,

    input  wire        tx_pin_rst_n,
    input  wire        tx_wr_rst_n,
    input  wire        tx_rd_rst_n,
    input  wire [1:0]  rx_pin_rst_n,
    input  wire [1:0]  rx_link_rst_n,
    input  wire [1:0]  init_ack_seen,

    output reg         link_wr_rst_n,
    output reg         link_rd_rst_n,
    output reg         link_up,
    output reg         flush,
    output reg         free_all,
    output reg  [1:0]  module_up,

    input  wire        busy,
    input  wire        idle,
    input  wire [7:0]  wcb_in_use,
    input  wire [1:0]  fill_drop,

    output reg         snap_req,
    input  wire        snap_ack,
    input  wire [4:0]  snap_cfg,
    output reg  [3:0]  init_run_length,

    output reg         evt_req,
    input  wire        evt_ack,
    output reg  [7:0]  evt_wcb_discard,
    output reg  [7:0]  evt_fill_drop,
    output reg  [3:0]  evt_link_down
);

    localparam [2:0] ASSERT     = 3'd0;
    localparam [2:0] FLUSH      = 3'd1;
    localparam [2:0] HOLD       = 3'd2;
    localparam [2:0] RELEASE_WR = 3'd3;
    localparam [2:0] RELEASE_RD = 3'd4;
    localparam [2:0] INIT       = 3'd5;
    localparam [2:0] UP         = 3'd6;
    localparam [2:0] DOWN       = 3'd7;

    // A last release crosses within 4 cycles of the acknowledge, and the far end answers INIT
    // within 32 link cycles (47 core cycles)
    localparam [6:0] DRAIN_CYCLES = 7'd8;
    localparam [6:0] INIT_CYCLES  = 7'd64;

    reg  [2:0]  state;
    reg  [2:0]  next;
    reg         link_enable;
    reg  [3:0]  run_length;
    reg         snap_new;
    reg  [7:0]  acc_discard;
    reg  [7:0]  acc_drop;
    reg  [3:0]  acc_down;
    reg  [6:0]  stopped;

    wire [10:0] seen;
    wire        pins_in_reset;
    wire        all_in_reset;
    wire        writers_out;
    wire        readers_out;
    wire        both_up;
    wire        cause;
    wire        drained;
    wire        init_sent;
    wire        snap_done;
    wire        evt_start;
    wire [7:0]  new_discard;
    wire [7:0]  new_drop;
    wire [3:0]  new_down;

    function [7:0] add8;
        input [7:0] a;
        input [7:0] b;
        reg   [8:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            add8 = sum[8] ? 8'hff : sum[7:0];
        end
    endfunction

    function [3:0] add4;
        input [3:0] a;
        input [3:0] b;
        reg   [4:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            add4 = sum[4] ? 4'hf : sum[3:0];
        end
    endfunction

    // Bring the levels of the other domains over
    d2d_sync #(
        .WIDTH (11)
    ) u_sync (
        .clk (clk),
        .d   ({evt_ack, snap_ack, init_ack_seen, rx_link_rst_n, rx_pin_rst_n, tx_rd_rst_n, tx_wr_rst_n, tx_pin_rst_n}),
        .q   (seen)
    );

    assign pins_in_reset = ~seen[0] | ~seen[3] | ~seen[4];
    assign all_in_reset = ~seen[1] & ~seen[2] & ~seen[5] & ~seen[6];
    assign writers_out = seen[1] & seen[5] & seen[6];
    assign readers_out = seen[2];
    assign both_up = seen[7] & seen[8];
    assign cause = pins_in_reset | ~link_enable;

    // Count the cycles for which the tx acknowledge has shown the packers in reset. The release
    // FIFOs are reset only after the last releases have crossed, and the unpackers are released
    // only after the far end has answered this INIT run rather than an earlier one.
    always @(posedge clk) begin
        if (rst | seen[2]) begin
            stopped <= 7'd0;
        end else if (stopped != INIT_CYCLES) begin
            stopped <= stopped + 7'd1;
        end
    end

    assign drained = (stopped >= DRAIN_CYCLES);
    assign init_sent = (stopped == INIT_CYCLES);

    // Sequence the link resets
    always @(*) begin
        next = state;
        case (state)
            ASSERT: begin
                if (all_in_reset) begin
                    next = FLUSH;
                end
            end
            FLUSH: begin
                next = HOLD;
            end
            HOLD: begin
                if (~pins_in_reset & snap_new & link_enable & init_sent) begin
                    next = RELEASE_WR;
                end
            end
            RELEASE_WR: begin
                if (cause) begin
                    next = ASSERT;
                end else if (writers_out) begin
                    next = RELEASE_RD;
                end
            end
            RELEASE_RD: begin
                if (cause) begin
                    next = ASSERT;
                end else if (readers_out) begin
                    next = INIT;
                end
            end
            INIT: begin
                if (cause) begin
                    next = ASSERT;
                end else if (both_up & idle) begin
                    next = UP;
                end
            end
            UP: begin
                if (cause | ~both_up) begin
                    next = DOWN;
                end
            end
            default: begin
                if (~busy & drained) begin
                    next = ASSERT;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= ASSERT;
            link_wr_rst_n <= 1'b0;
            link_rd_rst_n <= 1'b0;
            link_up <= 1'b0;
            flush <= 1'b0;
            free_all <= 1'b0;
        end else begin
            state <= next;
            link_wr_rst_n <= (next != ASSERT) & (next != FLUSH) & (next != HOLD);
            link_rd_rst_n <= (next != ASSERT) & (next != FLUSH) & (next != HOLD) & (next != RELEASE_WR) & (next != DOWN);
            link_up <= (next == UP);
            flush <= (next == FLUSH);
            free_all <= (state == INIT) & (next == UP);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            module_up <= 2'b00;
        end else begin
            module_up <= seen[8:7];
        end
    end

    // Take configuration snapshots one after another, four-phase
    assign snap_done = snap_req & seen[9];

    always @(posedge clk) begin
        if (rst) begin
            snap_req <= 1'b0;
            link_enable <= 1'b0;
            snap_new <= 1'b0;
        end else begin
            if (~snap_req & ~seen[9]) begin
                snap_req <= 1'b1;
            end else if (snap_done) begin
                snap_req <= 1'b0;
            end
            if (snap_done) begin
                link_enable <= snap_cfg[0];
            end
            if (snap_done) begin
                snap_new <= 1'b1;
            end else if (next == HOLD && state != HOLD) begin
                snap_new <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (snap_done) begin
            run_length <= snap_cfg[4:1];
        end
    end

    // Fix the INIT run length for the whole time the link is up
    always @(posedge clk) begin
        if (rst) begin
            init_run_length <= 4'd4;
        end else if ((state == HOLD) & (next == RELEASE_WR)) begin
            init_run_length <= run_length;
        end
    end

    // Hand status counts to the ring, four-phase
    assign new_discard = (state == FLUSH) ? wcb_in_use : 8'd0;
    assign new_drop = {7'd0, fill_drop[0]} + {7'd0, fill_drop[1]};
    assign new_down = {3'd0, (state == UP) & (next == DOWN)};
    assign evt_start = ~evt_req & ~seen[10] & ((acc_discard != 8'd0) | (acc_drop != 8'd0) | (acc_down != 4'd0));

    always @(posedge clk) begin
        if (rst) begin
            evt_req <= 1'b0;
            acc_discard <= 8'd0;
            acc_drop <= 8'd0;
            acc_down <= 4'd0;
        end else if (evt_start) begin
            evt_req <= 1'b1;
            acc_discard <= new_discard;
            acc_drop <= new_drop;
            acc_down <= new_down;
        end else begin
            if (evt_req & seen[10]) begin
                evt_req <= 1'b0;
            end
            acc_discard <= add8(acc_discard, new_discard);
            acc_drop <= add8(acc_drop, new_drop);
            acc_down <= add4(acc_down, new_down);
        end
    end

    always @(posedge clk) begin
        if (evt_start) begin
            evt_wcb_discard <= acc_discard;
            evt_fill_drop <= acc_drop;
            evt_link_down <= acc_down;
        end
    end

endmodule

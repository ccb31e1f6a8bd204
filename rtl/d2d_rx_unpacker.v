// Flit unpacker

module d2d_rx_unpacker (
    input  wire         rx_clk,
    input  wire         rst,
    input  wire         core_rst,
    input  wire [255:0] rx_data,
    input  wire [63:0]  awaited,
    output reg          init_ack_seen,
    output reg  [5:0]   credit_gray,
    output reg          rb_wr_en,
    output reg          rb_wr_half,
    output reg  [5:0]   rb_wr_index,
    output wire [255:0] rb_wr_data,
    output reg  [63:0]  fill_toggle
);

    localparam [255:0] INIT_ACK = {16{16'hA5A5}};

    localparam [1:0] POS_DROP = 2'd0;
    localparam [1:0] POS_HEADER = 2'd1;
    localparam [1:0] POS_DATA0 = 2'd2;
    localparam [1:0] POS_DATA1 = 2'd3;

    reg  [255:0] capture;
    reg  [1:0]   ack_run;
    reg  [1:0]   position;
    reg          fill_write;
    reg  [63:0]  filled;

    wire         is_ack;
    wire         run_done;
    wire [3:0]   flit_type;
    wire         fill_header;
    wire         credit_return;
    wire [5:0]   credit_count;
    wire [5:0]   credit_next;
    wire [63:0]  awaited_seen;
    wire [63:0]  header_select;
    wire         write_ok;
    wire         toggle_clk;
    wire [63:0]  toggle_flip;

    genvar i;

    // Capture every flit at the pins
    always @(posedge rx_clk) begin
        capture <= rx_data;
    end

    assign rb_wr_data = capture;

    // Find the framing after a run of three INIT_ACK flits
    assign is_ack = (capture == INIT_ACK);
    assign run_done = is_ack & (ack_run >= 2'd2);

    always @(posedge rx_clk) begin
        if (rst) begin
            ack_run <= 2'd0;
            init_ack_seen <= 1'b0;
        end else begin
            if (!is_ack) begin
                ack_run <= 2'd0;
            end else if (ack_run != 2'd3) begin
                ack_run <= ack_run + 2'd1;
            end
            if (run_done) begin
                init_ack_seen <= 1'b1;
            end
        end
    end

    // Decode the flit at a header position
    assign flit_type = capture[255:252];
    assign fill_header = (position == POS_HEADER) & (flit_type == 4'h2);
    assign credit_return = (position == POS_HEADER) & ((flit_type == 4'h2) | (flit_type == 4'h0)) & capture[245];

    // Synchronize the core's awaited flags
    d2d_sync #(
        .WIDTH (64)
    ) u_awaited_sync (
        .clk (rx_clk),
        .d   (awaited),
        .q   (awaited_seen)
    );

    // Write a fill only into the row of a miss that the core awaits and that no
    // fill has written since. The core drops every other fill event, so a repeated
    // or stale fill would otherwise overwrite a line that still waits to be returned.
    // The core raises a flag when it hands the read to the link, at least two rx
    // cycles before the read's own fill can reach the capture registers.
    generate
        for (i = 0; i < 64; i = i + 1) begin : header_bits
            localparam [5:0] INDEX = i;

            assign header_select[i] = (capture[251:246] == INDEX);
        end
    endgenerate

    assign write_ok = |(header_select & awaited_seen & ~filled);

    // Hold a written row until the core no longer awaits it
    always @(posedge rx_clk) begin
        if (core_rst) begin
            filled <= 64'd0;
        end else begin
            filled <= (filled & awaited_seen) | (header_select & {64{fill_header & write_ok}});
        end
    end

    // Step through header and data positions
    always @(posedge rx_clk) begin
        if (rst) begin
            position <= POS_DROP;
            fill_write <= 1'b0;
            rb_wr_en <= 1'b0;
            rb_wr_half <= 1'b0;
        end else if (run_done) begin
            position <= POS_HEADER;
            fill_write <= 1'b0;
            rb_wr_en <= 1'b0;
            rb_wr_half <= 1'b0;
        end else begin
            case (position)
                POS_HEADER: begin
                    position <= fill_header ? POS_DATA0 : POS_HEADER;
                end
                POS_DATA0: begin
                    position <= POS_DATA1;
                end
                POS_DATA1: begin
                    position <= POS_HEADER;
                end
                default: begin
                    position <= POS_DROP;
                end
            endcase
            if (fill_header) begin
                fill_write <= write_ok;
            end
            rb_wr_en <= (fill_header & write_ok) | ((position == POS_DATA0) & fill_write);
            rb_wr_half <= (position == POS_DATA0);
        end
    end

    always @(posedge rx_clk) begin
        if (fill_header) begin
            rb_wr_index <= capture[251:246];
        end
    end

    // Count returned write credits in Gray code for the core
    generate
        for (i = 0; i < 6; i = i + 1) begin : credit_bits
            assign credit_count[i] = ^credit_gray[5:i];
        end
    endgenerate

    assign credit_next = (credit_count + 6'd1) ^ ((credit_count + 6'd1) >> 1);

    always @(posedge rx_clk) begin
        if (rst) begin
            credit_gray <= 6'd0;
        end else if (credit_return) begin
            credit_gray <= credit_next;
        end
    end

    // Flip the fill-done toggle in the second data flit's write slot, on the falling edge,
    // whether or not the fill was written, so that the core counts the fills it drops.
    // Only the core reset clears the toggles, so that a link reset cannot make or lose a fill event.
    d2d_clock_inv u_toggle_clock (
        .clk   (rx_clk),
        .clk_n (toggle_clk)
    );

    // Decode the index bit by bit instead of shifting by it, so that the unreset index
    // cannot make the toggles unknown while no fill is written
    generate
        for (i = 0; i < 64; i = i + 1) begin : flip_bits
            localparam [5:0] INDEX = i;

            assign toggle_flip[i] = rb_wr_half & (rb_wr_index == INDEX);
        end
    endgenerate

    always @(posedge toggle_clk) begin
        if (core_rst) begin
            fill_toggle <= 64'd0;
        end else begin
            fill_toggle <= fill_toggle ^ toggle_flip;
        end
    end

endmodule

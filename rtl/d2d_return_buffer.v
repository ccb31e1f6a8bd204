// Return buffer

module d2d_return_buffer (
    input  wire         rx_clk,
    input  wire         wr_en,
    input  wire         wr_half,
    input  wire [5:0]   wr_index,
    input  wire [255:0] wr_data,
    input  wire         core_clk,
    input  wire         rd_en,
    input  wire [5:0]   rd_index,
    output wire [511:0] rd_data
);

    wire write_clk;
    wire low_en;
    wire high_en;

    genvar i;

    // Write on the falling rx edge, half a cycle after the capture registers load
    d2d_clock_inv u_write_clock (
        .clk   (rx_clk),
        .clk_n (write_clk)
    );

    assign low_en = wr_en & ~wr_half;
    assign high_en = wr_en & wr_half;

    // Macros 0 to 3 hold half 0, macros 4 to 7 half 1
    generate
        for (i = 0; i < 8; i = i + 1) begin : data
            d2d_rf64x64 u_ram (
                .wclk  (write_clk),
                .wen   ((i < 4) ? low_en : high_en),
                .waddr (wr_index),
                .wdata (wr_data[64*(i%4)+63:64*(i%4)]),
                .wmask ({64{1'b1}}),
                .rclk  (core_clk),
                .ren   (rd_en),
                .raddr (rd_index),
                .rdata (rd_data[64*i+63:64*i])
            );
        end
    endgenerate

endmodule

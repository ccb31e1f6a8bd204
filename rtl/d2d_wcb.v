// Write-combine buffer

module d2d_wcb (
    input  wire         core_clk,
    input  wire         wr_en,
    input  wire [5:0]   wr_index,
    input  wire [511:0] wr_data,
    input  wire [63:0]  wr_mask,
    input  wire         wr_new,
    input  wire         tx_clk,
    input  wire         rd_en,
    input  wire [5:0]   rd_index,
    output wire [511:0] rd_data,
    output wire [63:0]  rd_mask
);

    wire [511:0] bit_mask;
    wire [63:0]  mask_word;
    wire [63:0]  mask_bits;

    genvar i;

    // Expand each byte enable to eight bit enables
    generate
        for (i = 0; i < 64; i = i + 1) begin : bytes
            assign bit_mask[8*i+7:8*i] = {8{wr_mask[i]}};
        end
    endgenerate

    // Data macros, 64 line bits each
    generate
        for (i = 0; i < 8; i = i + 1) begin : data
            d2d_rf64x64 u_ram (
                .wclk  (core_clk),
                .wen   (wr_en),
                .waddr (wr_index),
                .wdata (wr_data[64*i+63:64*i]),
                .wmask (bit_mask[64*i+63:64*i]),
                .rclk  (tx_clk),
                .ren   (rd_en),
                .raddr (rd_index),
                .rdata (rd_data[64*i+63:64*i])
            );
        end
    endgenerate

    // Write the mask itself on a new line, and set the new bytes on a merge
    assign mask_word = wr_new ? wr_mask : {64{1'b1}};
    assign mask_bits = wr_new ? {64{1'b1}} : wr_mask;

    d2d_rf64x64 u_mask_ram (
        .wclk  (core_clk),
        .wen   (wr_en),
        .waddr (wr_index),
        .wdata (mask_word),
        .wmask (mask_bits),
        .rclk  (tx_clk),
        .ren   (rd_en),
        .raddr (rd_index),
        .rdata (rd_mask)
    );

endmodule

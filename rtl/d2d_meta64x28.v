// Metadata memory wrapper

module d2d_meta64x28 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [27:0] wdata,
    output wire [27:0] rdata
);

    wire clk_gated;

    // Clock the macro only in a cycle that accesses it, since it spends its power on clock edges
    d2d_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (1'b0),
        .gclk        (clk_gated)
    );

    fakeram7_64x28 u_macro (
        .clk     (clk_gated),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule

// Two-port register file wrapper

module d2d_rf64x64 (
    input  wire        wclk,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    input  wire        rclk,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    wire wclk_gated;
    wire rclk_gated;

    // Clock each port only in a cycle that accesses it, since the macro spends its power on clock edges.
    // The macro holds its read word between reads, and nothing shifts through it, so scan leaves the gates alone.
    d2d_clock_gate u_write_gate (
        .clk         (wclk),
        .enable      (wen),
        .test_enable (1'b0),
        .gclk        (wclk_gated)
    );

    d2d_clock_gate u_read_gate (
        .clk         (rclk),
        .enable      (ren),
        .test_enable (1'b0),
        .gclk        (rclk_gated)
    );

    fakeregfile_64x64 u_macro (
        .wclk      (wclk_gated),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .rclk      (rclk_gated),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule

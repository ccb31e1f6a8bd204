// Reset synchronizer

module d2d_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    wire     first_n;
    wire     second_n;
    reg [1:0] delay_n;

    // Clear the first stage and preset the second stage while the pin is low.
    // Both flops have inverting outputs, so second_n is the released reset, active low.
    DFFASRHQNx1_ASAP7_75t_L u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n_in),
        .SETN   (1'b1),
        .QN     (first_n)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
        .CLK    (clk),
        .D      (first_n),
        .RESETN (1'b1),
        .SETN   (rst_n_in),
        .QN     (second_n)
    );

    // Delay by two plain flops so that assertion is also synchronous
    always @(posedge clk) begin
        delay_n[0] <= second_n;
        delay_n[1] <= delay_n[0];
    end

    // Pass the pin straight through in shift mode.
    // The select is built from kit cells so that synthesis keeps the delayed reset as the only functional path.
    wire scan_mode_n;

    INVx1_ASAP7_75t_L u_select_inv (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (delay_n[1]),
        .A2 (scan_mode_n),
        .B1 (rst_n_in),
        .B2 (scan_mode),
        .Y  (rst_n_out)
    );

endmodule

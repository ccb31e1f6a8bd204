// Two-flop synchronizer

module d2d_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    genvar i;

    // Chain two inverting flops per bit, so the output has the input's polarity
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bits
            wire first_n;

            DFFHQNx1_ASAP7_75t_L u_first (
                .CLK (clk),
                .D   (d[i]),
                .QN  (first_n)
            );

            DFFHQNx1_ASAP7_75t_L u_second (
                .CLK (clk),
                .D   (first_n),
                .QN  (q[i])
            );
        end
    endgenerate

endmodule

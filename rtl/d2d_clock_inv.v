// Clock inverter

module d2d_clock_inv (
    input  wire clk,
    output wire clk_n
);

    INVx2_ASAP7_75t_L u_inv (
        .A (clk),
        .Y (clk_n)
    );

endmodule

// Clock mux

module d2d_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk
);

    wire select_n;

    // Build the mux from an AND-OR cell because the library has no clock mux.
    // The select changes only while every clock domain is held in reset.
    INVx1_ASAP7_75t_L u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk)
    );

endmodule

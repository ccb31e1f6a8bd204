// Clock gate models

`timescale 1ns/1ps

// Liberty gives the kit's clock gates a state table and no function: the latch is open while CLK is low and
// holds ENA or SE, and the gated clock is CLK while the latch holds 1.
module d2d_icg_model (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enabled;

    always @(*) begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule

module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    d2d_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

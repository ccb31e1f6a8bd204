// Ports for the hand-off SDC check
module ameland_d2d (core_clk, rd_valid);
  input core_clk;
  input rd_valid;
endmodule

// Testbench shared state
`timescale 1ns/1ps

package d2d_tb_pkg;

  localparam logic [255:0] INIT_CODE = {16{16'h5A5A}};
  localparam logic [255:0] INIT_ACK_CODE = {16{16'hA5A5}};
  localparam int WRITE_CREDITS = 16;
  localparam int RET_CREDITS = 8;

  typedef realtime time_queue_t[$];

  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_RANDOM, GEN_POOL} generator_t;
  typedef enum int {CREDIT_AT_ONCE, CREDIT_HOLD, CREDIT_TRICKLE, CREDIT_RANDOM} credit_mode_t;
  typedef enum int {PICK_READY, PICK_NEWEST, PICK_RANDOM} pick_t;
  typedef enum int {TURN_RANDOM, TURN_FAST, TURN_SLOW} turnaround_t;

  // Far-end memory of both modules, since every line lives in exactly one module.
  logic [511:0] far_mem [bit [29:0]];

  // Arrival time at the far end of each read whose fill was sent completely, per line
  time_queue_t filled_reads [bit [29:0]];

  // Time at which each sampled fill header's toggle flips at the falling rx edge after its second data flit, per line
  time_queue_t fill_toggles [bit [29:0]];

  // Read tags that the scoreboard holds as outstanding
  bit tag_busy [256];

  // report a failure and end the run
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // line contents before any write, a fixed hash of the address
  function automatic logic [511:0] initial_line(input logic [29:0] addr);
    logic [511:0] line;
    logic [63:0] state;
    state = {34'h2545F491, addr} ^ 64'h9E3779B97F4A7C15;
    for (int word = 0; word < 8; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      line[64*word +: 64] = state;
    end
    return line;
  endfunction

  // apply a byte-masked write to a line
  function automatic logic [511:0] merge_line(input logic [511:0] old_line, input logic [511:0] data,
                                              input logic [63:0] mask);
    logic [511:0] line;
    line = old_line;
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (mask[byte_index]) line[8*byte_index +: 8] = data[8*byte_index +: 8];
    end
    return line;
  endfunction

  function automatic logic [511:0] far_line(input logic [29:0] addr);
    if (far_mem.exists(addr)) return far_mem[addr];
    return initial_line(addr);
  endfunction

  function automatic bit module_of(input logic [29:0] addr);
    return ^addr;
  endfunction

endpackage

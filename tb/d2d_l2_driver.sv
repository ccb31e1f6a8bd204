// L2 request driver and return buffer
`timescale 1ns/1ps

module d2d_l2_driver (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [29:0]  rd_addr,
  output logic         rd_half,
  output logic [7:0]   rd_tag,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [29:0]  wr_addr,
  output logic [7:0]   wr_tag,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_mask,
  input  logic         ret_valid,
  input  logic         ret_last,
  output logic         ret_credit
);
  import d2d_tb_pkg::*;

  localparam real DRIVE_DELAY = 0.1;
  localparam int HISTORY = 1024;

  typedef struct {
    logic [29:0]  addr;
    logic         half;
    logic [511:0] data;
    logic [63:0]  mask;
    longint       at_cycle;
  } request_t;

  // settings
  generator_t   read_gen = GEN_NONE;
  generator_t   write_gen = GEN_NONE;
  int           read_percent = 100;
  int           write_percent = 100;
  int           history_percent = 10;
  int           history_distance = 150;
  int           full_mask_percent = 50;
  logic [29:0]  pool [64];
  int           pool_size = 1;
  logic [29:0]  hot_addr = '0;
  int           hot_percent = 0;
  credit_mode_t credit_mode = CREDIT_AT_ONCE;
  int           trickle_gap = 4;
  bit           junk = 1'b0;
  logic [63:0]  rng = 64'h7F4A7C159E3779B9;

  // state
  longint       cycle = 0;
  request_t     read_queue [$];
  request_t     write_queue [$];
  logic [29:0]  history [HISTORY];
  int           history_count = 0;
  bit           read_parity = 1'b0;
  bit           write_parity = 1'b0;
  int           next_tag = 0;
  logic [7:0]   next_write_tag = '0;
  bit           rd_ready_seen = 1'b0;
  bit           wr_ready_seen = 1'b0;
  bit           armed = 1'b0;
  int           buffered = 0;
  int           to_credit = 0;
  int           trickle_count = 0;

  // counters read by the testbench
  longint       reads_sent = 0;
  longint       writes_sent = 0;
  longint       beats = 0;
  longint       lines = 0;
  longint       read_accept_cycle = -1;
  longint       write_accept_cycle = -1;
  realtime      read_accept_time = 0.0;
  realtime      write_accept_time = 0.0;

  initial begin
    rd_valid = 1'b0;
    rd_addr = '0;
    rd_half = 1'b0;
    rd_tag = '0;
    wr_valid = 1'b0;
    wr_addr = '0;
    wr_tag = '0;
    wr_data = '0;
    wr_mask = '0;
    ret_credit = 1'b0;
    for (int index = 0; index < 64; index++) pool[index] = '0;
    for (int index = 0; index < HISTORY; index++) history[index] = '0;
  end

  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) line[32*word +: 32] = random_word();
    return line;
  endfunction

  function automatic logic [29:0] with_parity(input logic [29:0] addr, input bit parity);
    logic [29:0] result;
    result = addr;
    if (^result != parity) result[0] = ~result[0];
    return result;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    int pick;
    pick = random_word() % 100;
    if (pick < full_mask_percent) return '1;
    if (pick == 99) return '0;
    mask = {random_word(), random_word()};
    if (pick % 3 == 0) mask = mask & {random_word(), random_word()};
    return mask;
  endfunction

  // queue requests for the edge at_cycle or later
  task automatic push_read(input logic [29:0] addr, input logic half, input longint at_cycle);
    request_t request;
    request.addr = addr;
    request.half = half;
    request.data = '0;
    request.mask = '0;
    request.at_cycle = at_cycle;
    read_queue.push_back(request);
  endtask

  task automatic push_write(input logic [29:0] addr, input logic [511:0] data, input logic [63:0] mask,
                            input longint at_cycle);
    request_t request;
    request.addr = addr;
    request.half = 1'b0;
    request.data = data;
    request.mask = mask;
    request.at_cycle = at_cycle;
    write_queue.push_back(request);
  endtask

  function automatic int free_tag();
    int tag;
    for (int step = 0; step < 256; step++) begin
      tag = (next_tag + step) % 256;
      if (!tag_busy[tag]) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bit idle();
    return !rd_valid && !wr_valid && read_queue.size() == 0 && write_queue.size() == 0;
  endfunction

  function automatic logic [29:0] read_address();
    int distance;
    case (read_gen)
      GEN_POOL: return pool[random_word() % pool_size];
      GEN_WORKLOAD: begin
        read_parity = ~read_parity;
        if (history_count > history_distance + 300 && random_word() % 100 < history_percent) begin
          distance = history_distance + random_word() % 200;
          return with_parity(history[(history_count - distance) % HISTORY], read_parity);
        end
        return with_parity({1'b0, random_word()}, read_parity);
      end
      default: begin
        if (history_count > 8 && random_word() % 100 < history_percent) begin
          distance = 1 + random_word() % ((history_count < HISTORY ? history_count : HISTORY) - 1);
          return history[(history_count - distance) % HISTORY];
        end
        return random_word();
      end
    endcase
  endfunction

  function automatic logic [29:0] write_address();
    if (hot_percent > 0 && random_word() % 100 < hot_percent) return hot_addr;
    case (write_gen)
      GEN_POOL: return pool[random_word() % pool_size];
      GEN_WORKLOAD: begin
        write_parity = ~write_parity;
        return with_parity({1'b1, random_word()}, write_parity);
      end
      default: return random_word();
    endcase
  endfunction

  function automatic void drive_junk();
    rd_valid = random_word() % 2;
    rd_addr = random_word();
    rd_half = random_word() % 2;
    rd_tag = random_word();
    wr_valid = random_word() % 2;
    wr_addr = random_word();
    wr_tag = random_word();
    wr_data = random_line();
    wr_mask = {random_word(), random_word()};
    ret_credit = random_word() % 2;
  endfunction

  // present the next read, if one is due and a tag is free
  function automatic void next_read();
    int tag;
    logic [29:0] addr;
    if (read_queue.size() > 0) begin
      if (read_queue[0].at_cycle > cycle + 1) return;
      tag = free_tag();
      if (tag < 0) return;
      rd_addr = read_queue[0].addr;
      rd_half = read_queue[0].half;
      void'(read_queue.pop_front());
    end else begin
      if (read_gen == GEN_NONE || random_word() % 100 >= read_percent) return;
      tag = free_tag();
      if (tag < 0) return;
      rd_addr = read_address();
      rd_half = random_word() % 2;
    end
    rd_tag = tag;
    rd_valid = 1'b1;
  endfunction

  function automatic void next_write();
    if (write_queue.size() > 0) begin
      if (write_queue[0].at_cycle > cycle + 1) return;
      wr_addr = write_queue[0].addr;
      wr_data = write_queue[0].data;
      wr_mask = write_queue[0].mask;
      void'(write_queue.pop_front());
    end else begin
      if (write_gen == GEN_NONE || random_word() % 100 >= write_percent) return;
      wr_addr = write_address();
      wr_data = random_line();
      wr_mask = random_mask();
    end
    wr_tag = next_write_tag;
    next_write_tag = next_write_tag + 1;
    wr_valid = 1'b1;
  endfunction

  // return buffer and credits, one beat a cycle
  function automatic void take_return();
    if (core_rst_n !== 1'b1) begin
      armed = armed || (core_rst_n === 1'b0);
      buffered = 0;
      to_credit = 0;
      ret_credit = 1'b0;
      return;
    end
    if (!armed) return;
    ret_credit = 1'b0;
    if (ret_valid === 1'b1) begin
      if (ret_last !== 1'b1 && buffered + to_credit > RET_CREDITS - 2)
        fail($sformatf("return line started with %0d free beats in the L2", RET_CREDITS - buffered - to_credit));
      buffered++;
      beats++;
      if (ret_last === 1'b1) lines++;
      if (buffered + to_credit > RET_CREDITS) fail("return beat beyond the L2's buffer");
    end

    // drain the buffer as the mode allows
    case (credit_mode)
      CREDIT_AT_ONCE: begin
        to_credit += buffered;
        buffered = 0;
      end
      CREDIT_TRICKLE: begin
        trickle_count++;
        if (trickle_count >= trickle_gap && buffered > 0) begin
          trickle_count = 0;
          buffered--;
          to_credit++;
        end
      end
      CREDIT_RANDOM: begin
        if (buffered > 0 && random_word() % 2 == 0) begin
          buffered--;
          to_credit++;
        end
      end
      default: ;
    endcase

    // one credit a cycle
    if (to_credit > 0) begin
      to_credit--;
      ret_credit = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    #(DRIVE_DELAY);

    if (junk) begin
      drive_junk();
    end else begin
      // transfers at this edge
      if (rd_valid && rd_ready_seen) begin
        reads_sent++;
        read_accept_cycle = cycle;
        read_accept_time = $realtime - DRIVE_DELAY;
        rd_valid = 1'b0;
      end
      if (wr_valid && wr_ready_seen) begin
        writes_sent++;
        write_accept_cycle = cycle;
        write_accept_time = $realtime - DRIVE_DELAY;
        history[history_count % HISTORY] = wr_addr;
        history_count++;
        wr_valid = 1'b0;
      end
      if (!rd_valid) next_read();
      if (!wr_valid) next_write();
      take_return();
    end
    rd_ready_seen = (rd_ready === 1'b1);
    wr_ready_seen = (wr_ready === 1'b1);
  end

endmodule

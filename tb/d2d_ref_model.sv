// Reference model and scoreboard of the L2 ports
`timescale 1ns/1ps

module d2d_ref_model (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         tx_rst_n,
  input logic         rx0_rst_n,
  input logic         rx1_rst_n,
  input logic         link_hold,
  input logic         link_hold_strict,
  input logic [1:0]   far_init,
  input logic         rd_valid,
  input logic         rd_ready,
  input logic [29:0]  rd_addr,
  input logic         rd_half,
  input logic [7:0]   rd_tag,
  input logic         wr_valid,
  input logic         wr_ready,
  input logic [29:0]  wr_addr,
  input logic [7:0]   wr_tag,
  input logic [511:0] wr_data,
  input logic [63:0]  wr_mask,
  input logic         wr_resp_valid,
  input logic [7:0]   wr_resp_tag,
  input logic         ret_valid,
  input logic [255:0] ret_data,
  input logic [7:0]   ret_tag,
  input logic         ret_half,
  input logic         ret_last,
  input logic         ret_error
);
  import d2d_tb_pkg::*;

  localparam real SAMPLE_DELAY = 0.2;
  localparam int CORE_RESET_EDGES = 3;
  localparam real LINK_ALLOWANCE = 8.0;
  localparam real TOGGLE_GUARD = 0.02;
  localparam int  TOGGLE_TO_BEAT_EDGES = 4;

  typedef struct {
    logic [29:0]  addr;
    logic         half;
    logic [511:0] expected;
    longint       seq;
    realtime      accepted;
    bit           error_allowed;
    bit           may_vanish;
  } read_t;

  typedef struct {
    logic [7:0] tag;
    longint     due;
    bit         optional;
  } response_t;

  typedef struct {
    longint       seq;
    logic [511:0] data;
    logic [63:0]  mask;
  } write_t;

  typedef write_t write_queue_t[$];

  // settings
  real max_read_age = 2500.0;

  // A run that counts its failing cases sets tally: a line returned with wrong data is then reported and counted
  // instead of ending the run, and each returned line is kept by address.
  bit  tally = 1'b0;

  // line contents at acceptance, and the writes not yet known to be applied
  logic [511:0] full_line [bit [29:0]];
  logic [511:0] base_line [bit [29:0]];
  longint       base_seq [bit [29:0]];
  write_queue_t history [bit [29:0]];

  read_t        reads [int];
  int           vanished [$];
  response_t    responses [$];

  longint  cycle = 0;
  longint  seq = 0;
  bit      armed = 1'b0;
  bit      down = 1'b0;
  bit      core_down = 1'b0;
  bit      ready_before = 1'b0;
  realtime core_fall = 0.0;
  int      core_low_edges = 0;
  realtime tx_fall = 0.0;
  realtime rx0_fall = 0.0;
  realtime rx1_fall = 0.0;
  realtime core_high = 0.0;
  realtime tx_high = 0.0;
  realtime rx0_high = 0.0;
  realtime rx1_high = 0.0;

  bit          beat_pending = 1'b0;
  logic [7:0]  beat_tag = '0;
  logic        beat_half = 1'b0;
  logic        beat_error = 1'b0;
  logic [511:0] beat_line = '0;
  bit          beat_wrong = 1'b0;

  // counters read by the testbench
  longint reads_accepted = 0;
  longint writes_accepted = 0;
  longint lines_returned = 0;
  longint error_returns = 0;
  longint responses_seen = 0;
  longint resyncs = 0;
  longint lines_resynced = 0;
  longint writes_discarded = 0;
  longint down_events = 0;
  longint first_beat_cycle = -1;
  longint lines_wrong = 0;
  logic [511:0] returned_line [bit [29:0]];

  realtime core_edges [$];

  initial begin
    for (int tag = 0; tag < 256; tag++) tag_busy[tag] = 1'b0;
  end

  always @(negedge core_rst_n) core_fall = $realtime;
  always @(negedge tx_rst_n) tx_fall = $realtime;
  always @(negedge rx0_rst_n) rx0_fall = $realtime;
  always @(negedge rx1_rst_n) rx1_fall = $realtime;

  // A pin that falls in the sampling step itself may not have updated its fall time yet.
  function automatic realtime fall_time(input realtime fall, input realtime high);
    return fall < high ? $realtime : fall;
  endfunction

  function automatic logic [511:0] line_now(input logic [29:0] addr);
    if (full_line.exists(addr)) return full_line[addr];
    return initial_line(addr);
  endfunction

  function automatic logic [255:0] half_of(input logic [511:0] line, input logic half);
    return half ? line[511:256] : line[255:0];
  endfunction

  function automatic int outstanding();
    return reads.num();
  endfunction

  function automatic int pending_responses();
    return responses.size();
  endfunction

  function automatic bit any_reset();
    return core_rst_n !== 1'b1 || tx_rst_n !== 1'b1 || rx0_rst_n !== 1'b1 || rx1_rst_n !== 1'b1;
  endfunction

  // link came back: the far end holds a prefix of each line's unconfirmed writes
  function automatic void resync();
    logic [511:0] far_value;
    logic [511:0] candidate;
    bit found;
    int applied;
    foreach (history[addr]) begin
      far_value = far_line(addr);
      candidate = base_line[addr];
      found = (far_value == candidate);
      applied = 0;
      for (int index = 0; index < history[addr].size(); index++) begin
        candidate = merge_line(candidate, history[addr][index].data, history[addr][index].mask);
        if (!found && far_value == candidate) begin
          found = 1'b1;
          applied = index + 1;
        end
      end
      if (!found)
        fail($sformatf("line %h after a link-down holds a value that no prefix of its writes gives", addr));
      if (far_value != candidate) writes_discarded++;
      full_line[addr] = far_value;
      lines_resynced++;
    end
    history.delete();
    base_line.delete();
    base_seq.delete();
    foreach (full_line[addr]) base_seq[addr] = seq;
    vanished.delete();
    foreach (reads[tag]) if (reads[tag].may_vanish) vanished.push_back(tag);
    foreach (vanished[index]) begin
      tag_busy[vanished[index]] = 1'b0;
      reads.delete(vanished[index]);
    end
    while (responses.size() > 0 && responses[0].optional) void'(responses.pop_front());
    resyncs++;
  endfunction

  function automatic void accept_write();
    write_t write;
    logic [511:0] old_line;
    old_line = line_now(wr_addr);
    if (!history.exists(wr_addr)) begin
      base_line[wr_addr] = old_line;
      if (!base_seq.exists(wr_addr)) base_seq[wr_addr] = -1;
    end
    seq++;
    write.seq = seq;
    write.data = wr_data;
    write.mask = wr_mask;
    history[wr_addr].push_back(write);
    full_line[wr_addr] = merge_line(old_line, wr_data, wr_mask);
    responses.push_back('{tag: wr_tag, due: cycle + 4, optional: core_down});
    writes_accepted++;
  endfunction

  function automatic void accept_read();
    read_t read;
    if ($isunknown({rd_addr, rd_half, rd_tag})) fail("read accepted with unknown fields");
    if (reads.exists(rd_tag)) fail($sformatf("testbench reused read tag %0d", rd_tag));
    seq++;
    read.addr = rd_addr;
    read.half = rd_half;
    read.expected = line_now(rd_addr);
    read.seq = seq;
    read.accepted = $realtime;
    read.error_allowed = down;
    read.may_vanish = core_down;
    reads[rd_tag] = read;
    tag_busy[rd_tag] = 1'b1;
    reads_accepted++;
  endfunction

  function automatic void wrong_data(input string reason);
    if (!tally) fail(reason);
    $display("scoreboard: %s (at %0.3f ns)", reason, $realtime);
    beat_wrong = 1'b1;
  endfunction

  // the far end must have sent a fill for this read after it was accepted
  function automatic void claim_fill(input read_t read, input int tag);
    int chosen;
    chosen = -1;
    if (filled_reads.exists(read.addr)) begin
      for (int index = 0; index < filled_reads[read.addr].size(); index++) begin
        if (filled_reads[read.addr][index] > read.accepted &&
            (chosen < 0 || filled_reads[read.addr][index] < filled_reads[read.addr][chosen]))
          chosen = index;
      end
    end
    if (chosen >= 0) begin
      filled_reads[read.addr].delete(chosen);
      return;
    end
    fail($sformatf("tag %0d (line %h) returned with data but no fill was sent for it", tag, read.addr));
  endfunction

  // The first synchronizer stage, the second, the pick and the return register each take a core edge, so a
  // beat leaves no earlier than the fourth core edge after the toggle of its line's earliest unclaimed fill.
  function automatic void check_toggle_edges(input read_t read, input int tag);
    realtime toggle;
    realtime launch;
    int edges;
    if (!fill_toggles.exists(read.addr) || fill_toggles[read.addr].size() == 0) return;
    toggle = fill_toggles[read.addr].pop_front();
    launch = $realtime - SAMPLE_DELAY;
    edges = 0;
    foreach (core_edges[index]) if (core_edges[index] > toggle - TOGGLE_GUARD && core_edges[index] <= launch + 0.001) edges++;
    if (edges < TOGGLE_TO_BEAT_EDGES)
      fail($sformatf("tag %0d (line %h): first beat %0d core edges after its fill's toggle at %0.3f ns, at least %0d needed",
                     tag, read.addr, edges, toggle, TOGGLE_TO_BEAT_EDGES));
  endfunction

  // a confirmed read ends the uncertainty of the writes before it
  function automatic void confirm(input read_t read);
    if (!history.exists(read.addr)) return;
    if (read.seq <= base_seq[read.addr]) return;
    base_line[read.addr] = read.expected;
    base_seq[read.addr] = read.seq;
    while (history[read.addr].size() > 0 && history[read.addr][0].seq < read.seq)
      void'(history[read.addr].pop_front());
    if (history[read.addr].size() == 0) history.delete(read.addr);
  endfunction

  function automatic void check_first_beat();
    read_t read;
    if (!reads.exists(ret_tag)) fail($sformatf("return for tag %0d, which is not outstanding", ret_tag));
    read = reads[ret_tag];
    if (ret_half !== read.half)
      fail($sformatf("tag %0d: first beat is half %0d, the critical half is %0d", ret_tag, ret_half, read.half));
    if (ret_last !== 1'b0) fail($sformatf("tag %0d: ret_last on the first beat", ret_tag));
    beat_wrong = 1'b0;
    beat_line[256*ret_half +: 256] = ret_data;
    if (ret_error === 1'b1) begin
      if (!read.error_allowed) fail($sformatf("tag %0d: ret_error without a link-down", ret_tag));
      if (ret_data !== '0) fail($sformatf("tag %0d: error return with data", ret_tag));
    end else begin
      if (ret_error !== 1'b0) fail($sformatf("tag %0d: unknown ret_error", ret_tag));
      if (ret_data !== half_of(read.expected, ret_half))
        wrong_data($sformatf("tag %0d line %h half %0d: data %h, expected %h", ret_tag, read.addr, ret_half,
                             ret_data, half_of(read.expected, ret_half)));
      if (!read.error_allowed) begin
        foreach (reads[tag]) begin
          if (reads[tag].addr == read.addr && reads[tag].seq < read.seq && !reads[tag].error_allowed)
            fail($sformatf("tag %0d returned before tag %0d, an older miss to line %h", ret_tag, tag, read.addr));
        end
      end
      claim_fill(read, ret_tag);
      check_toggle_edges(read, ret_tag);
    end
    first_beat_cycle = cycle;
    beat_pending = 1'b1;
    beat_tag = ret_tag;
    beat_half = ret_half;
    beat_error = ret_error;
  endfunction

  function automatic void check_second_beat();
    read_t read;
    beat_pending = 1'b0;

    // a core reset that has taken effect may cut a line between its beats
    if (ret_valid !== 1'b1 && core_low_edges >= CORE_RESET_EDGES) return;
    if (ret_valid !== 1'b1)
      fail($sformatf("tag %0d: second beat missing (core reset low for %0d edges)", beat_tag, core_low_edges));
    if (ret_tag !== beat_tag) fail($sformatf("tag %0d: second beat carries tag %0d", beat_tag, ret_tag));
    if (ret_half !== ~beat_half) fail($sformatf("tag %0d: second beat repeats half %0d", beat_tag, ret_half));
    if (ret_last !== 1'b1) fail($sformatf("tag %0d: no ret_last on the second beat", beat_tag));
    if (ret_error !== beat_error) fail($sformatf("tag %0d: ret_error differs between beats", beat_tag));
    read = reads[beat_tag];
    if (beat_error) begin
      if (ret_data !== '0) fail($sformatf("tag %0d: error return with data", beat_tag));
      error_returns++;
    end else begin
      beat_line[256*ret_half +: 256] = ret_data;
      if (ret_data !== half_of(read.expected, ret_half))
        wrong_data($sformatf("tag %0d line %h half %0d: data %h, expected %h", beat_tag, read.addr, ret_half,
                             ret_data, half_of(read.expected, ret_half)));
      if (beat_wrong) lines_wrong++;
      if (tally) returned_line[read.addr] = beat_line;
      confirm(read);
    end
    reads.delete(beat_tag);
    tag_busy[beat_tag] = 1'b0;
    lines_returned++;
  endfunction

  function automatic void check_response();
    while (responses.size() > 0 && responses[0].due < cycle) begin
      if (!responses[0].optional)
        fail($sformatf("write response for tag %0d missing at cycle %0d", responses[0].tag, responses[0].due));
      void'(responses.pop_front());
    end
    if (wr_resp_valid === 1'b1) begin
      if (responses.size() == 0 || responses[0].due != cycle)
        fail($sformatf("unexpected write response, tag %0d", wr_resp_tag));
      if (wr_resp_tag !== responses[0].tag)
        fail($sformatf("write response tag %0d, expected %0d", wr_resp_tag, responses[0].tag));
      void'(responses.pop_front());
      responses_seen++;
    end else if (wr_resp_valid !== 1'b0) begin
      fail("unknown wr_resp_valid");
    end
  endfunction

  // every outstanding read or write at the end of a run must have completed
  task automatic drain_check();
    foreach (history[addr]) begin
      if (far_line(addr) != full_line[addr])
        fail($sformatf("acknowledged writes to line %h never reached the far end", addr));
    end
    foreach (reads[tag]) fail($sformatf("tag %0d (line %h) never returned", tag, reads[tag].addr));
    if (responses.size() > 0) fail($sformatf("%0d write responses missing", responses.size()));
  endtask

  always @(posedge core_clk) begin
    bit ready;
    bit core_long;
    bit link_long;
    cycle++;
    core_edges.push_back($realtime);
    if (core_edges.size() > 64) void'(core_edges.pop_front());
    #(SAMPLE_DELAY);

    // the core's registers take their reset values at the third edge after the pin falls
    if (core_rst_n !== 1'b0) core_low_edges = 0;
    else if ($realtime - SAMPLE_DELAY > fall_time(core_fall, core_high) + 0.001) core_low_edges++;
    core_long = core_low_edges >= CORE_RESET_EDGES;
    link_long = (tx_rst_n === 1'b0 && $realtime - fall_time(tx_fall, tx_high) >= LINK_ALLOWANCE) ||
                (rx0_rst_n === 1'b0 && $realtime - fall_time(rx0_fall, rx0_high) >= LINK_ALLOWANCE) ||
                (rx1_rst_n === 1'b0 && $realtime - fall_time(rx1_fall, rx1_high) >= LINK_ALLOWANCE);
    if (core_rst_n !== 1'b0) core_high = $realtime;
    if (tx_rst_n !== 1'b0) tx_high = $realtime;
    if (rx0_rst_n !== 1'b0) rx0_high = $realtime;
    if (rx1_rst_n !== 1'b0) rx1_high = $realtime;
    if (core_long) armed = 1'b1;

    if (armed) begin
      if ($isunknown({rd_ready, wr_ready, ret_valid, wr_resp_valid}))
        fail("unknown value on rd_ready, wr_ready, ret_valid or wr_resp_valid");
      ready = rd_ready || wr_ready;

      // link-down and reset episodes
      if (any_reset() || link_hold) begin
        if (!down) begin
          down = 1'b1;
          down_events++;
          foreach (reads[tag]) reads[tag].error_allowed = 1'b1;
        end
        if (core_rst_n !== 1'b1 && !core_down) begin
          core_down = 1'b1;
          foreach (reads[tag]) reads[tag].may_vanish = 1'b1;
          foreach (responses[index]) responses[index].optional = 1'b1;
        end
      end

      // no transfer while in reset or down
      if (ready && (core_long || link_long))
        fail($sformatf("intake ready while a reset is asserted (rd_ready %0d, wr_ready %0d)", rd_ready, wr_ready));
      if (ready && link_hold_strict) fail("intake ready while link_enable holds the link down");
      if ((ret_valid || wr_resp_valid) && core_long) fail("return or write response during core reset");
      if (ready && !ready_before && far_init !== 2'b00)
        fail($sformatf("intake ready before the far ends sent their INIT_ACK runs (%b)", far_init));
      ready_before = ready;

      if (down && !any_reset() && !link_hold && ready) begin
        resync();
        down = 1'b0;
        core_down = 1'b0;
      end

      // transfers at the next edge, write first
      if (wr_valid === 1'b1 && wr_ready) accept_write();
      if (rd_valid === 1'b1 && rd_ready) accept_read();

      check_response();
      if (beat_pending) check_second_beat();
      else if (ret_valid) check_first_beat();

      if (cycle % 256 == 0) begin
        foreach (reads[tag]) begin
          if ($realtime - reads[tag].accepted > max_read_age)
            fail($sformatf("tag %0d (line %h, accepted at %0.1f ns, error allowed %0d) outstanding for %0.1f ns",
                           tag, reads[tag].addr, reads[tag].accepted, reads[tag].error_allowed,
                           $realtime - reads[tag].accepted));
        end
      end
    end
  end

endmodule

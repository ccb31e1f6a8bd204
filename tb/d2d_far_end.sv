// Chiplet far end of one link module
`timescale 1ns/1ps

module d2d_far_end #(
  parameter int MODULE = 0
) (
  input  logic         tx_fwd_clk,
  input  logic [255:0] tx_data,
  input  logic         rx_clk,
  output logic [255:0] rx_data,
  output logic         link_init,
  output logic         link_up
);
  import d2d_tb_pkg::*;

  typedef enum int {ST_DOWN, ST_INIT, ST_HEADER, ST_DATA0, ST_DATA1} request_state_t;

  typedef struct {
    bit          is_write;
    logic [5:0]  index;
    logic [29:0] addr;
  } entry_t;

  typedef struct {
    logic [255:0] flit;
    bit           fill_header;
    logic [29:0]  addr;
  } wire_flit_t;

  typedef struct {
    logic [5:0]   index;
    logic [29:0]  addr;
    logic [511:0] data;
    realtime      ready_time;
    realtime      arrival;
    bit           bogus;
  } fill_t;

  // The far end answers the third INIT of a run within this many link clocks at the pins.
  localparam real TURNAROUND_LIMIT = 32.0;
  localparam real LINK_PERIOD = 1.0;

  // settings
  real   latency_min = 20.0;
  real   latency_max = 100.0;
  real   rx_delay = 0.45;
  bit    hold_fills = 1'b0;
  pick_t pick = PICK_READY;
  bit    slow_drain = 1'b0;
  real   drain_min = 50.0;
  real   drain_max = 200.0;
  bit    junk = 1'b0;
  logic [63:0] rng = 64'h0123456789ABCDEF;
  logic [29:0] watch_addr = '1;
  turnaround_t turnaround = TURN_RANDOM;
  int    flight_in_next = 0;
  int    flight_out_next = 0;
  bit    listening = 1'b0;

  // A late far end, for fault injection, answers INIT this many ns after the third INIT at the pins, past its
  // limit, and until then sends a stale fill header with a write credit every stale_gap ns from stale_start on.
  real   late_turnaround = 0.0;
  real   stale_start = 0.0;
  real   stale_gap = 0.0;

  // A repeat, for fault injection, sends the fill of repeat_addr's miss index a second time, with other data,
  // repeat_delay ns after its second data flit. A far end returns each read once, so the repeat goes out as an
  // injected fill, which frees no index and stands for no read.
  bit          repeat_armed = 1'b0;
  logic [29:0] repeat_addr = '1;
  real         repeat_delay = 0.0;

  // flight on the wires, in link clocks each way
  int           flight_in = 0;
  int           flight_out = 0;
  logic [255:0] tx_wire [$];
  wire_flit_t   rx_wire [$];
  bit           shown_fill = 1'b0;
  logic [29:0]  shown_addr = '0;

  // request side
  request_state_t request_state = ST_DOWN;
  int      init_run = 0;
  int      last_init_run = 0;
  bit      lone_init = 1'b0;
  entry_t  pending [3];
  int      pending_count = 0;
  bit      pending_valid = 1'b0;
  logic [63:0]  pending_mask = '0;
  logic [255:0] data_low = '0;
  logic [255:0] data_high = '0;
  bit      index_busy [64];
  int      writes_held = 0;

  // fill side
  fill_t   fills [$];
  realtime drain_times [$];
  fill_t   current;
  bit      current_active = 1'b0;
  int      current_beat = 0;
  int      credits_owed = 0;
  bit      ack_needed = 1'b0;
  bit      ack_waiting = 1'b0;
  realtime ack_deadline = 0.0;
  realtime third_init_time = 0.0;
  realtime init_end_time = 0.0;
  real     turnaround_ns = 0.0;
  int      acks_sent = 0;
  real     stale_next = 0.0;
  int      stale_fills = 0;
  real     stale_last = 0.0;
  bit      seen_init = 1'b0;
  bit      header_was_fill = 1'b0;
  logic [29:0] header_addr = '0;

  // counters read by the testbench
  int      init_events = 0;
  realtime init_start = 0.0;
  int      idle_headers = 0;
  int      request_headers = 0;
  int      write_headers = 0;
  realtime write_header_time = 0.0;
  int      reads_received = 0;
  int      writes_applied = 0;
  int      watch_writes = 0;
  int      fill_headers = 0;
  realtime fill_header_time = 0.0;
  int      fills_sent = 0;
  realtime fill_sample [bit [29:0]];
  int      credits_sent = 0;
  int      injected_sent = 0;
  realtime injected_time = 0.0;
  logic [511:0] injected_line = '0;
  realtime repeat_origin = 0.0;
  int      fills_completed_on_init = 0;
  int      fills_cancelled = 0;
  int      init_fill_position = 0;
  realtime fill_end_time = -10.0;
  realtime rx_edge_last = -1.0;
  real     rx_period_seen = LINK_PERIOD;
  real     turnaround_max = 0.0;
  logic [29:0] data1_addr = '0;
  realtime data1_time = 0.0;
  int      read_count [bit [29:0]];

  // steady-state window, from one header to another
  realtime window_open = 0.0;
  realtime window_close = 0.0;
  realtime tx_first = -1.0;
  realtime tx_last = -1.0;
  longint  tx_flits = 0;
  realtime rx_first = -1.0;
  realtime rx_last = -1.0;
  longint  rx_flits = 0;

  initial begin
    rx_data = '0;
    link_up = 1'b0;
    for (int index = 0; index < 64; index++) index_busy[index] = 1'b0;
  end

  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_word() % 10001) / 10000.0;
  endfunction

  function automatic logic [255:0] random_flit();
    logic [255:0] flit;
    for (int word = 0; word < 8; word++) flit[32*word +: 32] = random_word();
    return flit;
  endfunction

  function automatic string name();
    return $sformatf("far end %0d", MODULE);
  endfunction

  task automatic open_window(input realtime open_at, input realtime close_at);
    window_open = open_at;
    window_close = close_at;
    tx_first = -1.0;
    tx_last = -1.0;
    tx_flits = 0;
    rx_first = -1.0;
    rx_last = -1.0;
    rx_flits = 0;
  endtask

  // queue a fill for an index that awaits none, sent from send_at on
  function automatic void inject_fill(input logic [5:0] index, input logic [29:0] addr, input realtime send_at = 0.0);
    fill_t fill;
    fill.index = index;
    fill.addr = addr;
    fill.data = random_flit() ^ {random_flit(), 256'b0};
    fill.ready_time = send_at > $realtime ? send_at : $realtime;
    fill.arrival = $realtime;
    fill.bogus = 1'b1;
    injected_line = fill.data;
    fills.push_back(fill);
  endfunction

  // send every held fill from a given time on
  task automatic release_fills_at(input realtime release_at);
    foreach (fills[index]) fills[index].ready_time = release_at;
    hold_fills = 1'b0;
  endtask

  // keep every received fill back until release_fill names it
  task automatic park_fills();
    foreach (fills[index]) fills[index].ready_time = 1.0e9;
    hold_fills = 1'b0;
  endtask

  // send the parked fill of one miss index from a given time on; returns its line, or all ones if none waits
  function automatic logic [29:0] release_fill(input logic [5:0] index, input realtime release_at);
    foreach (fills[position]) begin
      if (fills[position].index == index && !fills[position].bogus) begin
        fills[position].ready_time = release_at;
        return fills[position].addr;
      end
    end
    return '1;
  endfunction

  // time from the third INIT to the first INIT_ACK at the pins, random within the limit
  function automatic real pick_turnaround();
    int pick;
    if (late_turnaround > 0.0) return late_turnaround;
    case (turnaround)
      TURN_FAST: return 0.0;
      TURN_SLOW: return TURNAROUND_LIMIT - 0.1;
      default: begin
        pick = random_word() % 4;
        if (pick == 0) return 0.0;
        if (pick == 1) return TURNAROUND_LIMIT - 0.1;
        return random_real(0.0, TURNAROUND_LIMIT - 0.1);
      end
    endcase
  endfunction

  // INIT run: finish a started fill, cancel everything else and acknowledge
  function automatic void enter_init();
    request_state = ST_INIT;
    init_events++;
    init_start = $realtime;
    lone_init = 1'b0;
    pending_valid = 1'b0;
    pending_count = 0;
    drain_times.delete();

    // position of the INIT run in the fill stream: 0 before a waiting fill, 1 after the header, 2 after the
    // first data flit, 3 just after the second, 4 no fill near
    if (current_active) init_fill_position = current_beat;
    else if ($realtime - fill_end_time < 1.5 * LINK_PERIOD) init_fill_position = 3;
    else if (fills.size() > 0) init_fill_position = 0;
    else init_fill_position = 4;
    fills_cancelled += fills.size();
    fills.delete();
    if (current_active) fills_completed_on_init++;
    for (int index = 0; index < 64; index++) begin
      if (!(current_active && index == current.index)) index_busy[index] = 1'b0;
    end
    writes_held = 0;
    credits_owed = 0;
    ack_needed = 1'b1;
    ack_waiting = 1'b1;
    third_init_time = $realtime;
    ack_deadline = $realtime - flight_in * LINK_PERIOD + pick_turnaround();
    acks_sent = 0;
    stale_next = stale_start;
    seen_init = 1'b1;
    link_up = 1'b0;
  endfunction

  // apply a header's entries in slot order
  function automatic void apply_entries();
    fill_t fill;
    for (int slot = 0; slot < pending_count; slot++) begin
      if (pending[slot].is_write) begin
        far_mem[pending[slot].addr] = merge_line(far_line(pending[slot].addr), {data_high, data_low}, pending_mask);
        writes_applied++;
        if (pending[slot].addr == watch_addr) watch_writes++;
        if (slow_drain) drain_times.push_back($realtime + random_real(drain_min, drain_max));
        else credits_owed++;
      end else begin
        fill.index = pending[slot].index;
        fill.addr = pending[slot].addr;
        fill.data = far_line(pending[slot].addr);
        fill.ready_time = $realtime + random_real(latency_min, latency_max);
        fill.arrival = $realtime;
        fill.bogus = 1'b0;
        fills.push_back(fill);
        reads_received++;
        if (read_count.exists(fill.addr)) read_count[fill.addr]++;
        else read_count[fill.addr] = 1;
      end
    end
    pending_count = 0;
  endfunction

  function automatic void take_header(input logic [255:0] flit);
    logic [37:0] slot;
    int reads;
    int writes;

    // hold an INIT in header position, which must grow into a run
    if (flit === INIT_CODE) begin
      lone_init = 1'b1;
      return;
    end
    if (lone_init) fail($sformatf("%s: INIT flit in header position without a run", name()));
    if ($isunknown(flit)) fail($sformatf("%s: unknown bits in a header", name()));

    // commit the previous write now that a header other than INIT follows its data
    if (pending_valid) begin
      apply_entries();
      pending_valid = 1'b0;
    end

    if ($realtime >= window_open && tx_first < 0.0) tx_first = $realtime;
    if ($realtime >= window_close && tx_first >= 0.0 && tx_last < 0.0) tx_last = $realtime;

    case (flit[255:252])
      4'h0: begin
        if (flit != '0) fail($sformatf("%s: idle header with bits set: %h", name(), flit));
        idle_headers++;
      end
      4'h1: begin
        request_headers++;
        reads = 0;
        writes = 0;
        pending_count = 0;
        for (int index = 0; index < 3; index++) begin
          slot = flit[251 - 38 * index -: 38];
          if (!slot[37] && slot != '0) fail($sformatf("%s: unused slot %0d not zero", name(), index));
          if (slot[37] && pending_count != index) fail($sformatf("%s: slot %0d used after an empty slot", name(), index));
          if (slot[37]) begin
            if (module_of(slot[29:0]) != MODULE)
              fail($sformatf("%s: line %h belongs to the other module", name(), slot[29:0]));
            pending[pending_count].is_write = slot[36];
            pending[pending_count].index = slot[35:30];
            pending[pending_count].addr = slot[29:0];
            pending_count++;
            if (slot[36]) begin
              writes++;
            end else begin
              reads++;
              if (index_busy[slot[35:30]])
                fail($sformatf("%s: miss index %0d sent again before its fill", name(), slot[35:30]));
              index_busy[slot[35:30]] = 1'b1;
            end
          end
        end
        if (writes > 1) fail($sformatf("%s: %0d writes in one header", name(), writes));
        if (reads > 2) fail($sformatf("%s: %0d reads in one header", name(), reads));
        if (writes == 0 && flit[137:74] != '0) fail($sformatf("%s: byte mask without a write", name()));
        if (flit[73:0] != '0) fail($sformatf("%s: reserved header bits set", name()));
        if (writes == 1) begin
          writes_held++;
          if (writes_held > WRITE_CREDITS)
            fail($sformatf("%s: write sent without a credit (%0d held)", name(), writes_held));
          write_headers++;
          write_header_time = $realtime - flight_in * LINK_PERIOD;
          for (int index = 0; index < pending_count; index++) if (pending[index].is_write) data1_addr = pending[index].addr;
          pending_mask = flit[137:74];
          pending_valid = 1'b1;
          request_state = ST_DATA0;
          if (tx_first >= 0.0 && tx_last < 0.0) tx_flits += 2;
        end else begin
          apply_entries();
        end
      end
      default: fail($sformatf("%s: bad header type %h", name(), flit[255:252]));
    endcase
  endfunction

  // Change the flight only while the wire carries nothing but INIT, where a flit more or less is harmless.
  function automatic bit tx_wire_all_init();
    foreach (tx_wire[index]) if (tx_wire[index] !== INIT_CODE) return 1'b0;
    return 1'b1;
  endfunction

  // request side on the forwarded clock
  always @(posedge tx_fwd_clk) if (listening) begin
    logic [255:0] flit;
    int prior_run;
    tx_wire.push_back(tx_data);
    if (flight_in_next != flight_in && tx_wire_all_init()) begin
      while (tx_wire.size() > flight_in_next + 1) void'(tx_wire.pop_front());
      while (tx_wire.size() < flight_in_next + 1) tx_wire.push_front(INIT_CODE);
      flight_in = flight_in_next;
    end
    flit = tx_wire.pop_front();
    prior_run = init_run;
    if (flit === INIT_CODE) init_run++;
    else init_run = 0;

    case (request_state)
      ST_DOWN: begin
        if (init_run >= 3) enter_init();
      end
      ST_INIT: begin
        if (flit !== INIT_CODE) begin
          if (acks_sent < 3) fail($sformatf("%s: adapter left INIT after %0d INIT_ACK flits", name(), acks_sent));
          last_init_run = prior_run;
          init_end_time = $realtime;
          request_state = ST_HEADER;
          link_up = 1'b1;
          take_header(flit);
        end
      end
      default: begin
        if (init_run >= 3) begin
          enter_init();
        end else begin
          case (request_state)
            ST_HEADER: take_header(flit);
            ST_DATA0: begin
              data_low = flit;
              request_state = ST_DATA1;
            end
            ST_DATA1: begin
              data_high = flit;
              data1_time = $realtime - flight_in * LINK_PERIOD;
              request_state = ST_HEADER;
            end
            default: ;
          endcase
        end
      end
    endcase
  end

  // the adapter's module cannot be up before three INIT_ACK flits went out
  assign link_init = (request_state == ST_DOWN || request_state == ST_INIT) && acks_sent < 3;

  // choose the fill to send next
  function automatic int pick_fill();
    int chosen;
    int ready_count;
    chosen = -1;
    ready_count = 0;
    if (hold_fills) return -1;

    // an injected fill that is due goes ahead of the reads' fills
    foreach (fills[index]) if (fills[index].bogus && fills[index].ready_time <= $realtime) return index;

    for (int index = 0; index < fills.size(); index++) begin
      if (fills[index].ready_time <= $realtime) begin
        ready_count++;
        case (pick)
          PICK_READY: if (chosen < 0 || fills[index].ready_time < fills[chosen].ready_time) chosen = index;
          PICK_NEWEST: if (chosen < 0 || fills[index].arrival >= fills[chosen].arrival) chosen = index;
          default: if (chosen < 0 || random_word() % ready_count == 0) chosen = index;
        endcase
      end
    end
    return chosen;
  endfunction

  function automatic logic [255:0] next_flit();
    logic credit;
    int chosen;
    real at_pins;

    header_was_fill = 1'b0;
    if (!seen_init) return junk ? random_flit() : '0;

    // data flits of the fill in progress, which an INIT run never cuts
    if (current_active) begin
      if (current_beat == 1) begin
        current_beat = 2;
        return current.data[255:0];
      end
      current_active = 1'b0;
      fills_sent++;
      fill_end_time = $realtime;
      if (!current.bogus) begin
        filled_reads[current.addr].push_back(current.arrival);
        index_busy[current.index] = 1'b0;
        if (repeat_armed && current.addr == repeat_addr) begin
          repeat_armed = 1'b0;
          repeat_origin = $realtime;
          inject_fill(current.index, current.addr, $realtime + repeat_delay);
        end
      end
      return current.data[511:256];
    end

    // Idle headers without a credit until the turnaround is used up, then INIT_ACK for as long as INIT
    // arrives, delayed by the same turnaround.
    if (ack_needed) begin
      if (ack_waiting) begin
        at_pins = $realtime + rx_delay + flight_out * LINK_PERIOD - (third_init_time - flight_in * LINK_PERIOD);
        if ($realtime + rx_delay + (flight_out + 1) * LINK_PERIOD <= ack_deadline) begin
          // send a stale fill, which the unpacker must drop
          if (late_turnaround > 0.0 && stale_gap > 0.0 && at_pins >= stale_next) begin
            stale_next = at_pins + stale_gap;
            stale_fills++;
            stale_last = at_pins;
            current.index = 6'(random_word() % 60);
            current.addr = '1;
            current.data = random_flit() ^ {random_flit(), 256'b0};
            current.bogus = 1'b1;
            current_active = 1'b1;
            current_beat = 1;
            return {4'h2, current.index, 1'b1, 245'b0};
          end
          return '0;
        end
        ack_waiting = 1'b0;
        turnaround_ns = at_pins;
        if (late_turnaround == 0.0) begin
          if (turnaround_ns > turnaround_max) turnaround_max = turnaround_ns;
          if (turnaround_ns > TURNAROUND_LIMIT)
            fail($sformatf("%s: first INIT_ACK %0.2f ns after the third INIT", name(), turnaround_ns));
        end
      end
      if (acks_sent < 3 || request_state == ST_INIT ||
          $realtime + rx_delay + (flight_out + flight_in) * LINK_PERIOD < init_end_time + turnaround_ns) begin
        acks_sent++;
        return INIT_ACK_CODE;
      end
      ack_needed = 1'b0;
    end

    // release write credits whose drain time has passed
    for (int index = drain_times.size() - 1; index >= 0; index--) begin
      if (drain_times[index] <= $realtime) begin
        drain_times.delete(index);
        credits_owed++;
      end
    end

    // header
    credit = 1'b0;
    if (credits_owed > 0) begin
      credits_owed--;
      writes_held--;
      credits_sent++;
      credit = 1'b1;
    end
    if ($realtime >= window_open && rx_first < 0.0) rx_first = $realtime;
    if ($realtime >= window_close && rx_first >= 0.0 && rx_last < 0.0) rx_last = $realtime;
    chosen = pick_fill();
    if (chosen >= 0) begin
      current = fills[chosen];
      fills.delete(chosen);
      current_active = 1'b1;
      current_beat = 1;
      fill_headers++;
      fill_header_time = $realtime;
      if (current.bogus) begin
        injected_sent++;
        injected_time = $realtime;
      end

      // only a read's own fill times a return
      header_was_fill = !current.bogus;
      header_addr = current.addr;
      if (rx_first >= 0.0 && rx_last < 0.0) rx_flits += 2;
      return {4'h2, current.index, credit, 245'b0};
    end
    return {4'h0, 6'b0, credit, 245'b0};
  endfunction

  // Change the flight only over idle headers, which the adapter may see once more or once less.
  function automatic bit rx_wire_all_idle();
    foreach (rx_wire[index]) if (rx_wire[index].flit !== '0) return 1'b0;
    return 1'b1;
  endfunction

  // fill side on the rx clock, changing after each edge as at the pins
  always @(posedge rx_clk) begin
    wire_flit_t entry;
    wire_flit_t shown;
    if (rx_edge_last >= 0.0) rx_period_seen = $realtime - rx_edge_last;
    rx_edge_last = $realtime;
    if (shown_fill) begin
      fill_sample[shown_addr] = $realtime;
      fill_toggles[shown_addr].push_back($realtime + 2.5 * rx_period_seen);
    end
    entry.flit = next_flit();
    entry.fill_header = header_was_fill;
    entry.addr = header_addr;
    rx_wire.push_back(entry);
    if (flight_out_next != flight_out && !ack_needed && entry.flit === '0 && rx_wire_all_idle()) begin
      while (rx_wire.size() > flight_out_next + 1) void'(rx_wire.pop_front());
      while (rx_wire.size() < flight_out_next + 1) rx_wire.push_front(entry);
      flight_out = flight_out_next;
    end
    shown = rx_wire.pop_front();
    shown_fill = shown.fill_header;
    shown_addr = shown.addr;
    #(rx_delay);
    rx_data = shown.flit;
  end

endmodule

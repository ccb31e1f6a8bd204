// Ameland-D2D top-level testbench
`timescale 1ns/1ps

module ameland_d2d_tb;
  import d2d_tb_pkg::*;

  localparam real RESET_MIN = 24.0;
  localparam real RING_RESET_MIN = 80.0;
  localparam real RING_PERIOD = 10.0;
  localparam real SAMPLE_DELAY = 0.3;
  localparam real LINK_ENABLE_BOUND = 150.0;
  localparam real STATUS_BOUND = 200.0;

  localparam int CORE = 1;
  localparam int TX = 2;
  localparam int RX0 = 4;
  localparam int RX1 = 8;
  localparam int RING = 16;
  localparam int LINK_RESETS = TX | RX0 | RX1;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx0_clk = 1'b0;
  logic rx1_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic rx0_rst_n = 1'b1;
  logic rx1_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // L2 ports
  logic         rd_valid;
  logic         rd_ready;
  logic [29:0]  rd_addr;
  logic         rd_half;
  logic [7:0]   rd_tag;
  logic         wr_valid;
  logic         wr_ready;
  logic [29:0]  wr_addr;
  logic [7:0]   wr_tag;
  logic [511:0] wr_data;
  logic [63:0]  wr_mask;
  logic         wr_resp_valid;
  logic [7:0]   wr_resp_tag;
  logic         ret_valid;
  logic [255:0] ret_data;
  logic [7:0]   ret_tag;
  logic         ret_half;
  logic         ret_last;
  logic         ret_error;
  logic         ret_credit;

  // link
  logic         tx0_fwd_clk;
  logic         tx1_fwd_clk;
  logic [255:0] tx0_data;
  logic [255:0] tx1_data;
  logic [255:0] rx0_data;
  logic [255:0] rx1_data;
  logic [1:0]   far_init;
  logic [1:0]   far_up;

  // ring and scan
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         link_hold = 1'b0;
  logic         link_hold_strict = 1'b0;

  ameland_d2d dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_half       (rd_half),
    .rd_tag        (rd_tag),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_tag        (wr_tag),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .wr_resp_valid (wr_resp_valid),
    .wr_resp_tag   (wr_resp_tag),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_tag       (ret_tag),
    .ret_half      (ret_half),
    .ret_last      (ret_last),
    .ret_error     (ret_error),
    .ret_credit    (ret_credit),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx0_fwd_clk   (tx0_fwd_clk),
    .tx1_fwd_clk   (tx1_fwd_clk),
    .tx0_data      (tx0_data),
    .tx1_data      (tx1_data),
    .rx0_clk       (rx0_clk),
    .rx0_rst_n     (rx0_rst_n),
    .rx1_clk       (rx1_clk),
    .rx1_rst_n     (rx1_rst_n),
    .rx0_data      (rx0_data),
    .rx1_data      (rx1_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  d2d_far_end #(.MODULE(0)) far0 (
    .tx_fwd_clk (tx0_fwd_clk),
    .tx_data    (tx0_data),
    .rx_clk     (rx0_clk),
    .rx_data    (rx0_data),
    .link_init  (far_init[0]),
    .link_up    (far_up[0])
  );

  d2d_far_end #(.MODULE(1)) far1 (
    .tx_fwd_clk (tx1_fwd_clk),
    .tx_data    (tx1_data),
    .rx_clk     (rx1_clk),
    .rx_data    (rx1_data),
    .link_init  (far_init[1]),
    .link_up    (far_up[1])
  );

  d2d_l2_driver l2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_addr    (rd_addr),
    .rd_half    (rd_half),
    .rd_tag     (rd_tag),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_tag     (wr_tag),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask),
    .ret_valid  (ret_valid),
    .ret_last   (ret_last),
    .ret_credit (ret_credit)
  );

  d2d_ref_model scoreboard (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_rst_n         (tx_rst_n),
    .rx0_rst_n        (rx0_rst_n),
    .rx1_rst_n        (rx1_rst_n),
    .link_hold        (link_hold),
    .link_hold_strict (link_hold_strict),
    .far_init         (far_init),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_addr          (rd_addr),
    .rd_half          (rd_half),
    .rd_tag           (rd_tag),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_resp_valid    (wr_resp_valid),
    .wr_resp_tag      (wr_resp_tag),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .ret_tag          (ret_tag),
    .ret_half         (ret_half),
    .ret_last         (ret_last),
    .ret_error        (ret_error)
  );

  // run settings
  string       test = "workload";
  int unsigned seed = 1;
  real         core_period = 0.6779;
  real         core_phase = 0.0;
  real         tx_phase = 0.0;
  real         rx0_phase = 0.0;
  real         rx1_phase = 0.0;
  real         rx0_period = 1.0;
  real         rx1_period = 1.0;
  real         ring_phase = 0.0;
  real         watchdog_ns = 20000.0;
  bit          progress = 1'b0;
  logic [63:0] rng = 64'h1;
  int          fresh_count = 0;
  realtime     core_edges [$];
  realtime     ring_update_edge = 0.0;

  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_word() % 10001) / 10000.0;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) line[32*word +: 32] = random_word();
    return line;
  endfunction

  // a line no generator uses, in the given module
  function automatic logic [29:0] fresh_line(input bit module_index);
    logic [29:0] addr;
    fresh_count++;
    addr = {6'h2B, 24'(fresh_count * 40503)};
    if (^addr != module_index) addr[1] = ~addr[1];
    return addr;
  endfunction

  // Keep the rx data change 5 ps clear of the falling rx edge. The simulator loses a clock's falling edge
  // when a process that waited on its rising edge resumes in the same step.
  function automatic real rx_change_delay();
    real delay;
    delay = random_real(0.37, 0.53);
    if (delay > 0.495 && delay < 0.505) delay = delay < 0.5 ? 0.495 : 0.505;
    return delay;
  endfunction

  // clock generators
  task automatic core_clock();
    realtime start;
    longint edge_count;
    #(core_phase);
    start = $realtime;
    edge_count = 0;
    forever begin
      core_clk = ~core_clk;
      edge_count++;
      #(start + edge_count * core_period / 2.0 - $realtime);
    end
  endtask

  task automatic tx_clock();
    realtime start;
    longint edge_count;
    #(tx_phase);
    start = $realtime;
    edge_count = 0;
    forever begin
      tx_clk = ~tx_clk;
      edge_count++;
      #(start + edge_count * 0.5 - $realtime);
    end
  endtask

  task automatic rx0_clock();
    realtime start;
    longint edge_count;
    #(rx0_phase);
    start = $realtime;
    edge_count = 0;
    forever begin
      rx0_clk = ~rx0_clk;
      edge_count++;
      #(start + edge_count * rx0_period / 2.0 - $realtime);
    end
  endtask

  task automatic rx1_clock();
    realtime start;
    longint edge_count;
    #(rx1_phase);
    start = $realtime;
    edge_count = 0;
    forever begin
      rx1_clk = ~rx1_clk;
      edge_count++;
      #(start + edge_count * rx1_period / 2.0 - $realtime);
    end
  endtask

  task automatic ring_clock();
    #(ring_phase);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  endtask

  always @(posedge core_clk) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 64) void'(core_edges.pop_front());
  end

  // watchdog and progress
  initial begin
    forever begin
      #(500.0);
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: %s still running at %0.0f ns", test, $realtime));
      if (progress)
        $display("%s: %0.0f ns, %0d reads and %0d writes accepted, %0d lines returned (%0d with ret_error)",
                 test, $realtime, scoreboard.reads_accepted, scoreboard.writes_accepted,
                 scoreboard.lines_returned, scoreboard.error_returns);
    end
  end

  // common steps
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(SAMPLE_DELAY);
  endtask

  task automatic wait_ready(input real timeout, input string what);
    realtime limit;
    limit = $realtime + timeout;
    forever begin
      @(posedge core_clk);
      #(SAMPLE_DELAY);
      if (rd_ready === 1'b1 || wr_ready === 1'b1) return;
      if ($realtime > limit) fail($sformatf("%s: intake not ready within %0.0f ns", what, timeout));
    end
  endtask

  task automatic wait_quiet(input real timeout, input string what);
    realtime limit;
    limit = $realtime + timeout;
    while (!(l2.idle() && scoreboard.outstanding() == 0 && scoreboard.pending_responses() == 0)) begin
      @(posedge core_clk);
      #(SAMPLE_DELAY);
      if ($realtime > limit)
        fail($sformatf("%s: not quiet after %0.0f ns (%0d reads outstanding, %0d responses pending)", what,
                       timeout, scoreboard.outstanding(), scoreboard.pending_responses()));
    end
  endtask

  task automatic stop_traffic();
    l2.read_gen = GEN_NONE;
    l2.write_gen = GEN_NONE;
    l2.hot_percent = 0;
  endtask

  // Keep reset edges 10 ps clear of core edges, since the order of two events at one time step is arbitrary.
  task automatic clear_of_core_edge();
    realtime last_edge;
    realtime next_edge;
    last_edge = core_edges.size() > 0 ? core_edges[core_edges.size() - 1] : 0.0;
    next_edge = last_edge + core_period;
    if ($realtime - last_edge < 0.01) #(0.02);
    else if (next_edge - $realtime < 0.01) #(next_edge - $realtime + 0.02);
  endtask

  task automatic set_resets(input int which, input logic level);
    clear_of_core_edge();
    if (which & CORE) core_rst_n = level;
    if (which & TX) tx_rst_n = level;
    if (which & RX0) rx0_rst_n = level;
    if (which & RX1) rx1_rst_n = level;
    if (which & RING) ring_rst_n = level;
  endtask

  // assert resets together for a length; the ring keeps its own minimum
  task automatic pulse_reset(input int which, input real length);
    set_resets(which, 1'b0);
    if ((which & ~RING) != 0) begin
      #(length);
      set_resets(which & ~RING, 1'b1);
    end
    if (which & RING) begin
      if ((which & ~RING) != 0 && length < RING_RESET_MIN) #(RING_RESET_MIN - length);
      else if ((which & ~RING) == 0) #(length < RING_RESET_MIN ? RING_RESET_MIN : length);
      ring_rst_n = 1'b1;
    end
  endtask

  function automatic string reset_name(input int which);
    string text;
    text = "";
    if (which & CORE) text = {text, " core"};
    if (which & TX) text = {text, " tx"};
    if (which & RX0) text = {text, " rx0"};
    if (which & RX1) text = {text, " rx1"};
    if (which & RING) text = {text, " ring"};
    return text.substr(1, text.len() - 1);
  endfunction

  // Start the far ends' request side at the third tx edge after the first fall of a tx pin reset.
  // The synchronizer asserts its reset only then, and until then the lane registers run from their
  // power-up state, which may send one INIT and then a header.
  initial begin
    wait ((tx_rst_n & core_rst_n) === 1'b0);
    repeat (3) @(posedge tx_clk);
    far0.listening = 1'b1;
    far1.listening = 1'b1;
  end

  // First bring-up from power-on. The pins fall just after time 0, so that every domain sees an edge of its reset.
  task automatic bring_up();
    #(0.01);
    set_resets(CORE | LINK_RESETS | RING, 1'b0);
    #(RING_RESET_MIN + random_real(2.0, 6.0));
    ring_rst_n = 1'b1;
    #(random_real(2.0, 6.0));
    for (int step = 0; step < 4; step++) begin
      set_resets(1 << (random_word() % 4), 1'b1);
      #(random_real(0.0, 3.0));
    end
    set_resets(CORE | LINK_RESETS, 1'b1);
    wait_ready(3000.0, "bring-up");
    $display("%s: link up at %0.1f ns", test, $realtime);
  endtask

  // end of a run: drain, check that every write reached the far end, pass
  task automatic finish_run();
    stop_traffic();
    l2.credit_mode = CREDIT_AT_ONCE;
    far0.hold_fills = 1'b0;
    far1.hold_fills = 1'b0;
    wait_quiet(4000.0, "final drain");
    write_credit_check("write credits at the end of the run");
    #(100.0);
    scoreboard.drain_check();
    $display("%s: %0d reads, %0d writes, %0d lines returned, %0d error returns, %0d link-downs, %0d lines resynchronised (%0d short of their writes)",
             test, scoreboard.reads_accepted, scoreboard.writes_accepted, scoreboard.lines_returned,
             scoreboard.error_returns, scoreboard.down_events, scoreboard.lines_resynced, scoreboard.writes_discarded);
    $display("%s: far-end turnaround from the third INIT to INIT_ACK at the pins up to %0.2f and %0.2f ns", test,
             far0.turnaround_max, far1.turnaround_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // ring access: capture, shift some bits through, optional update after a full pass
  task automatic ring_access(input logic [63:0] value, input bit update, output logic [63:0] captured,
                             input int bits = 64);
    captured = '0;
    @(posedge ring_clk);
    #(2.0);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    @(posedge ring_clk);
    #(1.0);
    captured[0] = ring_out;
    #(1.0);
    ring_shift = 1'b1;
    ring_in = value[0];
    for (int bit_index = 1; bit_index <= bits; bit_index++) begin
      @(posedge ring_clk);
      #(1.0);
      if (bit_index < 64) captured[bit_index] = ring_out;
      #(1.0);
      if (bit_index < 64) ring_in = value[bit_index];
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (update && bits == 64) begin
      ring_update = 1'b1;
      @(posedge ring_clk);
      ring_update_edge = $realtime;
      #(2.0);
      ring_update = 1'b0;
    end
  endtask

  // read CFG and STATUS[15:0] only; the next idle ring edge captures over the part shifted
  task automatic ring_read_discarded(output logic [15:0] discarded);
    logic [63:0] captured;
    ring_access('0, 1'b0, captured, 32);
    discarded = captured[31:16];
  endtask

  // read CFG and STATUS[31:0] only, for the fill_dropped count
  task automatic ring_read_dropped(output logic [15:0] dropped);
    logic [63:0] captured;
    ring_access('0, 1'b0, captured, 48);
    dropped = captured[47:32];
  endtask

  task automatic ring_read(output logic [15:0] config_value, output logic [47:0] status);
    logic [63:0] captured;
    ring_access('0, 1'b0, captured);
    config_value = captured[15:0];
    status = captured[63:16];
  endtask

  task automatic ring_write(input logic [15:0] config_value);
    logic [63:0] captured;
    ring_access({48'b0, config_value}, 1'b1, captured);
  endtask

  function automatic logic [15:0] config_of(input bit link_enable, input int run_length);
    return {11'b0, 4'(run_length), link_enable};
  endfunction

  // a short checked exchange on both modules
  task automatic probe_traffic(input string what);
    logic [29:0] addr;
    for (int module_index = 0; module_index < 2; module_index++) begin
      addr = fresh_line(module_index);
      l2.push_write(addr, random_line(), l2.random_mask(), 0);
      l2.push_read(addr, random_word() % 2, 0);
      l2.push_read(fresh_line(module_index), random_word() % 2, 0);
    end
    wait_quiet(2000.0, what);
  endtask

  task automatic traffic_on(input int percent);
    l2.read_gen = GEN_RANDOM;
    l2.write_gen = GEN_RANDOM;
    l2.read_percent = percent;
    l2.write_percent = percent;
    l2.history_percent = 30;
  endtask

  function automatic real gbyte_per_s(input longint flits, input realtime first, input realtime last);
    if (first < 0.0 || last <= first) return 0.0;
    return real'(flits) * 32.0 / (last - first);
  endfunction

  // steady-state rates of both modules, from header to header
  task automatic measure(input real length, input string prefix);
    realtime open_at;
    real tx_rate;
    real rx_rate;
    open_at = $realtime;
    far0.open_window(open_at, open_at + length);
    far1.open_window(open_at, open_at + length);
    #(length + 10.0);
    if (far0.tx_last < 0.0 || far1.tx_last < 0.0 || far0.rx_last < 0.0 || far1.rx_last < 0.0)
      fail($sformatf("%s: a module sent no header to close its window", prefix));
    tx_rate = gbyte_per_s(far0.tx_flits, far0.tx_first, far0.tx_last) +
              gbyte_per_s(far1.tx_flits, far1.tx_first, far1.tx_last);
    rx_rate = gbyte_per_s(far0.rx_flits, far0.rx_first, far0.rx_last) +
              gbyte_per_s(far1.rx_flits, far1.rx_first, far1.rx_last);
    $display("%s: window %0.1f to %0.1f ns, tx %0d and %0d data flits, rx %0d and %0d data flits", test,
             open_at, open_at + length, far0.tx_flits, far1.tx_flits, far0.rx_flits, far1.rx_flits);
    $display("FIGURE %stx_gbyte_per_s %0.3f", prefix, tx_rate);
    $display("FIGURE %srx_gbyte_per_s %0.3f", prefix, rx_rate);
  endtask

  // workload: both modules saturated both ways
  task automatic run_workload();
    watchdog_ns = 8000.0;
    far0.latency_min = 20.0;
    far0.latency_max = 100.0;
    far1.latency_min = 20.0;
    far1.latency_max = 100.0;
    bring_up();
    progress = 1'b1;
    l2.read_gen = GEN_WORKLOAD;
    l2.write_gen = GEN_WORKLOAD;
    l2.history_percent = 10;
    #(700.0);
    measure(2000.0, "");
    finish_run();
  endtask

  // random addresses, then a small pool of lines at random rates
  task automatic run_random();
    watchdog_ns = 8000.0;
    far0.pick = PICK_RANDOM;
    far1.pick = PICK_RANDOM;
    bring_up();
    progress = 1'b1;
    l2.read_gen = GEN_RANDOM;
    l2.write_gen = GEN_RANDOM;
    l2.history_percent = 20;
    #(600.0);
    measure(1200.0, "random_");

    $display("random: small pool of lines");
    for (int index = 0; index < 12; index++) l2.pool[index] = fresh_line(index % 2);
    l2.pool_size = 12;
    l2.read_gen = GEN_POOL;
    l2.write_gen = GEN_POOL;
    l2.full_mask_percent = 20;
    l2.credit_mode = CREDIT_RANDOM;
    far0.latency_min = 3.0;
    far0.latency_max = 60.0;
    far1.latency_min = 3.0;
    far1.latency_max = 60.0;
    for (int phase = 0; phase < 6; phase++) begin
      l2.read_percent = random_range(20, 100);
      l2.write_percent = random_range(20, 100);
      #(200.0);
    end
    finish_run();
  endtask

  // latency: single fills at random rx phases
  task automatic run_latency();
    int worst;
    int best;
    int count;
    int cycles;
    logic [29:0] addr;
    realtime sampled;
    realtime launch;
    bit module_index;
    watchdog_ns = 12000.0;
    far0.latency_min = 3.0;
    far0.latency_max = 40.0;
    far1.latency_min = 3.0;
    far1.latency_max = 40.0;
    bring_up();
    worst = 0;
    best = 1000;
    for (int fill = 0; fill < 80; fill++) begin
      module_index = fill % 2;
      addr = fresh_line(module_index);
      if (fill % 5 == 0) l2.push_write(addr, random_line(), '1, 0);
      l2.push_read(addr, random_word() % 2, 0);

      // find the launch edge of the first beat
      forever begin
        @(posedge core_clk);
        #(SAMPLE_DELAY);
        if (ret_valid === 1'b1 && ret_last === 1'b0) break;
      end
      launch = core_edges[core_edges.size() - 1];
      if (module_index == 0) sampled = far0.fill_sample[addr];
      else sampled = far1.fill_sample[addr];
      count = 0;
      foreach (core_edges[index]) if (core_edges[index] > sampled && core_edges[index] <= launch) count++;
      cycles = count;
      if (cycles > worst) worst = cycles;
      if (cycles < best) best = cycles;
      wait_quiet(500.0, "latency");
      #(random_real(0.0, 7.0));
      if (fill % 20 == 19) $display("latency: %0d fills, %0d to %0d core cycles", fill + 1, best, worst);
    end
    $display("latency: fill header sampled to first beat, %0d to %0d core cycles", best, worst);
    $display("FIGURE fill_latency_cycles %0d", worst);
    latency_index_cases();
    finish_run();
  endtask

  // The rx edge at which a far end must pick a fill so that its toggle flips between lead_low and lead_high
  // before the next core edge. The header shows flight_out edges after the pick and is sampled one edge later.
  function automatic realtime fill_pick_edge(input bit module_index, input realtime after, input real lead_low,
                                             input real lead_high);
    real period;
    real phase;
    int flight;
    longint first;
    realtime pick;
    realtime toggle;
    real lead;
    period = module_index ? rx1_period : rx0_period;
    phase = module_index ? rx1_phase : rx0_phase;
    flight = module_index ? far1.flight_out : far0.flight_out;
    first = longint'($ceil((after - phase) / period));
    for (longint step = 0; step < 64; step++) begin
      pick = phase + real'(first + step) * period;
      toggle = pick + (real'(flight) + 3.5) * period;
      lead = core_phase + $ceil((toggle - core_phase) / core_period) * core_period - toggle;
      if (lead >= lead_low && lead <= lead_high) return pick;
    end
    fail("latency: no rx edge gives the wanted toggle phase");
    return 0.0;
  endfunction

  // One fill at a time for every miss index of both modules, each toggle flipping more than half a core cycle
  // ahead of the next core edge, so a synchronizer stage that samples on the wrong edge shows as an early beat.
  task automatic latency_index_cases();
    logic [29:0] addr;
    int received;
    int released;
    int next_edge;
    int edges;
    realtime limit;
    realtime pick;
    realtime toggle;
    real lead;
    for (int module_index = 0; module_index < 2; module_index++) begin
      received = module_index ? far1.reads_received : far0.reads_received;
      if (module_index) far1.hold_fills = 1'b1;
      else far0.hold_fills = 1'b1;
      for (int index = 0; index < 60; index++) l2.push_read(fresh_line(module_index), random_word() % 2, 0);
      limit = $realtime + 1000.0;
      while ((module_index ? far1.reads_received : far0.reads_received) - received < 60) begin
        @(posedge core_clk);
        if ($realtime > limit) fail($sformatf("latency: the far end of module %0d did not receive 60 misses", module_index));
      end
      wait_core(20);
      if (module_index) far1.park_fills();
      else far0.park_fills();

      released = 0;
      for (int index = 0; index < 64; index++) begin
        pick = fill_pick_edge(module_index, $realtime + 2.0, 0.40, 0.62);
        addr = module_index ? far1.release_fill(index, pick - 0.3) : far0.release_fill(index, pick - 0.3);
        if (addr === '1) continue;
        released++;
        forever begin
          @(posedge core_clk);
          #(SAMPLE_DELAY);
          if (ret_valid === 1'b1 && ret_last === 1'b0) break;
        end
        toggle = (module_index ? far1.fill_sample[addr] : far0.fill_sample[addr]) +
                 2.5 * (module_index ? rx1_period : rx0_period);
        next_edge = -1;
        foreach (core_edges[position]) if (next_edge < 0 && core_edges[position] > toggle) next_edge = position;
        if (next_edge < 0) fail($sformatf("latency: miss %0d of module %0d returned before its toggle", index, module_index));
        lead = core_edges[next_edge] - toggle;
        if (lead < 0.37 || lead > 0.65)
          fail($sformatf("latency: miss %0d of module %0d toggled %0.3f ns before a core edge, outside the case's window",
                         index, module_index, lead));
        edges = core_edges.size() - next_edge;
        if (edges != 4)
          fail($sformatf("latency: lone fill of miss %0d of module %0d left at core edge %0d after its toggle, expected 4",
                         index, module_index, edges));
        wait_core(3);
        #(random_real(0.0, 3.0));
      end
      if (released != 60) fail($sformatf("latency: %0d of 60 parked fills of module %0d found by index", released, module_index));
      wait_quiet(1000.0, "fills by index");
      $display("latency: module %0d, 60 lone fills by miss index, each first beat at the fourth core edge after its toggle",
               module_index);
    end
  endtask

  // order: merges and same-line order
  task automatic order_pair_cases();
    logic [29:0] addr;
    longint start;
    int prefix;
    for (int trial = 0; trial < 28; trial++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        addr = fresh_line(random_word() % 2);
        start = l2.cycle + 6;
        prefix = trial % 4;
        if (prefix == 1) l2.push_write(addr, random_line(), l2.random_mask(), start - random_range(1, 6));
        if (prefix == 2) l2.push_read(addr, random_word() % 2, start - random_range(1, 6));
        if (prefix == 3) begin
          l2.push_write(addr, random_line(), l2.random_mask(), start - random_range(4, 6));
          l2.push_read(addr, random_word() % 2, start - random_range(1, 3));
        end
        l2.push_write(addr, random_line(), l2.random_mask(), start + (offset > 0 ? offset : 0));
        l2.push_read(addr, random_word() % 2, start + (offset < 0 ? -offset : 0));
        l2.push_read(addr, random_word() % 2, start + 12);
        if (trial % 7 == 0) wait_quiet(1500.0, "same-line pair");
        else wait_core(random_range(2, 20));
      end
    end
    wait_quiet(1500.0, "same-line pairs");
    $display("order: same-line read and write pairs done");
  endtask

  task automatic order_handover_cases();
    logic [29:0] addr;
    longint start;
    for (int sweep = 0; sweep < 3; sweep++) begin
      for (int offset = 1; offset <= 30; offset++) begin
        addr = fresh_line(offset % 2);
        start = l2.cycle + 4;
        l2.push_write(addr, random_line(), l2.random_mask(), start);
        l2.push_write(addr, random_line(), l2.random_mask(), start + offset);
        if (sweep == 2) l2.push_write(addr, random_line(), l2.random_mask(), start + offset + 1);
        l2.push_read(addr, random_word() % 2, start + offset + 3 + random_range(0, 30));
        wait_core(random_range(1, 4));
        if (offset % 10 == 0) wait_quiet(1500.0, "hand-over");
      end
    end
    wait_quiet(1500.0, "hand-over");
    $display("order: writes around the hand-over done");
  endtask

  task automatic order_return_cases();
    logic [29:0] addr;
    longint start;
    longint accepted;
    int return_cycles;
    far0.latency_min = 30.0;
    far0.latency_max = 30.0;
    far1.latency_min = 30.0;
    far1.latency_max = 30.0;

    // measure a quiet miss
    addr = fresh_line(0);
    l2.push_read(addr, 1'b0, 0);
    while (!(l2.reads_sent > 0 && l2.read_queue.size() == 0 && !rd_valid)) @(posedge core_clk);
    accepted = l2.read_accept_cycle;
    wait_quiet(500.0, "return calibration");
    return_cycles = int'(scoreboard.first_beat_cycle - accepted);
    $display("order: a quiet miss returns %0d cycles after acceptance", return_cycles);

    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        addr = fresh_line((offset + sweep) % 2 != 0);
        start = l2.cycle + 4;
        l2.push_read(addr, random_word() % 2, start);
        if (sweep == 1) l2.push_write(addr, random_line(), l2.random_mask(), start + return_cycles + offset - 1);
        l2.push_read(addr, random_word() % 2, start + return_cycles + offset);
        l2.push_read(fresh_line(random_word() % 2), random_word() % 2, start + return_cycles + offset);
        wait_quiet(800.0, "read around a return");
      end
    end
    far0.latency_min = 20.0;
    far0.latency_max = 100.0;
    far1.latency_min = 20.0;
    far1.latency_max = 100.0;
    $display("order: reads around a miss's return done");
  endtask

  task automatic order_hot_line_cases();
    int writes_before;
    longint returned_before;
    longint accepted_before;
    logic [29:0] hot;
    for (int phase = 0; phase < 2; phase++) begin
      hot = fresh_line(phase);
      far0.watch_addr = hot;
      far1.watch_addr = hot;
      l2.hot_addr = hot;
      l2.hot_percent = phase == 0 ? 100 : 80;
      l2.write_gen = GEN_RANDOM;
      l2.write_percent = 100;
      l2.read_gen = GEN_RANDOM;
      l2.read_percent = 60;
      l2.history_percent = 25;
      writes_before = phase == 0 ? far0.watch_writes : far1.watch_writes;
      returned_before = scoreboard.lines_returned;
      accepted_before = scoreboard.writes_accepted;
      #(600.0);
      stop_traffic();
      if ((phase == 0 ? far0.watch_writes : far1.watch_writes) - writes_before < 40)
        fail($sformatf("hot line %h: only %0d of its lines reached the far end in 600 ns", hot,
                       (phase == 0 ? far0.watch_writes : far1.watch_writes) - writes_before));
      if (scoreboard.lines_returned - returned_before < 100)
        fail($sformatf("hot line %h: reads stalled, %0d returned in 600 ns", hot,
                       scoreboard.lines_returned - returned_before));
      $display("order: hot line %h written %0d times, %0d lines sent, %0d reads returned", hot,
               scoreboard.writes_accepted - accepted_before,
               (phase == 0 ? far0.watch_writes : far1.watch_writes) - writes_before,
               scoreboard.lines_returned - returned_before);
      l2.push_read(hot, 1'b0, 0);
      wait_quiet(2500.0, "hot line");
    end
  endtask

  task automatic order_defer_cases();
    logic [29:0] addr;
    int received;
    for (int trial = 0; trial < 8; trial++) begin
      far0.hold_fills = 1'b1;
      far1.hold_fills = 1'b1;
      far0.pick = trial < 4 ? PICK_NEWEST : PICK_RANDOM;
      far1.pick = trial < 4 ? PICK_NEWEST : PICK_RANDOM;
      received = far0.reads_received + far1.reads_received;
      addr = fresh_line(trial % 2);
      for (int miss = 0; miss < 3 + trial % 3; miss++) begin
        l2.push_read(addr, random_word() % 2, 0);
        if (trial % 2 == 0) l2.push_write(addr, random_line(), l2.random_mask(), 0);
        l2.push_read(fresh_line(random_word() % 2), random_word() % 2, 0);
        wait_core(random_range(0, 3));
      end
      while (!(l2.idle())) @(posedge core_clk);
      wait_core(200);
      if (far0.reads_received + far1.reads_received - received < 6)
        fail("defer: the far end did not receive the misses");
      far0.hold_fills = 1'b0;
      far1.hold_fills = 1'b0;
      wait_quiet(1500.0, "defer");
    end
    far0.pick = PICK_READY;
    far1.pick = PICK_READY;
    $display("order: same-line misses filled out of order done");
  endtask

  // no write credit: the write and the read waiting for it wait, other reads go
  task automatic order_credit_cases();
    logic [29:0] addr;
    longint returned_before;
    for (int trial = 0; trial < 4; trial++) begin
      far0.slow_drain = 1'b1;
      far0.drain_min = 1.0e6;
      far0.drain_max = 1.0e6;
      for (int index = 0; index < 24; index++) l2.push_write(fresh_line(0), random_line(), '1, 0);
      addr = fresh_line(0);
      l2.push_write(addr, random_line(), l2.random_mask(), 0);
      while (!(l2.idle())) @(posedge core_clk);
      wait_core(trial * 3);
      l2.push_read(addr, random_word() % 2, 0);
      returned_before = scoreboard.lines_returned;
      for (int index = 0; index < 8; index++) l2.push_read(fresh_line(index % 2), random_word() % 2, 0);
      #(400.0);
      if (scoreboard.lines_returned - returned_before != 8)
        fail($sformatf("no write credit: %0d lines returned, expected the 8 reads of other lines",
                       scoreboard.lines_returned - returned_before));
      foreach (far0.drain_times[index]) far0.drain_times[index] = $realtime;
      far0.slow_drain = 1'b0;
      wait_quiet(2000.0, "no write credit");
    end
    $display("order: reads with no write credit done");
  endtask

  // M4: a write and a read to a line in each cycle around the hand-over of an earlier read of it, and a
  // read in each cycle around its line's FIFO write
  task automatic order_wait_cases();
    logic [29:0] addr;
    longint start;
    int backlog;
    bit module_index;
    for (int sweep = 0; sweep < 3; sweep++) begin
      backlog = 3 * sweep;
      for (int offset = 1; offset <= 8; offset++) begin
        module_index = random_word() % 2;
        addr = fresh_line(module_index);
        start = l2.cycle + 4 + backlog;
        for (int index = 0; index < backlog; index++)
          l2.push_read(fresh_line(module_index), random_word() % 2, start - backlog + index);
        l2.push_read(addr, random_word() % 2, start);
        l2.push_write(addr, random_line(), l2.random_mask(), start + offset);
        l2.push_read(addr, random_word() % 2, start + offset);
        wait_quiet(1500.0, "M4 read hand-over");
      end
    end
    $display("order: M4 write and read in each cycle around a read's hand-over done");

    for (int sweep = 0; sweep < 2; sweep++) begin
      backlog = 2 * sweep;
      for (int offset = 0; offset <= 10; offset++) begin
        module_index = random_word() % 2;
        addr = fresh_line(module_index);
        start = l2.cycle + 4 + backlog;
        for (int index = 0; index < backlog; index++)
          l2.push_write(fresh_line(module_index), random_line(), '1, start - backlog + index);
        l2.push_write(addr, random_line(), l2.random_mask(), start);
        l2.push_read(addr, random_word() % 2, start + offset);
        wait_quiet(1500.0, "M4 line FIFO write");
      end
    end
    $display("order: M4 read in each cycle around its line's FIFO write done");
  endtask

  // M5: a write and a read to a line, a read to it in the next cycle, then a new write to it once the
  // first line is released while the second read may still be queued
  task automatic order_release_cases();
    logic [29:0] addr;
    longint start;
    int backlog;
    int commits;
    int still_queued;
    bit module_index;
    still_queued = 0;
    for (int trial = 0; trial < 24; trial++) begin
      module_index = trial % 2;
      addr = fresh_line(module_index);
      far0.watch_addr = addr;
      far1.watch_addr = addr;
      commits = module_index ? far1.watch_writes : far0.watch_writes;
      backlog = 16 + trial % 12;
      start = l2.cycle + 4 + backlog;
      for (int index = 0; index < backlog; index++)
        l2.push_read(fresh_line(module_index), random_word() % 2, start - backlog + index);
      l2.push_write(addr, random_line(), l2.random_mask(), start);
      l2.push_read(addr, random_word() % 2, start);
      l2.push_read(addr, random_word() % 2, start + 1);

      // the far end applies the line when the header after its data arrives, which releases it
      while ((module_index ? far1.watch_writes : far0.watch_writes) == commits) @(posedge core_clk);
      wait_core(trial % 12);
      l2.push_write(addr, random_line(), l2.random_mask(), 0);
      while (l2.write_queue.size() > 0 || wr_valid) @(posedge core_clk);
      if (!(module_index ? far1.read_count.exists(addr) && far1.read_count[addr] >= 2 :
                           far0.read_count.exists(addr) && far0.read_count[addr] >= 2)) still_queued++;
      wait_quiet(1500.0, "M5");
    end
    far0.watch_addr = '1;
    far1.watch_addr = '1;
    $display("order: M5 new write after the release done, %0d of 24 while the second read was unsent", still_queued);
    if (still_queued == 0) fail("M5: the second read was sent before every new write");
  endtask

  // Full tables: a read to every unsent write-combine line and a new write behind the last waiting misses,
  // with reads to the other module in each cycle that this one holds its next miss index
  task automatic order_full_table_cases();
    logic [29:0] lines [73];
    longint start;
    bit other;
    for (int module_select = 0; module_select < 2; module_select++) begin
      other = module_select == 0;
      if (module_select) begin
        far1.slow_drain = 1'b1;
        far1.drain_min = 1.0e6;
        far1.drain_max = 1.0e6;
      end else begin
        far0.slow_drain = 1'b1;
        far0.drain_min = 1.0e6;
        far0.drain_max = 1.0e6;
      end

      // sixteen lines go on the credits, the other 57 wait in the write-combine entries
      foreach (lines[index]) begin
        lines[index] = fresh_line(module_select);

        // alternate address bit 16, with bit 2 keeping the module
        if (lines[index][16] != index % 2) lines[index] = lines[index] ^ 30'h10004;
        l2.push_write(lines[index], random_line(), l2.random_mask() | 64'h1, 0);
      end
      wait_core(200);

      // a read to each waiting line, then three cycles of reads to the other module
      start = l2.cycle + 4;
      for (int index = 16; index < 73; index++) begin
        l2.push_read(lines[index], random_word() % 2, start + 4 * (index - 16));
        l2.push_read(fresh_line(other), random_word() % 2, start + 4 * (index - 16) + 1);
        l2.push_read(fresh_line(other), random_word() % 2, start + 4 * (index - 16) + 2);
      end
      l2.push_read(lines[71], random_word() % 2, 0);
      while (!(l2.idle())) @(posedge core_clk);

      // new lines to the last lines, each waiting for its line's unsent miss
      for (int index = 70; index < 73; index++) l2.push_write(lines[index], random_line(), l2.random_mask() | 64'h1, 0);
      wait_core(100);
      $display("order: module %0d holds %0d writes on its credits, %0d reads outstanding, %0d writes not yet accepted",
               module_select, module_select ? far1.writes_held : far0.writes_held, scoreboard.outstanding(),
               l2.write_queue.size() + wr_valid);

      // let the credits flow
      if (module_select) begin
        foreach (far1.drain_times[index]) far1.drain_times[index] = $realtime;
        far1.slow_drain = 1'b0;
      end else begin
        foreach (far0.drain_times[index]) far0.drain_times[index] = $realtime;
        far0.slow_drain = 1'b0;
      end
      wait_quiet(4000.0, "full tables");
    end
    $display("order: reads and writes to every entry of full tables done");
  endtask

  // same-line misses after k held misses, so that the order link takes every low index
  task automatic order_defer_index_cases();
    logic [29:0] addr;
    bit module_index;
    for (int trial = 0; trial < 12; trial++) begin
      module_index = trial % 2;
      far0.hold_fills = 1'b1;
      far1.hold_fills = 1'b1;
      far0.pick = PICK_NEWEST;
      far1.pick = PICK_NEWEST;
      for (int index = 0; index < trial / 2; index++) l2.push_read(fresh_line(module_index), random_word() % 2, 0);
      addr = fresh_line(module_index);
      for (int miss = 0; miss < 3; miss++) l2.push_read(addr, random_word() % 2, 0);
      while (!(l2.idle())) @(posedge core_clk);
      wait_core(100);
      far0.hold_fills = 1'b0;
      far1.hold_fills = 1'b0;
      wait_quiet(1500.0, "defer after held misses");
    end
    far0.pick = PICK_READY;
    far1.pick = PICK_READY;
    $display("order: same-line misses after 0 to 5 held misses, filled newest first, done");
  endtask

  // Every write-combine and miss index of both modules in a write behind three reads of its line, all held
  // behind an unsent write of the line while the far end keeps its credits. Once the credits flow, each read
  // must follow the one before it and the write must follow the last, through the compare of the last read's
  // entry and the wait clears of both queues. Each sweep moves the indices by its filler reads and writes, and
  // the second half of the sweeps uses the complemented lines, so every compare bit sees both values.
  task automatic order_index_cases();
    int fill_reads [6];
    int fill_writes [6];
    int trials [6];
    logic [29:0] addr;
    longint start;
    int received;
    realtime limit;
    fill_reads = '{0, 1, 2, 0, 1, 2};
    fill_writes = '{0, 1, 20, 20, 21, 0};
    trials = '{20, 19, 19, 20, 19, 19};
    for (int module_index = 0; module_index < 2; module_index++) begin
      for (int sweep = 0; sweep < 6; sweep++) begin

        // hold sixteen writes at the far end, so that no credit is left
        if (module_index) begin
          far1.slow_drain = 1'b1;
          far1.drain_min = 1.0e6;
          far1.drain_max = 1.0e6;
        end else begin
          far0.slow_drain = 1'b1;
          far0.drain_min = 1.0e6;
          far0.drain_max = 1.0e6;
        end
        for (int index = 0; index < WRITE_CREDITS; index++)
          l2.push_write(fresh_line(module_index), random_line(), '1, 0);
        limit = $realtime + 1000.0;
        while ((module_index ? far1.writes_held : far0.writes_held) < WRITE_CREDITS) begin
          @(posedge core_clk);
          if ($realtime > limit) fail("index sweep: the far end did not take sixteen writes");
        end
        wait_core(30);

        // filler reads with their fills held, then filler writes waiting for credits
        received = module_index ? far1.reads_received : far0.reads_received;
        if (module_index) far1.hold_fills = 1'b1;
        else far0.hold_fills = 1'b1;
        for (int index = 0; index < fill_reads[sweep]; index++) l2.push_read(fresh_line(module_index), random_word() % 2, 0);
        while ((module_index ? far1.reads_received : far0.reads_received) - received < fill_reads[sweep]) @(posedge core_clk);
        for (int index = 0; index < fill_writes[sweep]; index++)
          l2.push_write(fresh_line(module_index), random_line(), l2.random_mask(), 0);

        // per line: write, three reads, write, three cycles apart
        for (int trial = 0; trial < trials[sweep]; trial++) begin
          addr = fresh_line(module_index);
          if (sweep >= 3) addr = ~addr;
          start = l2.cycle + 4;
          l2.push_write(addr, random_line(), l2.random_mask(), start);
          l2.push_read(addr, random_word() % 2, start + 3);
          l2.push_read(addr, random_word() % 2, start + 6);
          l2.push_read(addr, random_word() % 2, start + 9);
          l2.push_write(addr, random_line(), l2.random_mask() | 64'h1, start + 12);
          while (!l2.idle()) @(posedge core_clk);
        end
        wait_core(20);

        // let the credits and the filler fills go
        if (module_index) begin
          foreach (far1.drain_times[index]) far1.drain_times[index] = $realtime;
          far1.slow_drain = 1'b0;
          far1.hold_fills = 1'b0;
        end else begin
          foreach (far0.drain_times[index]) far0.drain_times[index] = $realtime;
          far0.slow_drain = 1'b0;
          far0.hold_fills = 1'b0;
        end
        wait_quiet(3000.0, $sformatf("index sweep %0d of module %0d", sweep, module_index));
      end
      $display("order: module %0d, writes behind three reads of their line at every index done", module_index);
    end
  endtask

  task automatic run_order();
    watchdog_ns = 60000.0;
    bring_up();
    order_pair_cases();
    order_handover_cases();
    order_return_cases();
    order_defer_cases();
    order_defer_index_cases();
    order_credit_cases();
    order_full_table_cases();
    order_hot_line_cases();
    order_wait_cases();
    order_release_cases();
    order_index_cases();
    finish_run();
  endtask

  // resets alone in mid-traffic, first access after each
  task automatic reset_alone(input int which, input real length);
    logic [29:0] addr;
    longint first_read;
    longint first_write;
    longint read_at;
    longint write_at;
    int init_before;
    traffic_on(70);
    #(random_real(150.0, 300.0));

    // keep a read and a write waiting across the reset
    stop_traffic();
    init_before = far0.init_events + far1.init_events;
    first_read = -1;
    first_write = -1;
    read_at = -1;
    write_at = -1;
    fork
      pulse_reset(which, length);
      begin
        #(length * 0.5);
        addr = fresh_line(random_word() % 2);
        l2.push_write(addr, random_line(), l2.random_mask(), 0);
        l2.push_read(addr, random_word() % 2, 0);

        // Each port takes a waiting request in its first ready cycle. rd_ready can rise a cycle after
        // wr_ready when the error-returned misses rejoin the free list as the link comes up.
        if (which != RING) begin
          while (read_at < 0 || write_at < 0) begin
            @(posedge core_clk);
            #(SAMPLE_DELAY);
            if (first_read >= 0 && read_at < 0) read_at = l2.read_accept_cycle;
            if (first_write >= 0 && write_at < 0) write_at = l2.write_accept_cycle;
            if (rd_ready === 1'b1 && first_read < 0) first_read = l2.cycle;
            if (wr_ready === 1'b1 && first_write < 0) first_write = l2.cycle;
          end
        end
      end
    join
    if (which == RING) begin
      ring_write_first(config_of(1'b1, 6));
      if (far0.init_events + far1.init_events != init_before) fail("ring reset took the link down");
      expect_config(config_of(1'b1, 6), "write at the first ring edge after ring reset");
      wait_quiet(2000.0, "ring reset");
      return;
    end
    wait_core(2);
    if (read_at != first_read + 1 || write_at != first_write + 1)
      fail($sformatf("after the %s reset the first ready cycles (read %0d, write %0d) carried no access (read %0d, write %0d)",
                     reset_name(which), first_read + 1, first_write + 1, read_at, write_at));
    if (first_read != first_write)
      $display("resets: after the %s reset rd_ready rose %0d cycles after wr_ready", reset_name(which),
               first_read - first_write);
    traffic_on(70);
    #(random_real(100.0, 200.0));
    stop_traffic();
    wait_quiet(3000.0, $sformatf("after the %s reset", reset_name(which)));
  endtask

  // the largest burst of misses to module 0 that the intake takes with fills held
  task automatic miss_capacity(output int accepted);
    longint count_before;
    far0.hold_fills = 1'b1;
    count_before = scoreboard.reads_accepted;
    for (int index = 0; index < 100; index++) l2.push_read(fresh_line(0), random_word() % 2, 0);
    #(400.0);
    accepted = int'(scoreboard.reads_accepted - count_before);
    l2.read_queue.delete();
    far0.hold_fills = 1'b0;
    wait_quiet(3000.0, "miss capacity");
  endtask

  // the largest burst of writes to module 0 with the far end holding its credits
  task automatic write_capacity(output int accepted);
    longint count_before;
    far0.slow_drain = 1'b1;
    far0.drain_min = 1.0e6;
    far0.drain_max = 1.0e6;
    count_before = scoreboard.writes_accepted;
    for (int index = 0; index < 140; index++) l2.push_write(fresh_line(0), random_line(), '1, 0);
    #(500.0);
    accepted = int'(scoreboard.writes_accepted - count_before);
    l2.write_queue.delete();
    foreach (far0.drain_times[index]) far0.drain_times[index] = $realtime;
    far0.slow_drain = 1'b0;
    wait_quiet(3000.0, "write capacity");
  endtask

  // flight times of both far ends: RX at the next idle stretch, TX at the next INIT run
  task automatic set_flight(input int flight_in, input int flight_out);
    realtime limit;
    far0.flight_in_next = flight_in;
    far0.flight_out_next = flight_out;
    far1.flight_in_next = flight_in;
    far1.flight_out_next = flight_out;
    limit = $realtime + 500.0;
    while (far0.flight_out != flight_out || far1.flight_out != flight_out) begin
      @(posedge core_clk);
      if ($realtime > limit) fail("the far ends found no idle stretch to change their flight time");
    end
  endtask

  // every module takes exactly its 16 write credits while the far end holds them
  task automatic write_credit_check(input string what);
    far0.slow_drain = 1'b1;
    far1.slow_drain = 1'b1;
    far0.drain_min = 1.0e6;
    far0.drain_max = 1.0e6;
    far1.drain_min = 1.0e6;
    far1.drain_max = 1.0e6;
    for (int index = 0; index < 40; index++) l2.push_write(fresh_line(index % 2), random_line(), '1, 0);
    while (!(l2.idle())) @(posedge core_clk);
    #(150.0);
    if (far0.writes_held != WRITE_CREDITS || far1.writes_held != WRITE_CREDITS)
      fail($sformatf("%s: the modules sent %0d and %0d writes on %0d write credits", what, far0.writes_held,
                     far1.writes_held, WRITE_CREDITS));
    foreach (far0.drain_times[index]) far0.drain_times[index] = $realtime;
    foreach (far1.drain_times[index]) far1.drain_times[index] = $realtime;
    far0.slow_drain = 1'b0;
    far1.slow_drain = 1'b0;
    far0.drain_min = 40.0;
    far0.drain_max = 160.0;
    far1.drain_min = 40.0;
    far1.drain_max = 160.0;
    wait_quiet(3000.0, what);
  endtask

  // M3: a core or rx reset just after link-up, while the far end still sends INIT_ACK and owes credits
  task automatic reset_after_link_up_cases();
    int which;
    int in_run;
    int owing;
    real offset;
    realtime up_at;
    far0.turnaround = TURN_SLOW;
    far1.turnaround = TURN_SLOW;
    in_run = 0;
    owing = 0;
    for (int trial = 0; trial < 18; trial++) begin
      which = trial % 3 == 0 ? CORE : trial % 3 == 1 ? RX0 : RX1;
      offset = 2.0 * trial + random_real(0.0, 2.0);

      // the longest flight both ways with a quick answer, or a short flight with the slowest answer
      set_flight(trial % 2 == 0 ? 14 : random_range(0, 6), trial % 2 == 0 ? 14 : random_range(0, 6));
      far0.turnaround = trial % 2 == 0 ? TURN_FAST : TURN_SLOW;
      far1.turnaround = far0.turnaround;

      // bring the link up with writes and reads waiting for its first ready cycle
      pulse_reset(TX, RESET_MIN);
      for (int index = 0; index < 8; index++) begin
        l2.push_write(fresh_line(index % 2), random_line(), l2.random_mask(), 0);
        if (index < 4) l2.push_read(fresh_line(index % 2), random_word() % 2, 0);
      end
      wait_ready(3000.0, "M3 bring-up");
      up_at = $realtime;
      if (far0.flight_in != far0.flight_in_next || far0.flight_out != far0.flight_out_next ||
          far1.flight_in != far1.flight_in_next || far1.flight_out != far1.flight_out_next)
        fail("M3: the far ends did not take the new flight times");
      #(offset);
      if (far0.ack_needed && !far0.ack_waiting || far1.ack_needed && !far1.ack_waiting) begin
        in_run++;
        if (far0.credits_owed + far1.credits_owed > 0) owing++;
      end
      pulse_reset(which, RESET_MIN);
      wait_ready(3000.0, "M3");
      write_credit_check($sformatf("M3 %s reset %0.1f ns after link-up", reset_name(which), $realtime - up_at));
    end
    $display("resets: M3 %0d resets while the far end still sent INIT_ACK, %0d of them while it owed credits",
             in_run, owing);
    if (in_run == 0 || owing == 0) fail("M3: no reset came while the far end sent INIT_ACK and owed credits");
    far0.turnaround = TURN_RANDOM;
    far1.turnaround = TURN_RANDOM;
    set_flight(random_range(0, 8), random_range(0, 8));

    // then full traffic
    traffic_on(100);
    #(400.0);
    stop_traffic();
    wait_quiet(3000.0, "M3 full traffic");
    write_credit_check("M3 after full traffic");
    $display("resets: M3 resets just after link-up done");
  endtask

  task automatic run_resets();
    int kinds [5];
    int miss_base;
    int miss_after;
    int write_base;
    int write_after;
    watchdog_ns = 60000.0;
    bring_up();
    progress = 1'b1;
    kinds = '{CORE, TX, RX0, RX1, RING};
    miss_capacity(miss_base);
    write_capacity(write_base);
    $display("resets: module 0 takes %0d misses and %0d writes with the far end stalled", miss_base, write_base);

    for (int round = 0; round < 2; round++) begin
      foreach (kinds[index]) begin
        reset_alone(kinds[index], kinds[index] == RING ? random_real(RING_RESET_MIN, 120.0) : random_real(RESET_MIN, 60.0));
        $display("resets: %s reset alone in mid-traffic done", reset_name(kinds[index]));
        probe_traffic("after a reset");
      end
    end

    // resets together in mid-traffic
    for (int index = 0; index < 4; index++) begin
      reset_alone(index == 0 ? (CORE | TX) : index == 1 ? (RX0 | RX1) : index == 2 ? (TX | RX0 | RING) :
                  (CORE | LINK_RESETS), random_real(RESET_MIN, 60.0));
      $display("resets: %s resets together done", reset_name(index == 0 ? (CORE | TX) : index == 1 ? (RX0 | RX1) :
               index == 2 ? (TX | RX0 | RING) : (CORE | LINK_RESETS)));
      probe_traffic("after resets together");
    end

    // repeated link resets, then full rate with no entry lost
    traffic_on(90);
    for (int index = 0; index < 8; index++) begin
      #(random_real(60.0, 250.0));
      pulse_reset(1 << random_range(1, 3), random_real(RESET_MIN, 40.0));
    end
    stop_traffic();
    wait_ready(3000.0, "after repeated link resets");
    wait_quiet(3000.0, "after repeated link resets");
    miss_capacity(miss_after);
    write_capacity(write_after);
    $display("resets: after 8 link resets module 0 takes %0d misses and %0d writes", miss_after, write_after);
    if (miss_after != miss_base || write_after != write_base)
      fail($sformatf("entries lost over link resets: %0d misses and %0d writes, %0d and %0d before",
                     miss_after, write_after, miss_base, write_base));
    l2.read_gen = GEN_WORKLOAD;
    l2.write_gen = GEN_WORKLOAD;
    #(500.0);
    measure(600.0, "after_resets_");
    stop_traffic();
    wait_quiet(3000.0, "after the measurement");

    reset_after_link_up_cases();
    finish_run();
  endtask

  // resets in each flit of a line, and in each rx cycle of a fill
  task automatic reset_in_fill(input int which, input bit module_index, input real offset, input int hold_reads);
    logic [29:0] addr;
    int received;
    realtime release_at;

    // hold the fill at the far end, then release it at a known time
    addr = fresh_line(module_index);
    received = module_index ? far1.reads_received : far0.reads_received;
    if (module_index) far1.hold_fills = 1'b1;
    else far0.hold_fills = 1'b1;
    l2.push_read(addr, random_word() % 2, 0);
    while ((module_index ? far1.reads_received : far0.reads_received) == received) @(posedge core_clk);
    release_at = $realtime + 30.0;
    if (module_index) far1.release_fills_at(release_at);
    else far0.release_fills_at(release_at);
    #(release_at + offset - $realtime);
    pulse_reset(which, random_real(RESET_MIN, 30.0));
    wait_ready(3000.0, "reset in a fill");
    wait_quiet(3000.0, "reset in a fill");

    // new misses may take the reset indices; nothing returns before its fill
    far0.hold_fills = 1'b1;
    far1.hold_fills = 1'b1;
    for (int index = 0; index < hold_reads; index++) begin
      l2.push_read(index % 3 == 0 ? addr : fresh_line(index % 2), random_word() % 2, 0);
    end
    while (!(l2.idle())) @(posedge core_clk);
    #(100.0);
    if (scoreboard.outstanding() != hold_reads)
      fail($sformatf("%0d of %0d new misses returned before the far end sent any fill",
                     hold_reads - scoreboard.outstanding(), hold_reads));
    far0.hold_fills = 1'b0;
    far1.hold_fills = 1'b0;
    wait_quiet(2000.0, "misses after a reset in a fill");
  endtask

  task automatic reset_in_write(input int which, input bit module_index, input real offset,
                                input logic [511:0] data);
    logic [29:0] addr;
    int headers;
    realtime header_time;
    addr = fresh_line(module_index);
    headers = module_index ? far1.write_headers : far0.write_headers;
    l2.push_write(addr, data, '1, 0);
    while (!((module_index ? far1.write_headers : far0.write_headers) != headers)) @(posedge core_clk);
    header_time = module_index ? far1.write_header_time : far0.write_header_time;
    if (header_time + offset > $realtime) #(header_time + offset - $realtime);
    pulse_reset(which, random_real(RESET_MIN, 30.0));
    wait_ready(3000.0, "reset in a write");
    l2.push_read(addr, random_word() % 2, 0);
    wait_quiet(2000.0, "reset in a write");
  endtask

  // M1: a tx reset whose INIT run reaches the far end in each flit of a fill of INIT_ACK data
  task automatic fill_init_run_cases(input logic [511:0] patterns [4]);
    logic [29:0] addr;
    int received;
    int position;
    int hits [5];
    int with_data [5];
    longint errors_before;
    real init_delay [2];
    realtime release_at;
    realtime pin_at;
    bit module_index;
    hits = '{0, 0, 0, 0, 0};
    with_data = '{0, 0, 0, 0, 0};

    // measure the tx reset pin to each far end's third INIT
    pin_at = $realtime;
    pulse_reset(TX, RESET_MIN);
    init_delay[0] = far0.third_init_time - pin_at;
    init_delay[1] = far1.third_init_time - pin_at;
    wait_ready(3000.0, "M1 calibration");
    wait_quiet(1000.0, "M1 calibration");
    $display("reset_flits: M1 third INIT at the far ends %0.2f and %0.2f ns after the tx reset pin", init_delay[0],
             init_delay[1]);

    for (int trial = 0; trial < 28; trial++) begin
      module_index = trial % 2;
      addr = fresh_line(module_index);
      l2.push_write(addr, patterns[1 + (trial / 2) % 3], '1, 0);
      wait_quiet(1000.0, "M1 line");
      far0.turnaround = trial % 4 < 2 ? TURN_FAST : TURN_RANDOM;
      far1.turnaround = far0.turnaround;

      // hold the fill, release it at a known time and land the third INIT around its flits
      received = module_index ? far1.reads_received : far0.reads_received;
      if (module_index) far1.hold_fills = 1'b1;
      else far0.hold_fills = 1'b1;
      l2.push_read(addr, random_word() % 2, 0);
      while ((module_index ? far1.reads_received : far0.reads_received) == received) @(posedge core_clk);
      release_at = $realtime + 30.0;
      if (module_index) far1.release_fills_at(release_at);
      else far0.release_fills_at(release_at);
      pin_at = release_at - init_delay[module_index] - 1.5 + 0.36 * (trial / 2) + random_real(0.0, 0.2);
      #(pin_at - $realtime);
      errors_before = scoreboard.error_returns;
      pulse_reset(TX, random_real(RESET_MIN, 30.0));
      position = module_index ? far1.init_fill_position : far0.init_fill_position;
      wait_ready(3000.0, "M1");
      wait_quiet(2000.0, "M1");
      hits[position]++;
      if (scoreboard.error_returns == errors_before) with_data[position]++;
    end
    far0.turnaround = TURN_RANDOM;
    far1.turnaround = TURN_RANDOM;
    $display("reset_flits: M1 INIT run before the fill header %0d times, after the header %0d, after the first data flit %0d, after the second %0d, later %0d",
             hits[0], hits[1], hits[2], hits[3], hits[4]);
    $display("reset_flits: M1 returned with data %0d, %0d, %0d, %0d and %0d times, the rest with ret_error",
             with_data[0], with_data[1], with_data[2], with_data[3], with_data[4]);
    for (int index = 0; index < 4; index++)
      if (hits[index] == 0) fail($sformatf("M1: no INIT run landed in fill position %0d", index));
    if (with_data[0] != 0) fail("M1: a fill cancelled before its header returned with data");
  endtask

  task automatic run_reset_flits();
    logic [511:0] patterns [4];
    logic [29:0] addr;
    int which;
    watchdog_ns = 40000.0;
    far0.latency_min = 5.0;
    far0.latency_max = 5.0;
    far1.latency_min = 5.0;
    far1.latency_max = 5.0;
    bring_up();
    patterns[0] = {INIT_CODE, INIT_CODE};
    patterns[1] = {INIT_ACK_CODE, INIT_ACK_CODE};
    patterns[2] = {random_line() >> 256, INIT_CODE};
    patterns[3] = {INIT_ACK_CODE, random_line() >> 256};

    // fills whose data equals the link codes, without resets
    for (int index = 0; index < 8; index++) begin
      addr = fresh_line(index % 2);
      l2.push_write(addr, patterns[index % 4], '1, 0);
      l2.push_read(addr, random_word() % 2, 0);
      l2.push_read(addr, random_word() % 2, 0);
    end
    wait_quiet(2000.0, "link codes as data");
    $display("reset_flits: lines equal to INIT and INIT_ACK returned");

    // tx resets in each flit of a write whose data equals the link codes
    for (int offset = -4; offset <= 5; offset++) begin
      reset_in_write(TX, offset % 2 != 0, offset + random_real(0.0, 0.9), patterns[(offset + 4) % 4]);
      reset_in_write(offset % 2 == 0 ? RX0 : RX1, offset % 2 == 0, offset + random_real(0.0, 0.9),
                     patterns[(offset + 5) % 4]);
    end
    $display("reset_flits: resets in each flit of a write done");

    // Link and core resets in each rx cycle of a fill. The far end cancels at its third INIT, about 6 ns
    // after a tx reset and 13 ns after the other module's rx reset, so the sweep starts well before the header.
    for (int offset = -16; offset <= 4; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        which = kind == 0 ? RX0 : kind == 1 ? RX1 : kind == 2 ? TX : CORE;
        reset_in_fill(which, (offset + kind) % 2 != 0, offset + random_real(0.0, 0.95), 8);
      end
    end
    $display("reset_flits: resets in each rx cycle of a fill done, %0d fills completed after INIT, %0d cancelled",
             far0.fills_completed_on_init + far1.fills_completed_on_init, far0.fills_cancelled + far1.fills_cancelled);

    // the same under saturated traffic, where a fill is in flight in every rx cycle
    for (int index = 0; index < 24; index++) begin
      l2.read_gen = GEN_WORKLOAD;
      l2.write_gen = GEN_WORKLOAD;
      #(random_real(60.0, 160.0));
      which = index % 4 == 0 ? RX0 : index % 4 == 1 ? RX1 : index % 4 == 2 ? TX : CORE;
      pulse_reset(which, random_real(RESET_MIN, 30.0));
      wait_ready(3000.0, "reset under load");
    end
    stop_traffic();
    wait_quiet(4000.0, "resets under load");
    $display("reset_flits: resets under load done, %0d fills completed after INIT, %0d cancelled",
             far0.fills_completed_on_init + far1.fills_completed_on_init, far0.fills_cancelled + far1.fills_cancelled);

    // fills whose data equals INIT_ACK cut by an rx reset
    for (int offset = -1; offset <= 4; offset++) begin
      addr = fresh_line(offset % 2 != 0);
      l2.push_write(addr, patterns[1], '1, 0);
      l2.push_read(addr, 1'b0, 0);
      wait_quiet(1000.0, "INIT_ACK line");
      reset_in_fill(offset % 2 != 0 ? RX1 : RX0, offset % 2 != 0, offset + random_real(0.0, 0.95), 6);
    end
    $display("reset_flits: rx resets in fills of INIT_ACK data done");

    fill_init_run_cases(patterns);
    finish_run();
  endtask

  // reset lengths: minimum lengths from a random start
  task automatic run_reset_lengths();
    int combos [7];
    logic [29:0] addr;
    int received;
    realtime release_at;
    watchdog_ns = 30000.0;

    // random inputs before and during the first reset
    l2.junk = 1'b1;
    far0.junk = 1'b1;
    far1.junk = 1'b1;
    fork
      begin
        repeat (6) begin
          @(posedge ring_clk);
          #(2.0);
          ring_in = random_word() % 2;
          ring_shift = random_word() % 2;
          ring_update = random_word() % 2;
        end
        ring_in = 1'b0;
        ring_shift = 1'b0;
        ring_update = 1'b0;
      end
    join_none
    #(random_real(30.0, 60.0));
    set_resets(CORE | LINK_RESETS | RING, 1'b0);
    #(RESET_MIN - 4.0);
    l2.junk = 1'b0;
    #(4.0);
    set_resets(CORE | LINK_RESETS, 1'b1);
    #(RING_RESET_MIN - RESET_MIN);
    ring_rst_n = 1'b1;
    wait_ready(3000.0, "first minimum-length reset");
    $display("reset_lengths: up after minimum-length resets from a random start");
    probe_traffic("after the first reset");

    // each alone and together, at minimum length in mid-traffic
    combos = '{CORE, TX, RX0, RX1, RING, CORE | LINK_RESETS | RING, TX | RX1};
    foreach (combos[index]) begin
      traffic_on(80);
      #(random_real(100.0, 200.0));
      pulse_reset(combos[index], (combos[index] & ~RING) != 0 ? RESET_MIN : RING_RESET_MIN);
      if ((combos[index] & ~RING) != 0) wait_ready(3000.0, "minimum-length reset");
      #(random_real(50.0, 100.0));
      stop_traffic();
      wait_quiet(3000.0, "minimum-length reset");
      probe_traffic("after a minimum-length reset");
      $display("reset_lengths: %s at minimum length done", reset_name(combos[index]));
    end

    // core to tx hand-over: a write in flight when the reset comes
    for (int offset = 0; offset <= 14; offset++) begin
      addr = fresh_line(offset % 2);
      l2.push_write(addr, random_line(), '1, 0);
      l2.push_read(fresh_line(offset % 2), 1'b0, 0);
      while (!(l2.write_accept_cycle >= 0 && l2.write_queue.size() == 0 && !wr_valid)) @(posedge core_clk);
      wait_core(offset);
      pulse_reset(offset % 3 == 0 ? CORE : offset % 3 == 1 ? TX : (offset % 2 ? RX1 : RX0), RESET_MIN);
      wait_ready(3000.0, "reset in a hand-over");
      l2.push_read(addr, 1'b1, 0);
      wait_quiet(2000.0, "reset in a hand-over");
    end
    $display("reset_lengths: resets in each cycle of a hand-over done");

    // rx to core fill event and credit return, from a fill released at a known time
    for (int offset = -12; offset <= 6; offset++) begin
      addr = fresh_line(offset % 2 != 0);
      received = (offset % 2 != 0) ? far1.reads_received : far0.reads_received;
      if (offset % 2 != 0) far1.hold_fills = 1'b1;
      else far0.hold_fills = 1'b1;
      l2.push_write(fresh_line(offset % 2 != 0), random_line(), '1, 0);
      l2.push_read(addr, 1'b0, 0);
      while (((offset % 2 != 0) ? far1.reads_received : far0.reads_received) == received) @(posedge core_clk);
      release_at = $realtime + 30.0;
      if (offset % 2 != 0) far1.release_fills_at(release_at);
      else far0.release_fills_at(release_at);
      #(release_at + offset + random_real(0.0, 0.9) - $realtime);
      pulse_reset(offset % 4 == 0 ? CORE : offset % 3 == 0 ? TX : (offset % 2 != 0 ? RX1 : RX0), RESET_MIN);
      wait_ready(3000.0, "reset in a fill event");
      wait_quiet(2000.0, "reset in a fill event");
      probe_traffic("after a reset in a fill event");
    end
    $display("reset_lengths: resets in each cycle of a fill event done");

    // a second link reset while link control releases the first, in each few ns after the pin rises
    for (int offset = 0; offset < 30; offset++) begin
      pulse_reset(TX, RESET_MIN);
      #(4.0 * offset + random_real(0.0, 4.0));
      pulse_reset(offset % 3 == 0 ? RX0 : offset % 3 == 1 ? RX1 : TX, RESET_MIN);
      wait_ready(3000.0, "reset during the release");
      probe_traffic("after a reset during the release");
    end
    $display("reset_lengths: link resets during the release of a link reset done");
    finish_run();
  endtask

  // credits: return credits held and trickled, write credits drained slowly
  task automatic run_credits();
    longint beats_before;
    longint returned_before;
    watchdog_ns = 30000.0;
    scoreboard.max_read_age = 6000.0;
    bring_up();
    progress = 1'b1;

    // hold every credit: exactly 8 beats arrive
    l2.credit_mode = CREDIT_HOLD;
    beats_before = l2.beats;
    for (int index = 0; index < 12; index++) l2.push_read(fresh_line(index % 2), random_word() % 2, 0);
    #(600.0);
    if (l2.beats - beats_before != RET_CREDITS)
      fail($sformatf("%0d beats returned with credits held, expected %0d", l2.beats - beats_before, RET_CREDITS));
    l2.credit_mode = CREDIT_TRICKLE;
    l2.trickle_gap = 13;
    wait_quiet(3000.0, "trickled credits");
    $display("credits: 8 beats with credits held, the rest trickled");

    // trickle under traffic
    traffic_on(60);
    for (int phase = 0; phase < 4; phase++) begin
      l2.credit_mode = phase % 2 ? CREDIT_RANDOM : CREDIT_TRICKLE;
      l2.trickle_gap = random_range(2, 9);
      #(250.0);
    end
    stop_traffic();
    l2.credit_mode = CREDIT_AT_ONCE;
    wait_quiet(4000.0, "credits under traffic");

    // core reset while the L2 holds beats: both sides restart at 8
    for (int round = 0; round < 2; round++) begin
      l2.credit_mode = CREDIT_HOLD;
      for (int index = 0; index < 10; index++) l2.push_read(fresh_line(index % 2), random_word() % 2, 0);
      #(400.0);
      pulse_reset(CORE, random_real(RESET_MIN, 40.0));
      wait_ready(3000.0, "core reset with credits held");
      beats_before = l2.beats;
      for (int index = 0; index < 10; index++) l2.push_read(fresh_line(index % 2), random_word() % 2, 0);
      #(600.0);
      if (l2.beats - beats_before != RET_CREDITS)
        fail($sformatf("after a core reset %0d beats returned with credits held, expected %0d",
                       l2.beats - beats_before, RET_CREDITS));
      l2.credit_mode = CREDIT_AT_ONCE;
      wait_quiet(3000.0, "after a core reset with credits held");
    end
    $display("credits: 8 return credits after each core reset");

    // write credits: slow far-end drain while reads keep going
    for (int round = 0; round < 2; round++) begin
      far0.slow_drain = 1'b1;
      far1.slow_drain = 1'b1;
      far0.drain_min = 40.0;
      far0.drain_max = 160.0;
      far1.drain_min = 40.0;
      far1.drain_max = 160.0;
      l2.write_gen = GEN_WORKLOAD;
      l2.write_percent = 100;
      l2.read_gen = GEN_RANDOM;
      l2.read_percent = 40;
      returned_before = scoreboard.lines_returned;
      #(700.0);
      if (scoreboard.lines_returned - returned_before < 150)
        fail($sformatf("reads stalled behind slow writes: %0d returned in 700 ns",
                       scoreboard.lines_returned - returned_before));
      if (round == 0) begin
        pulse_reset(TX, random_real(RESET_MIN, 40.0));
        wait_ready(3000.0, "link reset during slow drain");
        #(400.0);
      end
      stop_traffic();
      far0.slow_drain = 1'b0;
      far1.slow_drain = 1'b0;
      foreach (far0.drain_times[index]) far0.drain_times[index] = $realtime;
      foreach (far1.drain_times[index]) far1.drain_times[index] = $realtime;
      wait_quiet(4000.0, "slow drain");
      $display("credits: slow write drain round %0d, %0d and %0d write credits returned", round,
               far0.credits_sent, far1.credits_sent);
    end
    finish_run();
  endtask

  // configuration ring
  // write starting at the fifth ring edge after ring_rst_n rises
  task automatic ring_write_first(input logic [15:0] config_value);
    repeat (4) @(posedge ring_clk);
    #(2.0);
    ring_shift = 1'b1;
    ring_in = config_value[0];
    for (int bit_index = 1; bit_index <= 64; bit_index++) begin
      @(posedge ring_clk);
      #(2.0);
      ring_in = bit_index < 16 ? config_value[bit_index] : 1'b0;
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #(2.0);
    ring_update = 1'b0;
  endtask

  task automatic expect_config(input logic [15:0] expected, input string what);
    logic [15:0] config_value;
    logic [47:0] status;
    ring_read(config_value, status);
    if (config_value !== expected)
      fail($sformatf("%s: configuration reads %h, expected %h", what, config_value, expected));
  endtask

  // M2: each link reset around a write's second data flit; every lost line is counted
  task automatic ring_discard_cases();
    int kinds [21];
    int offsets [21];
    real latency [2];
    logic [29:0] addr;
    logic [511:0] data;
    logic [63:0] mask;
    logic [511:0] expected;
    logic [15:0] count_before;
    logic [15:0] count_after;
    longint accepts;
    realtime pin_at;
    realtime data1_at;
    int delta;
    int lost;
    int lost_count [3];
    int kept_count [3];
    int kind;
    bit module_index;
    kinds = '{TX, TX, TX, TX, TX, TX, TX, RX0, RX0, RX0, RX0, RX0, RX0, RX0, RX1, RX1, RX1, RX1, RX1, RX1, RX1};
    offsets = '{-4, -3, -2, -1, 0, 1, 2, -9, -8, -7, -6, -4, -2, 0, -9, -8, -7, -5, -3, 0, 1};
    lost_count = '{0, 0, 0};
    kept_count = '{0, 0, 0};

    // measure acceptance to the second data flit at the far end in a quiet module
    for (int module_select = 0; module_select < 2; module_select++) begin
      addr = fresh_line(module_select);
      accepts = l2.writes_sent;
      l2.push_write(addr, random_line(), '1, 0);
      while (l2.writes_sent == accepts) @(posedge core_clk);
      while (!((module_select ? far1.data1_addr : far0.data1_addr) == addr &&
               (module_select ? far1.data1_time > far1.write_header_time : far0.data1_time > far0.write_header_time)))
        @(posedge core_clk);
      latency[module_select] = (module_select ? far1.data1_time : far0.data1_time) - l2.write_accept_time;
      wait_quiet(1000.0, "M2 calibration");
    end
    $display("ring: M2 a quiet write reaches its second data flit %0.2f and %0.2f ns after acceptance",
             latency[0], latency[1]);
    ring_read_discarded(count_before);

    foreach (kinds[trial]) begin
      module_index = trial % 2;
      kind = kinds[trial] == TX ? 0 : kinds[trial] == RX0 ? 1 : 2;

      // a released line of the module that must not be counted
      l2.push_write(fresh_line(module_index), random_line(), '1, 0);
      wait_quiet(1000.0, "M2 released line");
      #(100.0);

      addr = fresh_line(module_index);
      data = random_line();
      mask = l2.random_mask() | 64'h1;
      expected = merge_line(far_line(addr), data, mask);
      accepts = l2.writes_sent;
      l2.push_write(addr, data, mask, 0);
      while (l2.writes_sent == accepts) @(posedge core_clk);
      pin_at = l2.write_accept_time + latency[module_index] + offsets[trial] + random_real(0.0, 0.95);

      // a reset that would precede the acceptance comes just after it
      if (pin_at < $realtime + 0.05) pin_at = $realtime + 0.05;
      #(pin_at - $realtime);
      pulse_reset(kinds[trial], RESET_MIN);
      wait_ready(3000.0, "M2 link reset");
      lost = far_line(addr) != expected;
      data1_at = -1.0;
      if (module_index ? far1.data1_addr == addr && far1.data1_time > far1.write_header_time :
                         far0.data1_addr == addr && far0.data1_time > far0.write_header_time)
        data1_at = module_index ? far1.data1_time : far0.data1_time;
      if (lost) lost_count[kind]++;
      else kept_count[kind]++;

      // STATUS has taken the flush's count by 200 ns after link-up
      #(STATUS_BOUND);
      ring_read_discarded(count_after);
      delta = int'(count_after) - int'(count_before);
      if (data1_at < 0.0)
        $display("ring: M2 %s reset %0.2f ns after acceptance, write not sent, %0d lines counted",
                 reset_name(kinds[trial]), pin_at - l2.write_accept_time, delta);
      else
        $display("ring: M2 %s reset %0.2f ns from the second data flit, write %0s, %0d lines counted",
                 reset_name(kinds[trial]), pin_at - data1_at, lost ? "lost" : "applied", delta);
      if (delta < lost) fail($sformatf("M2: a write lost at the link-down is not counted in wcb_discarded (%0d)", delta));
      if (delta > 1) fail($sformatf("M2: %0d lines counted with one write-combine line in use", delta));
      count_before = count_after;
      probe_traffic("M2");
    end
    $display("ring: M2 writes lost and counted by tx, rx0 and rx1 resets: %0d, %0d, %0d (applied %0d, %0d, %0d)",
             lost_count[0], lost_count[1], lost_count[2], kept_count[0], kept_count[1], kept_count[2]);
    foreach (lost_count[index])
      if (lost_count[index] == 0 || kept_count[index] == 0)
        fail($sformatf("M2: the %s resets did not reach both sides of the write's commit",
                       reset_name(index == 0 ? TX : index == 1 ? RX0 : RX1)));
  endtask

  // A far end that answers INIT past its limit and sends stale fill headers with write credits before its
  // INIT_ACK run. The unpackers drop every flit until that run, so no fill event may be counted.
  task automatic late_answer_cases();
    logic [15:0] config_value;
    logic [47:0] status;
    logic [15:0] dropped_before;
    int which;
    ring_read(config_value, status);
    dropped_before = status[31:16];
    for (int trial = 0; trial < 4; trial++) begin
      which = trial % 2 ? RX0 : TX;
      far0.late_turnaround = 120.0 + 5.0 * trial;
      far1.late_turnaround = far0.late_turnaround;
      far0.stale_start = 36.0 + trial;
      far1.stale_start = far0.stale_start;
      far0.stale_gap = 5.0;
      far1.stale_gap = 5.0;
      far0.stale_fills = 0;
      far1.stale_fills = 0;
      probe_traffic("late answer");
      pulse_reset(which, RESET_MIN);
      wait_ready(3000.0, "late answer");
      far0.late_turnaround = 0.0;
      far1.late_turnaround = 0.0;
      $display("ring: %s reset, far ends answered INIT after %0.1f and %0.1f ns, %0d and %0d stale fills up to %0.1f and %0.1f ns",
               reset_name(which), far0.turnaround_ns, far1.turnaround_ns, far0.stale_fills, far1.stale_fills,
               far0.stale_last, far1.stale_last);
      if (far0.turnaround_ns < 110.0 || far1.turnaround_ns < 110.0 || far0.stale_last < 100.0 || far1.stale_last < 100.0)
        fail("late answer: the far ends answered early or sent no stale fill late in the wait");
      #(STATUS_BOUND);
      ring_read(config_value, status);
      if (status[31:16] !== dropped_before)
        fail($sformatf("late answer: %0d fill events counted from stale fills sent before INIT_ACK",
                       status[31:16] - dropped_before));
      write_credit_check("late answer");
    end
    probe_traffic("after the late answers");
    $display("ring: stale fills before a late INIT_ACK dropped");
  endtask

  task automatic run_ring();
    logic [15:0] config_value;
    logic [47:0] status;
    logic [29:0] addr;
    logic [29:0] held_lines [40];
    logic [511:0] held_data [40];
    logic [63:0] held_mask [40];
    logic [511:0] held_expected [40];
    int lost;
    int init_before;
    int run_length;
    realtime link_start;
    watchdog_ns = 110000.0;
    bring_up();

    // defaults and cleared status after a ring reset
    pulse_reset(RING, RING_RESET_MIN);
    repeat (5) @(posedge ring_clk);
    ring_read(config_value, status);
    $display("ring: configuration %h, status %h", config_value, status);
    if (config_value !== config_of(1'b1, 4)) fail($sformatf("ring: default configuration reads %h", config_value));
    if (status[39:0] !== '0 || status[47:42] !== '0) fail($sformatf("ring: status not cleared: %h", status));
    if (status[41:40] !== 2'b11) fail($sformatf("ring: module up reads %b with the link up", status[41:40]));

    // reserved bits read zero
    ring_write(16'hFFE0 | config_of(1'b1, 9));
    expect_config(config_of(1'b1, 9), "reserved bits");

    // quiet link resets: one link-down event each, nothing discarded, the new INIT run length
    for (int round = 1; round <= 4; round++) begin
      probe_traffic("ring");
      #(random_real(0.0, 60.0));
      pulse_reset(round % 2 ? TX : RX1, RESET_MIN);
      wait_ready(3000.0, "ring link reset");
      #(200.0);
      ring_read(config_value, status);
      $display("ring: after quiet link reset %0d status %h, INIT runs %0d and %0d", round, status,
               far0.last_init_run, far1.last_init_run);
      if (status[39:32] !== 8'(round))
        fail($sformatf("ring: %0d link-down events counted for %0d link resets", status[39:32], round));
      if (status[15:0] !== '0) fail($sformatf("ring: %0d lines discarded with no writes pending", status[15:0]));
      if (far0.last_init_run < 9 || far1.last_init_run < 9)
        fail($sformatf("ring: INIT runs of %0d and %0d flits, configured 9", far0.last_init_run, far1.last_init_run));
    end

    // a fill for an index that awaits none is dropped and counted
    wait_quiet(1000.0, "ring");
    far0.inject_fill(6'd5, fresh_line(0));
    #(200.0);
    ring_read(config_value, status);
    if (status[31:16] !== 16'd1) fail($sformatf("ring: %0d dropped fills counted for one", status[31:16]));

    // writes held at the far end are discarded by a link reset and counted, exactly the lines lost
    far0.slow_drain = 1'b1;
    far0.drain_min = 1.0e6;
    far0.drain_max = 1.0e6;
    for (int index = 0; index < 40; index++) begin
      held_lines[index] = fresh_line(0);
      held_data[index] = random_line();
      held_mask[index] = l2.random_mask() | 64'h1;
      l2.push_write(held_lines[index], held_data[index], held_mask[index], 0);
      held_expected[index] = merge_line(far_line(held_lines[index]), held_data[index], held_mask[index]);
    end
    while (!(l2.idle())) @(posedge core_clk);
    #(200.0);
    pulse_reset(RX0, RESET_MIN);
    far0.slow_drain = 1'b0;
    wait_ready(3000.0, "discard");
    lost = 0;
    for (int index = 0; index < 40; index++) if (far_line(held_lines[index]) != held_expected[index]) lost++;
    wait_quiet(2000.0, "discard");
    #(STATUS_BOUND);
    ring_read(config_value, status);
    $display("ring: %0d write-combine lines discarded, %0d of 40 lines lost at the far end", status[15:0], lost);
    if (lost == 0) fail("ring: no held write was lost by the link reset");
    if (status[15:0] != lost)
      fail($sformatf("ring: %0d lines discarded, %0d lines lost and none released in flight", status[15:0], lost));
    if (status[39:32] !== 8'd5) fail($sformatf("ring: %0d link-down events after five link resets", status[39:32]));

    // link_enable = 0 takes the link down through the snapshot handshake and holds it, at several ring phases
    for (int round = 0; round < 3; round++) begin
      init_before = far0.init_events;
      link_hold = 1'b1;
      l2.read_gen = GEN_RANDOM;
      l2.read_percent = 30;
      #(random_real(0.0, 3.0 * RING_PERIOD));
      ring_write(config_of(1'b0, 9));
      #(ring_update_edge + LINK_ENABLE_BOUND - $realtime);
      link_hold_strict = 1'b1;
      #(round == 0 ? 1000.0 : 200.0);
      if (far_up !== 2'b00 || far0.init_events == init_before) fail("ring: link stayed up with link_enable 0");
      ring_read(config_value, status);
      if (status[41:40] !== 2'b00) fail($sformatf("ring: module up reads %b with the link held down", status[41:40]));
      if (status[39:32] !== 8'(6 + round))
        fail($sformatf("ring: %0d link-down events, expected %0d", status[39:32], 6 + round));
      stop_traffic();
      link_hold_strict = 1'b0;
      ring_write(config_of(1'b1, 9));
      link_hold = 1'b0;
      wait_ready(3000.0, "link_enable 1");
      probe_traffic("after link_enable");
    end
    $display("ring: link_enable 0 held the link down");

    // ring updates in each ring cycle around link-up
    for (int offset = -2; offset <= 7; offset++) begin
      run_length = offset % 2 ? 3 : offset % 4 == 0 ? 15 : 12;
      @(posedge ring_clk);
      #(1.0);
      fork
        ring_write(config_of(1'b1, run_length));
        begin
          #(669.0 - RESET_MIN - offset * RING_PERIOD - random_real(0.0, RING_PERIOD));
          pulse_reset(offset % 3 == 0 ? RX1 : TX, RESET_MIN);
        end
      join
      wait_ready(3000.0, "ring update around link-up");
      probe_traffic("ring update around link-up");
      expect_config(config_of(1'b1, run_length), "ring update around link-up");
    end
    $display("ring: updates around link-up done");

    // ring resets in each ring cycle around link-up, and a write at the first edge after
    for (int offset = -8; offset <= 6; offset++) begin
      link_start = $realtime + 100.0;
      fork
        begin
          #(link_start - $realtime);
          pulse_reset(offset % 4 == 0 ? TX : RX0, RESET_MIN);
        end
        begin
          #(link_start + RESET_MIN + offset * RING_PERIOD + random_real(0.0, RING_PERIOD) - $realtime);
          pulse_reset(RING, RING_RESET_MIN);
          if (offset % 2 == 0) ring_write_first(config_of(1'b1, 5 + offset % 7));
        end
      join
      wait_ready(3000.0, "ring reset around link-up");
      probe_traffic("ring reset around link-up");
      expect_config(offset % 2 == 0 ? config_of(1'b1, 5 + offset % 7) : config_of(1'b1, 4), "ring reset around link-up");
    end
    $display("ring: ring resets around link-up done");

    // ring ignores shifts and updates while in reset
    fork
      pulse_reset(RING, RING_RESET_MIN);
      begin
        @(posedge ring_clk);
        #(2.0);
        ring_shift = 1'b1;
        ring_in = 1'b1;
        repeat (5) @(posedge ring_clk);
        repeat (2) begin
          #(1.0);
          if (ring_out !== 1'b0) fail("ring: ring_out not 0 in ring reset");
          @(posedge ring_clk);
        end
        #(2.0);
        ring_shift = 1'b0;
        ring_update = 1'b1;
      end
    join
    ring_update = 1'b0;
    ring_in = 1'b0;
    repeat (5) @(posedge ring_clk);
    expect_config(config_of(1'b1, 4), "ring access during ring reset");
    $display("ring: accesses in ring reset ignored");

    ring_discard_cases();
    late_answer_cases();
    finish_run();
  endtask

  // repeated fill: one waiting line's fill sent again while the L2 holds its return credits
  task automatic repeat_fill_case(input bit module_index, input int waiting, input int repeated, input real delay,
                                  inout logic [15:0] dropped, output bit wrong);
    logic [29:0] lines [3];
    logic [15:0] dropped_now;
    logic [511:0] repeat_line;
    logic [511:0] returned;
    longint lines_before;
    longint wrong_before;
    int received;
    int injected;
    realtime limit;
    real gap;
    string verdict;

    // take every return credit with four lines of the other module
    l2.credit_mode = CREDIT_HOLD;
    lines_before = l2.lines;
    for (int index = 0; index < 4; index++) l2.push_read(fresh_line(!module_index), random_word() % 2, 0);
    limit = $realtime + 1000.0;
    while (l2.lines - lines_before < 4) begin
      @(posedge core_clk);
      if ($realtime > limit) fail("repeat_fill: the lines that take the return credits did not return");
    end

    // hold the reads' fills until every read has reached the far end
    if (module_index) far1.hold_fills = 1'b1;
    else far0.hold_fills = 1'b1;
    received = module_index ? far1.reads_received : far0.reads_received;
    for (int index = 0; index < waiting; index++) begin
      lines[index] = fresh_line(module_index);
      l2.push_read(lines[index], random_word() % 2, 0);
    end
    limit = $realtime + 1000.0;
    while ((module_index ? far1.reads_received : far0.reads_received) - received < waiting) begin
      @(posedge core_clk);
      if ($realtime > limit) fail($sformatf("repeat_fill: the far end of module %0d did not receive %0d reads",
                                            module_index, waiting));
    end

    // send the fills back to back, and the repeat after the chosen line's fill
    injected = module_index ? far1.injected_sent : far0.injected_sent;
    if (module_index) begin
      far1.repeat_addr = lines[repeated];
      far1.repeat_delay = delay;
      far1.repeat_armed = 1'b1;
      far1.release_fills_at($realtime);
    end else begin
      far0.repeat_addr = lines[repeated];
      far0.repeat_delay = delay;
      far0.repeat_armed = 1'b1;
      far0.release_fills_at($realtime);
    end
    limit = $realtime + 1000.0;
    while ((module_index ? far1.injected_sent : far0.injected_sent) == injected) begin
      @(posedge core_clk);
      if ($realtime > limit) fail($sformatf("repeat_fill: the far end of module %0d sent no repeat", module_index));
    end
    gap = module_index ? far1.injected_time - far1.repeat_origin : far0.injected_time - far0.repeat_origin;

    // The repeat reaches the core within 20 ns of its header, and STATUS counts it within STATUS_BOUND.
    #(20.0 + STATUS_BOUND);
    ring_read_dropped(dropped_now);
    if (dropped_now - dropped != 16'd1)
      fail($sformatf("repeat_fill: module %0d, %0d lines waiting: fill_dropped rose by %0d for one repeated fill",
                     module_index, waiting, dropped_now - dropped));
    dropped = dropped_now;
    if (l2.lines - lines_before != 4)
      fail($sformatf("repeat_fill: %0d lines returned without return credits", l2.lines - lines_before - 4));

    // give the credits back and compare every waiting line
    wrong_before = scoreboard.lines_wrong;
    l2.credit_mode = CREDIT_AT_ONCE;
    wait_quiet(1000.0, "repeat_fill");
    wrong = scoreboard.lines_wrong != wrong_before;
    verdict = "";
    repeat_line = module_index ? far1.injected_line : far0.injected_line;
    for (int index = 0; index < waiting; index++) begin
      if (!scoreboard.returned_line.exists(lines[index]))
        fail($sformatf("repeat_fill: line %h returned no data", lines[index]));
      returned = scoreboard.returned_line[lines[index]];
      if (returned === repeat_line)
        verdict = {verdict, $sformatf(", R%0d returned the repeated fill's data", index + 1)};
      else if (returned[255:0] === repeat_line[255:0] || returned[511:256] === repeat_line[511:256])
        verdict = {verdict, $sformatf(", R%0d returned half %0d of the repeated fill's data", index + 1,
                                      returned[255:0] === repeat_line[255:0] ? 0 : 1)};
      else if (returned !== far_line(lines[index]))
        verdict = {verdict, $sformatf(", R%0d returned other data", index + 1)};
    end
    $display("repeat_fill: module %0d, %0d lines waiting, R%0d repeated %0.2f ns after its fill: %s%s", module_index,
             waiting, repeated + 1, gap, wrong ? "FAIL" : "pass", verdict);
  endtask

  task automatic run_repeat_fill();
    real delays [5];
    logic [15:0] config_value;
    logic [47:0] status;
    logic [15:0] dropped;
    bit wrong;
    int cases;
    int failed;
    watchdog_ns = 80000.0;
    delays = '{0.0, 3.0, 8.0, 20.0, 45.0};
    far0.latency_min = 3.0;
    far0.latency_max = 10.0;
    far1.latency_min = 3.0;
    far1.latency_max = 10.0;
    bring_up();
    scoreboard.tally = 1'b1;
    ring_read(config_value, status);
    dropped = status[31:16];
    $display("repeat_fill: fill_dropped reads %0d after bring-up", dropped);

    // every waiting line repeated at each delay, in both modules
    cases = 0;
    failed = 0;
    for (int module_index = 0; module_index < 2; module_index++) begin
      for (int waiting = 2; waiting <= 3; waiting++) begin
        for (int repeated = 0; repeated < waiting; repeated++) begin
          foreach (delays[index]) begin
            repeat_fill_case(module_index, waiting, repeated, delays[index], dropped, wrong);
            cases++;
            if (wrong) failed++;
          end
        end
      end
      $display("repeat_fill: module %0d done, %0d of %0d cases so far with a waiting line's data replaced",
               module_index, failed, cases);
    end

    if (failed > 0)
      fail($sformatf("repeat_fill: in %0d of %0d cases a repeated fill replaced the data of a line waiting for return credits",
                     failed, cases));
    probe_traffic("repeat_fill");
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
    repeat (8) void'(random_word());
    far0.rng = {random_word(), random_word()} | 64'h1;
    far1.rng = {random_word(), random_word()} | 64'h1;
    l2.rng = {random_word(), random_word()} | 64'h1;
    core_phase = random_real(0.0, core_period);
    tx_phase = random_real(0.0, 1.0);
    rx0_phase = random_real(0.0, 1.0);
    rx1_phase = random_real(0.0, 1.0);
    ring_phase = random_real(0.0, RING_PERIOD);
    rx0_period = 1.0 * (1.0 + random_real(-100.0, 100.0) * 1.0e-6);
    rx1_period = 1.0 * (1.0 + random_real(-100.0, 100.0) * 1.0e-6);
    far0.rx_delay = rx_change_delay();
    far1.rx_delay = rx_change_delay();
    far0.flight_in_next = random_range(0, 8);
    far0.flight_out_next = random_range(0, 8);
    far1.flight_in_next = random_range(0, 8);
    far1.flight_out_next = random_range(0, 8);
    $display("bench: test %s, seed %0d, core period %0.4f ns, rx0 %0.6f ns, rx1 %0.6f ns, flight %0d/%0d and %0d/%0d link clocks",
             test, seed, core_period, rx0_period, rx1_period, far0.flight_in_next, far0.flight_out_next,
             far1.flight_in_next, far1.flight_out_next);
    fork
      core_clock();
      tx_clock();
      rx0_clock();
      rx1_clock();
      ring_clock();
    join_none

    case (test)
      "workload": run_workload();
      "random": run_random();
      "latency": run_latency();
      "order": run_order();
      "resets": run_resets();
      "reset_flits": run_reset_flits();
      "reset_lengths": run_reset_lengths();
      "credits": run_credits();
      "ring": run_ring();
      "repeat_fill": run_repeat_fill();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule

// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

    localparam real           CORE_PERIOD = 0.6779;
    localparam real           LINK_PERIOD = 1.0;
    localparam real           RING_PERIOD = 10.0;
    localparam real           RESET_NS = 24.0;
    localparam real           RING_RESET_NS = 80.0;
    localparam real           RUN_NS = 2000.0;
    localparam real           STEP_NS = 0.1;
    localparam logic [255:0]  INIT = {16{16'h5A5A}};

    logic         core_clk = 0;
    logic         core_rst_n = 0;
    logic         rd_valid = 0;
    wire          rd_ready;
    logic [29:0]  rd_addr = '0;
    logic         rd_half = 0;
    logic [7:0]   rd_tag = '0;
    logic         wr_valid = 0;
    wire          wr_ready;
    logic [29:0]  wr_addr = '0;
    logic [7:0]   wr_tag = '0;
    logic [511:0] wr_data = '0;
    logic [63:0]  wr_mask = '0;
    wire          wr_resp_valid;
    wire  [7:0]   wr_resp_tag;
    wire          ret_valid;
    wire  [255:0] ret_data;
    wire  [7:0]   ret_tag;
    wire          ret_half;
    wire          ret_last;
    wire          ret_error;
    logic         ret_credit = 0;
    logic         tx_clk = 0;
    logic         tx_rst_n = 0;
    wire          tx0_fwd_clk;
    wire          tx1_fwd_clk;
    wire  [255:0] tx0_data;
    wire  [255:0] tx1_data;
    logic         rx0_clk = 0;
    logic         rx0_rst_n = 0;
    logic [255:0] rx0_data = '0;
    logic         rx1_clk = 0;
    logic         rx1_rst_n = 0;
    logic [255:0] rx1_data = '0;
    logic         ring_clk = 0;
    logic         ring_rst_n = 0;
    logic         ring_in = 0;
    logic         ring_shift = 0;
    logic         ring_update = 0;
    wire          ring_out;
    logic         scan_clk = 0;
    logic         scan_mode = 0;
    logic         scan_en = 0;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    ameland_d2d dut (.*);

    // Run every functional clock, the link clocks at unrelated phases
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    initial #0.113 forever #(LINK_PERIOD / 2) tx_clk = ~tx_clk;
    initial #0.271 forever #(LINK_PERIOD / 2) rx0_clk = ~rx0_clk;
    initial #0.389 forever #(LINK_PERIOD / 2) rx1_clk = ~rx1_clk;
    initial #1.7 forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // Hold every reset from the start for exactly its minimum length
    initial begin
        #(RESET_NS);
        core_rst_n = 1;
        tx_rst_n = 1;
        rx0_rst_n = 1;
        rx1_rst_n = 1;
    end
    initial begin
        #(RING_RESET_NS);
        ring_rst_n = 1;
    end

    int unknown = 0;
    int samples = 0;

    task automatic report(string name, logic [255:0] value, real since);
        if ($realtime >= since && $isunknown(value)) begin
            unknown++;
            if (unknown <= 20) begin
                $display("fourstate: %s is unknown at %0.1f ns", name, $realtime);
            end
        end
    endtask

    // Sample the control outputs every 100 ps from the end of each minimum reset length
    initial begin
        $display("fourstate: resets held %0.0f ns (ring %0.0f ns), then %0.0f ns of idle link", RESET_NS, RING_RESET_NS, RUN_NS);
        #(RESET_NS);
        while ($realtime < RUN_NS) begin
            report("rd_ready", rd_ready, RESET_NS);
            report("wr_ready", wr_ready, RESET_NS);
            report("wr_resp_valid", wr_resp_valid, RESET_NS);
            report("ret_valid", ret_valid, RESET_NS);
            report("ret_last", ret_last, RESET_NS);
            report("ret_error", ret_error, RESET_NS);
            report("ret_half", ret_half, RESET_NS);
            report("ring_out", ring_out, RING_RESET_NS);
            report("tx0_data", tx0_data, RESET_NS);
            report("tx1_data", tx1_data, RESET_NS);

            // the far end never answers, so both modules send INIT from reset on
            if (tx0_data !== INIT || tx1_data !== INIT) begin
                unknown++;
                if (unknown <= 20) begin
                    $display("fourstate: tx data is not INIT at %0.1f ns (%h, %h)", $realtime, tx0_data[15:0], tx1_data[15:0]);
                end
            end
            samples++;
            if (samples % 5000 == 0) begin
                $display("fourstate: %0.0f ns", $realtime);
            end
            #(STEP_NS);
        end

        if (unknown == 0) begin
            $display("FOURSTATE PASS %0d samples of the control outputs, none unknown, tx data INIT", samples);
        end else begin
            $display("FOURSTATE FAIL %0d unknown or wrong samples", unknown);
            $error("control outputs unknown after reset");
        end
        $finish;
    end

endmodule

// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS = 16;
    localparam int  CHECKED = 256;
    localparam real PERIOD = 5.0;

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
    logic         scan_mode = 1;
    logic         scan_en = 1;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    ameland_d2d dut (.*);

    int   length [CHAINS];
    int   longest;
    int   cycles;
    int   errors;
    int   checked;
    bit   pattern [CHAINS][];
    logic sampled [CHAINS][];

    // Shift on scan_clk alone, every functional clock held low and every reset asserted
    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // Count the bits of a chain's output that differ from its input delayed by a number of cycles, with either polarity
    function automatic int mismatches(int chain, int delay, bit invert);
        int count = 0;
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (sampled[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "SCAN FAIL no length for chain %0d", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = longest + CHECKED;

        // Fill each chain's pattern from its own linear feedback shift register
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state;
            state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
            pattern[chain] = new[cycles];
            sampled[chain] = new[cycles];
            for (int index = 0; index < cycles; index++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[chain][index] = state[0];
            end
        end
        $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

        // Sample each output, then drive the next input bit, both between rising edges
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                sampled[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
            if (cycle % 500 == 0) begin
                $display("scan: cycle %0d of %0d", cycle, cycles);
            end
        end

        // Expect each input bit at the output exactly a chain length later, with one polarity for the whole chain,
        // because repair may have put inverters on the scan path besides the flops' own inversion
        errors = 0;
        checked = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int  wrong;
            int  found;
            bit  invert;
            wrong = mismatches(chain, length[chain], 0);
            invert = 0;
            if (mismatches(chain, length[chain], 1) < wrong) begin
                wrong = mismatches(chain, length[chain], 1);
                invert = 1;
            end
            checked += cycles - length[chain];
            errors += wrong;
            if (wrong == 0) begin
                $display("scan: chain %0d shifts through %0d flops, %s", chain, length[chain],
                         invert ? "inverting" : "non-inverting");
                $display("POLARITY %0d %0d", chain, invert);
                continue;
            end
            found = -1;
            for (int delay = 0; delay <= longest && found < 0; delay++) begin
                if (mismatches(chain, delay, 0) == 0 || mismatches(chain, delay, 1) == 0) begin
                    found = delay;
                end
            end
            if (found >= 0) begin
                $display("scan: chain %0d: %0d of %0d bits wrong; its output follows the input after %0d cycles, not %0d",
                         chain, wrong, cycles - length[chain], found, length[chain]);
            end else begin
                $display("scan: chain %0d: %0d of %0d bits wrong; its output follows the input at no delay",
                         chain, wrong, cycles - length[chain]);
            end
        end

        if (errors == 0) begin
            $display("SCAN PASS %0d bits checked through %0d chains", checked, CHAINS);
        end else begin
            $display("SCAN FAIL %0d of %0d bits wrong", errors, checked);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule

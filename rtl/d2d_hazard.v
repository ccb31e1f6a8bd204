// Hazard table

module d2d_hazard #(
    parameter ENTRIES = 60
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,

    input  wire                      s0_rd_valid,
    input  wire [29:0]               s0_rd_addr,
    input  wire                      s0_wr_valid,
    input  wire [29:0]               s0_wr_addr,
    input  wire                      s0_rd_rd_same,
    input  wire                      s0_rd_wr_same,
    input  wire                      s0_wr_rd_same,
    input  wire                      s0_wr_wr_same,
    input  wire                      s0_pair_same,
    input  wire [1:0]                s1_rd_here,
    input  wire [29:0]               s1_rd_addr,
    input  wire [1:0]                s1_wr_here,
    input  wire [29:0]               s1_wr_addr,

    input  wire [2*ENTRIES-1:0]      rd_cand_onehot,
    input  wire [2*ENTRIES-1:0]      wr_cand_onehot,
    input  wire [11:0]               rd_cand,
    input  wire [11:0]               wr_cand,

    input  wire [2*ENTRIES-1:0]      ho_rd_onehot,
    input  wire [1:0]                ho_wr,
    input  wire [11:0]               ho_wr_index,
    input  wire [2*ENTRIES-1:0]      pick_onehot,
    input  wire [1:0]                miss_free,
    input  wire [11:0]               miss_free_index,
    input  wire [1:0]                wcb_free,
    input  wire [11:0]               wcb_free_index,
    input  wire                      flush,
    input  wire                      free_all,

    output wire [2*ENTRIES-1:0]      miss_valid,
    output wire [2*ENTRIES-1:0]      miss_unsent,
    output wire [2*ENTRIES-1:0]      wcb_valid,
    output wire [2*ENTRIES*30-1:0]   miss_addr,
    output wire [2*ENTRIES*30-1:0]   wcb_addr,

    output wire [1:0]                rd_alloc,
    output wire [1:0]                rd_pred,
    output wire [2*ENTRIES-1:0]      rd_pred_onehot,
    output wire [1:0]                rd_wait_wcb,
    output wire [11:0]               rd_wait_wcb_index,
    output wire [1:0]                rd_wait_miss,
    output wire [11:0]               rd_wait_miss_index,
    output wire [1:0]                wr_alloc,
    output wire [1:0]                wr_wait_miss,
    output wire [11:0]               wr_wait_miss_index,

    output wire [1:0]                wcb_wr_en,
    output wire [1:0]                wcb_wr_new,
    output wire [11:0]               wcb_wr_index
);

    function [ENTRIES-1:0] decode;
        input [5:0] index;
        integer k;
        begin
            for (k = 0; k < ENTRIES; k = k + 1) begin
                decode[k] = (index == k[5:0]);
            end
        end
    endfunction

    function [5:0] encode;
        input [ENTRIES-1:0] onehot;
        integer k;
        begin
            encode = 6'd0;
            for (k = 0; k < ENTRIES; k = k + 1) begin
                if (onehot[k]) begin
                    encode = encode | k[5:0];
                end
            end
        end
    endfunction

    wire [2*ENTRIES-1:0] rd_miss_match;
    wire [2*ENTRIES-1:0] rd_wcb_match;
    wire [2*ENTRIES-1:0] wr_miss_match;
    wire [2*ENTRIES-1:0] wr_wcb_match;

    // Registered hits of valid requests, per module and kind. An address
    // matches entries of its own module only.
    reg  [2*ENTRIES-1:0] s1_rd_miss_hit;
    reg  [2*ENTRIES-1:0] s1_rd_wcb_hit;
    reg  [2*ENTRIES-1:0] s1_wr_miss_hit;
    reg  [2*ENTRIES-1:0] s1_wr_wcb_hit;
    reg                  s1_rd_rd_same;
    reg                  s1_rd_wr_same;
    reg                  s1_wr_rd_same;
    reg                  s1_wr_wr_same;
    reg                  s1_pair_same;

    // Register the S1 compare and the bypass against S2
    always @(posedge clk) begin
        s1_rd_miss_hit <= rd_miss_match & {2*ENTRIES{s0_rd_valid}};
        s1_rd_wcb_hit <= rd_wcb_match & {2*ENTRIES{s0_rd_valid}};
        s1_wr_miss_hit <= wr_miss_match & {2*ENTRIES{s0_wr_valid}};
        s1_wr_wcb_hit <= wr_wcb_match & {2*ENTRIES{s0_wr_valid}};
        s1_rd_rd_same <= s0_rd_rd_same & s0_rd_valid;
        s1_rd_wr_same <= s0_rd_wr_same & s0_rd_valid;
        s1_wr_rd_same <= s0_wr_rd_same & s0_wr_valid;
        s1_wr_wr_same <= s0_wr_wr_same & s0_wr_valid;
        s1_pair_same <= s0_pair_same & s0_rd_valid & s0_wr_valid;
    end

    genvar m;
    genvar i;

    generate
        for (m = 0; m < 2; m = m + 1) begin : part
            reg  [ENTRIES-1:0] miss_live;
            reg  [ENTRIES-1:0] miss_queued;
            reg  [ENTRIES-1:0] miss_tail;
            reg  [ENTRIES-1:0] wcb_live;
            reg  [ENTRIES-1:0] wcb_open;
            reg  [ENTRIES-1:0] wcb_queued;
            reg  [ENTRIES-1:0] wcb_tail;

            reg                prev_rd_new;
            reg  [5:0]         prev_rd_index;
            reg                prev_wr_new;
            reg                prev_wr_open;
            reg  [5:0]         prev_wr_index;
            reg                line_write;
            reg                line_new;
            reg  [5:0]         line_index;

            wire               rd_here;
            wire               wr_here;
            wire               pair;
            wire [5:0]         rd_index;
            wire [5:0]         wr_index;
            wire [ENTRIES-1:0] rd_new_onehot;
            wire [ENTRIES-1:0] wr_new_onehot;
            wire [ENTRIES-1:0] prev_rd_onehot;
            wire [ENTRIES-1:0] prev_wr_onehot;

            wire [ENTRIES-1:0] rd_miss_hit;
            wire [ENTRIES-1:0] rd_wcb_hit;
            wire [ENTRIES-1:0] wr_miss_hit;
            wire [ENTRIES-1:0] wr_wcb_hit;
            wire               rd_after_rd;
            wire               rd_after_wr;
            wire               wr_after_rd;
            wire               wr_after_wr;

            wire [ENTRIES-1:0] merge_onehot;
            wire               merge;
            wire [5:0]         merge_index;
            wire               wr_new;
            wire [ENTRIES-1:0] wr_wait_onehot;
            wire [ENTRIES-1:0] wr_old_tail;
            wire [ENTRIES-1:0] rd_close;
            wire [ENTRIES-1:0] pred_onehot;
            wire [ENTRIES-1:0] rd_wait_onehot;

            wire [ENTRIES-1:0] ho_rd;
            wire [ENTRIES-1:0] ho_wr_onehot;
            wire [ENTRIES-1:0] miss_free_onehot;
            wire [ENTRIES-1:0] wcb_free_onehot;
            wire [ENTRIES-1:0] pick;

            assign rd_here = s1_rd_here[m];
            assign wr_here = s1_wr_here[m];
            assign pair = s1_pair_same & rd_here;
            assign rd_index = rd_cand[6*m +: 6];
            assign wr_index = wr_cand[6*m +: 6];
            assign rd_new_onehot = rd_cand_onehot[ENTRIES*m +: ENTRIES] & {ENTRIES{rd_here}};
            assign prev_rd_onehot = decode(prev_rd_index);
            assign prev_wr_onehot = decode(prev_wr_index);

            // Take this module's registered hits; the state flags below mask them
            assign rd_miss_hit = s1_rd_miss_hit[ENTRIES*m +: ENTRIES];
            assign rd_wcb_hit = s1_rd_wcb_hit[ENTRIES*m +: ENTRIES];
            assign wr_miss_hit = s1_wr_miss_hit[ENTRIES*m +: ENTRIES];
            assign wr_wcb_hit = s1_wr_wcb_hit[ENTRIES*m +: ENTRIES];

            // The entries that S2 allocated in the previous cycle are the
            // youngest of their line and still unsent
            assign rd_after_rd = s1_rd_rd_same & prev_rd_new;
            assign rd_after_wr = s1_rd_wr_same & prev_wr_new;
            assign wr_after_rd = s1_wr_rd_same & prev_rd_new;
            assign wr_after_wr = s1_wr_wr_same & prev_wr_new;

            // Decide the write: merge into the open line or take a new one
            assign merge_onehot = wr_wcb_hit & wcb_open;
            assign merge = (|merge_onehot) | (s1_wr_wr_same & prev_wr_open);
            assign merge_index = (s1_wr_wr_same & prev_wr_open) ? prev_wr_index : encode(merge_onehot);
            assign wr_new = wr_here & ~merge;
            assign wr_new_onehot = wr_cand_onehot[ENTRIES*m +: ENTRIES] & {ENTRIES{wr_new}};
            assign wr_wait_onehot = wr_miss_hit & miss_tail & miss_queued;
            assign wr_old_tail = ((wr_wcb_hit & wcb_tail) | (prev_wr_onehot & {ENTRIES{wr_after_wr}})) & {ENTRIES{wr_new}};

            // Decide the read, which comes after the write of its cycle
            assign rd_close = (rd_wcb_hit & wcb_open) | (prev_wr_onehot & {ENTRIES{s1_rd_wr_same & prev_wr_open}});
            assign pred_onehot = (rd_miss_hit & miss_tail) | (prev_rd_onehot & {ENTRIES{rd_after_rd}});
            assign rd_wait_onehot = rd_wcb_hit & wcb_tail & wcb_queued;

            assign rd_alloc[m] = rd_here;
            assign rd_pred[m] = |pred_onehot;
            assign rd_pred_onehot[ENTRIES*m +: ENTRIES] = pred_onehot;
            assign rd_wait_wcb[m] = (pair & wr_here) | rd_after_wr | (|rd_wait_onehot);
            assign rd_wait_wcb_index[6*m +: 6] = (pair & wr_new) ? wr_index : (rd_after_wr ? prev_wr_index : encode(rd_wait_onehot));
            assign rd_wait_miss[m] = rd_after_rd | (|(rd_miss_hit & miss_tail & miss_queued));
            assign rd_wait_miss_index[6*m +: 6] = rd_after_rd ? prev_rd_index : encode(rd_miss_hit & miss_tail);
            assign wr_alloc[m] = wr_new;
            assign wr_wait_miss[m] = wr_after_rd | (|wr_wait_onehot);
            assign wr_wait_miss_index[6*m +: 6] = wr_after_rd ? prev_rd_index : encode(wr_wait_onehot);

            // Collect the other writers of the entry state
            assign ho_rd = ho_rd_onehot[ENTRIES*m +: ENTRIES];
            assign ho_wr_onehot = decode(ho_wr_index[6*m +: 6]) & {ENTRIES{ho_wr[m]}};
            assign miss_free_onehot = decode(miss_free_index[6*m +: 6]) & {ENTRIES{miss_free[m]}};
            assign wcb_free_onehot = decode(wcb_free_index[6*m +: 6]) & {ENTRIES{wcb_free[m]}};
            assign pick = pick_onehot[ENTRIES*m +: ENTRIES];

            // Update the miss entries
            always @(posedge clk) begin
                if (rst | free_all) begin
                    miss_live <= {ENTRIES{1'b0}};
                    miss_queued <= {ENTRIES{1'b0}};
                    miss_tail <= {ENTRIES{1'b0}};
                end else begin
                    miss_live <= (miss_live & ~miss_free_onehot) | rd_new_onehot;
                    miss_queued <= (miss_queued & ~ho_rd & {ENTRIES{~flush}}) | rd_new_onehot;
                    miss_tail <= (miss_tail & ~pick & ~pred_onehot) | rd_new_onehot;
                end
            end

            // Update the write-combine entries
            always @(posedge clk) begin
                if (rst | flush) begin
                    wcb_live <= {ENTRIES{1'b0}};
                    wcb_open <= {ENTRIES{1'b0}};
                    wcb_queued <= {ENTRIES{1'b0}};
                    wcb_tail <= {ENTRIES{1'b0}};
                end else begin
                    wcb_live <= (wcb_live & ~wcb_free_onehot) | wr_new_onehot;
                    wcb_open <= (wcb_open & ~ho_wr_onehot & ~rd_close) | (wr_new_onehot & {ENTRIES{~pair}});
                    wcb_queued <= (wcb_queued & ~ho_wr_onehot) | wr_new_onehot;
                    wcb_tail <= (wcb_tail & ~wcb_free_onehot & ~wr_old_tail) | wr_new_onehot;
                end
            end

            // Remember this cycle's allocations for the bypass
            always @(posedge clk) begin
                if (rst) begin
                    prev_rd_new <= 1'b0;
                    prev_wr_new <= 1'b0;
                    prev_wr_open <= 1'b0;
                end else begin
                    prev_rd_new <= rd_here;
                    prev_wr_new <= wr_new;
                    prev_wr_open <= wr_new & ~pair;
                end
            end

            always @(posedge clk) begin
                prev_rd_index <= rd_index;
                prev_wr_index <= wr_index;
            end

            // Command the write-combine macro write of S3
            always @(posedge clk) begin
                if (rst) begin
                    line_write <= 1'b0;
                end else begin
                    line_write <= wr_here;
                end
            end

            always @(posedge clk) begin
                line_new <= wr_new;
                line_index <= merge ? merge_index : wr_index;
            end

            assign wcb_wr_en[m] = line_write;
            assign wcb_wr_new[m] = line_new;
            assign wcb_wr_index[6*m +: 6] = line_index;

            assign miss_valid[ENTRIES*m +: ENTRIES] = miss_live;
            assign miss_unsent[ENTRIES*m +: ENTRIES] = miss_queued;
            assign wcb_valid[ENTRIES*m +: ENTRIES] = wcb_live;

            // Line addresses, each written through its own clock gate
            for (i = 0; i < ENTRIES; i = i + 1) begin : entry
                wire        miss_clk;
                wire        wcb_clk;
                reg  [29:0] miss_line;
                reg  [29:0] wcb_line;

                d2d_clock_gate u_miss_gate (
                    .clk         (clk),
                    .enable      (rd_new_onehot[i]),
                    .test_enable (scan_en),
                    .gclk        (miss_clk)
                );

                d2d_clock_gate u_wcb_gate (
                    .clk         (clk),
                    .enable      (wr_new_onehot[i]),
                    .test_enable (scan_en),
                    .gclk        (wcb_clk)
                );

                always @(posedge miss_clk) begin
                    miss_line <= s1_rd_addr;
                end

                always @(posedge wcb_clk) begin
                    wcb_line <= s1_wr_addr;
                end

                assign rd_miss_match[ENTRIES*m + i] = miss_live[i] & (s0_rd_addr == miss_line);
                assign rd_wcb_match[ENTRIES*m + i] = wcb_live[i] & (s0_rd_addr == wcb_line);
                assign wr_miss_match[ENTRIES*m + i] = miss_live[i] & (s0_wr_addr == miss_line);
                assign wr_wcb_match[ENTRIES*m + i] = wcb_live[i] & (s0_wr_addr == wcb_line);

                assign miss_addr[30*(ENTRIES*m + i) +: 30] = miss_line;
                assign wcb_addr[30*(ENTRIES*m + i) +: 30] = wcb_line;
            end
        end
    endgenerate

endmodule

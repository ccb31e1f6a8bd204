// Send queues and hand-over arbiter

module d2d_send_queue #(
    parameter ENTRIES = 60
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    link_rst,
    input  wire                    flush,
    input  wire                    link_up,

    input  wire [ENTRIES-1:0]      rd_enq_onehot,
    input  wire                    rd_wait_wcb,
    input  wire [5:0]              rd_wait_wcb_index,
    input  wire                    rd_wait_miss,
    input  wire [5:0]              rd_wait_miss_index,
    input  wire                    wr_enq,
    input  wire [ENTRIES-1:0]      wr_enq_onehot,
    input  wire [5:0]              wr_enq_index,
    input  wire                    wr_wait_miss,
    input  wire [5:0]              wr_wait_miss_index,

    input  wire [ENTRIES-1:0]      miss_unsent,
    input  wire [ENTRIES*30-1:0]   miss_addr,
    input  wire [ENTRIES*30-1:0]   wcb_addr,

    output wire [ENTRIES-1:0]      ho_rd_onehot,
    output wire                    ho_wr,
    output wire [5:0]              ho_wr_index,

    output wire                    fifo_wvalid,
    output wire [36:0]             fifo_wdata,
    input  wire                    fifo_wfull,

    input  wire [5:0]              credit_gray
);

    localparam [4:0] WRITE_CREDITS = 5'd16;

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

    // Lowest set bit, through a prefix OR of logarithmic depth
    function [ENTRIES-1:0] lowest;
        input [ENTRIES-1:0] value;
        reg   [ENTRIES-1:0] spread;
        integer step;
        begin
            spread = value;
            for (step = 1; step < ENTRIES; step = step * 2) begin
                spread = spread | (spread << step);
            end
            lowest = value & ~(spread << 1);
        end
    endfunction

    // Inclusive prefix OR from bit 0 upward
    function [ENTRIES-1:0] prefix;
        input [ENTRIES-1:0] value;
        integer step;
        begin
            prefix = value;
            for (step = 1; step < ENTRIES; step = step * 2) begin
                prefix = prefix | (prefix << step);
            end
        end
    endfunction

    function [5:0] gray_to_binary;
        input [5:0] gray;
        integer k;
        begin
            gray_to_binary[5] = gray[5];
            for (k = 4; k >= 0; k = k - 1) begin
                gray_to_binary[k] = gray_to_binary[k+1] ^ gray[k];
            end
        end
    endfunction

    reg  [ENTRIES-1:0]   rd_wait_wcb_valid;
    reg  [ENTRIES*6-1:0] rd_wait_wcb_target;
    reg  [ENTRIES-1:0]   rd_wait_miss_valid;
    reg  [ENTRIES*6-1:0] rd_wait_miss_target;
    reg  [ENTRIES-1:0]   rd_pick;
    reg  [ENTRIES-1:0]   rd_above;

    reg  [ENTRIES-1:0]   wr_wait_valid;
    reg  [ENTRIES*6-1:0] wr_wait_target;
    reg  [ENTRIES*6-1:0] wr_next;
    reg                  wr_any;
    reg  [5:0]           wr_head;
    reg  [5:0]           wr_tail;

    reg                  event_rd;
    reg                  event_wr;
    reg  [5:0]           event_index;

    reg                  skid_valid;
    reg                  skid_write;
    reg  [5:0]           skid_index;
    reg  [1:0]           reads_run;
    reg  [4:0]           credits;
    reg  [5:0]           credit_last;
    reg  [5:0]           credit_count;

    wire [ENTRIES-1:0]   rd_ready;
    wire [ENTRIES-1:0]   rd_free;
    wire [ENTRIES-1:0]   rd_upper;
    wire [ENTRIES-1:0]   rd_next;
    wire [5:0]           rd_index;
    wire                 room;
    wire                 rd_ok;
    wire                 wr_ok;
    wire                 take_rd;
    wire                 take_wr;
    wire                 wr_single;
    wire [5:0]           credit_seen;
    wire [5:0]           credit_delta;
    wire [6:0]           credit_sum;
    wire [4:0]           credit_base;
    integer              k;

    // Pick the next read a cycle ahead, round robin over reads without waits.
    // A read's waits are only ever cleared, so a picked read stays ready.
    assign rd_ready = miss_unsent & ~rd_wait_wcb_valid & ~rd_wait_miss_valid;
    assign rd_free = rd_ready & ~rd_pick;
    assign rd_upper = rd_free & rd_above;
    assign rd_next = (|rd_upper) ? lowest(rd_upper) : lowest(rd_free);
    assign rd_index = encode(rd_pick);

    always @(posedge clk) begin
        if (rst | flush) begin
            rd_pick <= {ENTRIES{1'b0}};
        end else if (take_rd | ~(|rd_pick)) begin
            rd_pick <= rd_next;
        end
    end

    // Start the next round above the read on offer, which is held until taken
    always @(posedge clk) begin
        if (rst) begin
            rd_above <= {ENTRIES{1'b0}};
        end else begin
            rd_above <= ~prefix(rd_pick);
        end
    end

    // Arbitrate, two reads for each write while both are waiting
    assign room = ~skid_valid | ~fifo_wfull;
    assign rd_ok = link_up & (|rd_pick);
    assign wr_ok = link_up & wr_any & ~wr_wait_valid[wr_head] & (credits != 5'd0);
    assign take_rd = room & rd_ok & (~wr_ok | (reads_run != 2'd2));
    assign take_wr = room & wr_ok & ~take_rd;

    always @(posedge clk) begin
        if (rst) begin
            reads_run <= 2'd0;
        end else if (take_wr) begin
            reads_run <= 2'd0;
        end else if (take_rd & (reads_run != 2'd2)) begin
            reads_run <= reads_run + 2'd1;
        end
    end

    assign ho_rd_onehot = rd_pick & {ENTRIES{take_rd}};
    assign ho_wr = take_wr;
    assign ho_wr_index = wr_head;

    // Keep the write queue as a list in allocation order
    assign wr_single = (wr_head == wr_tail);

    always @(posedge clk) begin
        if (rst | flush) begin
            wr_any <= 1'b0;
        end else if (wr_enq) begin
            wr_any <= 1'b1;
        end else if (take_wr & wr_single) begin
            wr_any <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (wr_enq & (~wr_any | (take_wr & wr_single))) begin
            wr_head <= wr_enq_index;
        end else if (take_wr) begin
            wr_head <= wr_next[6*wr_head +: 6];
        end
        if (wr_enq) begin
            wr_tail <= wr_enq_index;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (wr_enq & (wr_tail == k[5:0])) begin
                wr_next[6*k +: 6] <= wr_enq_index;
            end
        end
    end

    // Record waits at allocation, clear them on their target's hand-over.
    // The hand-over event is applied a cycle late, so that a wait set on an
    // entry in the cycle of its hand-over is cleared as well.
    always @(posedge clk) begin
        if (rst) begin
            event_rd <= 1'b0;
            event_wr <= 1'b0;
        end else begin
            event_rd <= take_rd;
            event_wr <= take_wr;
        end
    end

    always @(posedge clk) begin
        event_index <= take_wr ? wr_head : rd_index;
    end

    always @(posedge clk) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (rd_enq_onehot[k]) begin
                rd_wait_wcb_valid[k] <= rd_wait_wcb;
                rd_wait_miss_valid[k] <= rd_wait_miss;
            end else begin
                if (event_wr & (rd_wait_wcb_target[6*k +: 6] == event_index)) begin
                    rd_wait_wcb_valid[k] <= 1'b0;
                end
                if (event_rd & (rd_wait_miss_target[6*k +: 6] == event_index)) begin
                    rd_wait_miss_valid[k] <= 1'b0;
                end
            end
            if (wr_enq_onehot[k]) begin
                wr_wait_valid[k] <= wr_wait_miss;
            end else if (event_rd & (wr_wait_target[6*k +: 6] == event_index)) begin
                wr_wait_valid[k] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (rd_enq_onehot[k]) begin
                rd_wait_wcb_target[6*k +: 6] <= rd_wait_wcb_index;
                rd_wait_miss_target[6*k +: 6] <= rd_wait_miss_index;
            end
            if (wr_enq_onehot[k]) begin
                wr_wait_target[6*k +: 6] <= wr_wait_miss_index;
            end
        end
    end

    // Hold the handed-over entry until the FIFO takes it. The line address
    // is read from the table behind this register; the entry keeps it until
    // the packer has taken the FIFO word.
    always @(posedge clk) begin
        if (rst | flush) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= take_rd | take_wr | (skid_valid & fifo_wfull);
        end
    end

    always @(posedge clk) begin
        if (take_rd | take_wr) begin
            skid_write <= take_wr;
            skid_index <= take_wr ? wr_head : rd_index;
        end
    end

    assign fifo_wvalid = skid_valid;
    assign fifo_wdata = {skid_write, skid_index, skid_write ? wcb_addr[30*skid_index +: 30] : miss_addr[30*skid_index +: 30]};

    // Count write credits from the far end's Gray-coded return count
    d2d_sync #(
        .WIDTH (6)
    ) u_credit_sync (
        .clk (clk),
        .d   (credit_gray),
        .q   (credit_seen)
    );

    always @(posedge clk) begin
        if (rst | link_rst) begin
            credit_count <= 6'd0;
        end else begin
            credit_count <= gray_to_binary(credit_seen);
        end
    end

    // Limit the count to the far end's credits before taking this cycle's write
    assign credit_delta = credit_count - credit_last;
    assign credit_sum = {2'd0, credits} + {1'b0, credit_delta};
    assign credit_base = (credit_sum > {2'd0, WRITE_CREDITS}) ? WRITE_CREDITS : credit_sum[4:0];

    always @(posedge clk) begin
        if (rst | link_rst) begin
            credits <= WRITE_CREDITS;
            credit_last <= 6'd0;
        end else begin
            credits <= credit_base - {4'd0, take_wr};
            credit_last <= credit_count;
        end
    end

endmodule

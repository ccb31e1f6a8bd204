// Miss tracker

module d2d_miss #(
    parameter ENTRIES = 60
) (
    input  wire                clk,
    input  wire                rst,

    input  wire [ENTRIES-1:0]  miss_valid,
    input  wire [ENTRIES-1:0]  wcb_valid,
    input  wire                rd_alloc,
    input  wire                wr_alloc,
    output reg  [ENTRIES-1:0]  rd_cand_onehot,
    output reg  [ENTRIES-1:0]  wr_cand_onehot,
    output wire [5:0]          rd_cand,
    output wire [5:0]          wr_cand,

    input  wire                rd_pred,
    input  wire [ENTRIES-1:0]  rd_pred_onehot,
    input  wire [7:0]          rd_tag,
    input  wire                rd_half,

    input  wire                pick,
    input  wire [5:0]          pick_index,
    output reg  [ENTRIES-1:0]  blocked,
    output wire                meta_busy,
    output wire [8:0]          meta_rdata,

    input  wire                release_valid,
    input  wire [5:0]          release_index,
    output wire                release_pop,
    output reg                 wcb_free,
    output reg  [5:0]          wcb_free_index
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

    reg  [ENTRIES-1:0]   succ_valid;
    reg  [ENTRIES*6-1:0] succ;
    reg                  picked;
    reg  [5:0]           picked_index;
    reg                  release_next;
    reg  [5:0]           next_index;
    reg                  meta_write;
    reg  [5:0]           meta_index;
    reg  [27:0]          meta_wdata;

    wire [ENTRIES-1:0]   rd_free;
    wire [ENTRIES-1:0]   wr_free;
    wire [ENTRIES-1:0]   rd_new;
    wire [ENTRIES-1:0]   unblock;
    wire [27:0]          meta_word;
    integer              k;

    // Offer the lowest free index of each kind, chosen a cycle ahead.
    // The index taken in this cycle is left out of the next choice.
    assign rd_free = ~miss_valid & ~rd_cand_onehot;
    assign wr_free = ~wcb_valid & ~wr_cand_onehot;

    always @(posedge clk) begin
        if (rst) begin
            rd_cand_onehot <= {ENTRIES{1'b0}};
            wr_cand_onehot <= {ENTRIES{1'b0}};
        end else begin
            if (rd_alloc | ~(|rd_cand_onehot)) begin
                rd_cand_onehot <= lowest(rd_free);
            end
            if (wr_alloc | ~(|wr_cand_onehot)) begin
                wr_cand_onehot <= lowest(wr_free);
            end
        end
    end

    assign rd_cand = encode(rd_cand_onehot);
    assign wr_cand = encode(wr_cand_onehot);

    // Link a new miss behind the youngest outstanding miss of its line
    assign rd_new = rd_cand_onehot & {ENTRIES{rd_alloc}};

    always @(posedge clk) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (rd_pred_onehot[k]) begin
                succ[6*k +: 6] <= rd_cand;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            succ_valid <= {ENTRIES{1'b0}};
        end else begin
            succ_valid <= (succ_valid & ~rd_new) | rd_pred_onehot;
        end
    end

    // Release the successor two cycles after its predecessor was picked.
    // S2 can still link a successor in the cycle of the pick, and the delay
    // lets that link be seen.
    always @(posedge clk) begin
        if (rst) begin
            picked <= 1'b0;
            release_next <= 1'b0;
        end else begin
            picked <= pick;
            release_next <= picked & succ_valid[picked_index];
        end
    end

    always @(posedge clk) begin
        picked_index <= pick_index;
        next_index <= succ[6*picked_index +: 6];
    end

    assign unblock = decode(next_index) & {ENTRIES{release_next}};

    always @(posedge clk) begin
        if (rst) begin
            blocked <= {ENTRIES{1'b0}};
        end else begin
            blocked <= (blocked & ~unblock & ~rd_new) | (rd_new & {ENTRIES{rd_pred}});
        end
    end

    // Write the metadata in S3; a return read takes the port otherwise
    always @(posedge clk) begin
        if (rst) begin
            meta_write <= 1'b0;
        end else begin
            meta_write <= rd_alloc;
        end
    end

    always @(posedge clk) begin
        meta_index <= rd_cand;
        meta_wdata <= {19'd0, rd_half, rd_tag};
    end

    assign meta_busy = meta_write;

    d2d_meta64x28 u_meta (
        .clk   (clk),
        .ce    (meta_write | pick),
        .we    (meta_write),
        .addr  (meta_write ? meta_index : pick_index),
        .wdata (meta_wdata),
        .rdata (meta_word)
    );

    assign meta_rdata = meta_word[8:0];

    // Free the lines that the packer has read out
    assign release_pop = release_valid;

    always @(posedge clk) begin
        if (rst) begin
            wcb_free <= 1'b0;
        end else begin
            wcb_free <= release_valid;
        end
    end

    always @(posedge clk) begin
        wcb_free_index <= release_index;
    end

endmodule

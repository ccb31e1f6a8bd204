// Return engine

module d2d_return #(
    parameter ENTRIES = 60
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   link_up,
    input  wire                   flush,
    input  wire                   free_all,

    input  wire [127:0]           fill_toggle,
    input  wire [2*ENTRIES-1:0]   miss_valid,
    input  wire [2*ENTRIES-1:0]   miss_unsent,
    input  wire [2*ENTRIES-1:0]   blocked,

    input  wire [1:0]             meta_busy,
    input  wire [17:0]            meta_rdata,
    input  wire [1023:0]          rb_rd_data,
    output wire [1:0]             pick,
    output wire [11:0]            pick_index,
    output wire [2*ENTRIES-1:0]   pick_onehot,
    output wire [1:0]             rb_rd_en,

    output wire [1:0]             miss_free,
    output wire [11:0]            miss_free_index,
    output wire [1:0]             fill_drop,
    output wire [127:0]           awaited,
    output wire                   idle,

    output reg                    ret_valid,
    output reg  [255:0]           ret_data,
    output reg  [7:0]             ret_tag,
    output reg                    ret_half,
    output reg                    ret_last,
    output reg                    ret_error,
    input  wire                   ret_credit
);

    localparam [3:0] RET_CREDITS = 4'd8;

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

    function [63:0] lowest64;
        input [63:0] value;
        reg   [63:0] spread;
        integer step;
        begin
            spread = value;
            for (step = 1; step < 64; step = step * 2) begin
                spread = spread | (spread << step);
            end
            lowest64 = value & ~(spread << 1);
        end
    endfunction

    reg                beat2;
    reg                current_module;
    reg  [5:0]         current_index;
    reg                current_error;
    reg                current_half;
    reg                last_module;
    reg  [3:0]         credits;
    reg                credit_in;

    wire [1:0]         stage_valid;
    wire [1:0]         stage_error;
    wire [1:0]         stage_open;
    wire               start;
    wire               start_module;
    wire [255:0]       first_beat;
    wire [255:0]       second_beat;
    wire [511:0]       start_line;
    wire [511:0]       current_line;
    wire [8:0]         start_meta;
    wire [4:0]         credit_sum;

    wire [11:0]        stage_index;
    wire [2*ENTRIES-1:0] taken_all;

    genvar m;

    generate
        for (m = 0; m < 2; m = m + 1) begin : part
            reg  [63:0]        toggle_copy;
            reg  [ENTRIES-1:0] got;
            reg  [ENTRIES-1:0] error;
            reg  [ENTRIES-1:0] taken;
            reg  [ENTRIES-1:0] last_pick;
            reg  [ENTRIES-1:0] above;
            reg  [63:0]        awaited_flags;
            reg                staged;
            reg  [5:0]         staged_index;
            reg                staged_error;

            wire [63:0]        toggle_seen;
            wire [63:0]        change;
            wire [63:0]        awaiting;
            wire [63:0]        accept;
            wire [63:0]        drop;
            wire [ENTRIES-1:0] valid;
            reg  [ENTRIES-1:0] cand;
            reg                cand_valid;
            wire [ENTRIES-1:0] blocked_here;
            wire [ENTRIES-1:0] fresh;
            wire [ENTRIES-1:0] fresh_first;
            wire [ENTRIES-1:0] pool;
            wire [ENTRIES-1:0] upper;
            wire [ENTRIES-1:0] cand_next;
            wire [ENTRIES-1:0] chosen;
            wire [ENTRIES-1:0] done;
            wire               may_pick;
            wire               picking;
            wire [5:0]         index;
            wire               chosen_error;

            assign valid = miss_valid[ENTRIES*m +: ENTRIES];

            // Detect fill-done events and drop those that no miss awaits
            d2d_sync #(
                .WIDTH (64)
            ) u_toggle_sync (
                .clk (clk),
                .d   (fill_toggle[64*m +: 64]),
                .q   (toggle_seen)
            );

            assign change = toggle_seen ^ toggle_copy;
            assign awaiting = {{(64-ENTRIES){1'b0}}, valid & ~miss_unsent[ENTRIES*m +: ENTRIES] & ~got};
            assign accept = change & awaiting;
            assign drop = lowest64(change & ~awaiting);

            always @(posedge clk) begin
                if (rst) begin
                    toggle_copy <= 64'd0;
                end else begin
                    toggle_copy <= toggle_copy ^ accept ^ drop;
                end
            end

            assign fill_drop[m] = |drop;

            // Register the awaited flags for the unpacker's synchronizer
            always @(posedge clk) begin
                if (rst) begin
                    awaited_flags <= 64'd0;
                end else begin
                    awaited_flags <= awaiting;
                end
            end

            assign awaited[64*m +: 64] = awaited_flags;

            // Pick a filled miss whose predecessor has gone. Misses filled in
            // earlier cycles are chosen a cycle ahead, round robin; a fill seen
            // in this cycle is taken directly when there is none.
            assign blocked_here = blocked[ENTRIES*m +: ENTRIES];
            assign fresh = accept[ENTRIES-1:0] & ~blocked_here;
            assign fresh_first = lowest(fresh);
            assign chosen = cand_valid ? cand : fresh_first;
            assign index = cand_valid ? encode(cand) : encode(fresh_first);
            assign chosen_error = cand_valid & (|(cand & error));
            assign may_pick = stage_open[m] & ~meta_busy[m];
            assign picking = may_pick & (cand_valid | (|fresh));

            assign pick[m] = picking;
            assign pick_index[6*m +: 6] = index;
            assign pick_onehot[ENTRIES*m +: ENTRIES] = chosen & {ENTRIES{picking}};
            assign rb_rd_en[m] = picking & ~chosen_error;

            assign pool = got & ~taken & ~blocked_here & ~cand;
            assign upper = pool & above;
            assign cand_next = (|upper) ? lowest(upper) : lowest(pool);

            always @(posedge clk) begin
                if (rst | free_all) begin
                    cand <= {ENTRIES{1'b0}};
                    cand_valid <= 1'b0;
                end else if (~cand_valid | may_pick) begin
                    cand <= cand_next;
                    cand_valid <= |pool;
                end
            end

            // Start the next round above the last pick. The mask follows a
            // cycle late, which costs nothing since a module picks at most
            // every other cycle.
            always @(posedge clk) begin
                if (rst) begin
                    last_pick <= {ENTRIES{1'b0}};
                    above <= {ENTRIES{1'b0}};
                end else begin
                    if (picking) begin
                        last_pick <= chosen;
                    end
                    above <= ~prefix(last_pick);
                end
            end

            // Finish a miss with its second beat; while the link is down it
            // stays allocated until link control frees every miss at once
            assign done = decode(current_index) & {ENTRIES{beat2 & (current_module == m) & link_up}};
            assign miss_free[m] = beat2 & (current_module == m) & link_up;
            assign miss_free_index[6*m +: 6] = current_index;

            always @(posedge clk) begin
                if (rst | free_all) begin
                    got <= {ENTRIES{1'b0}};
                    error <= {ENTRIES{1'b0}};
                    taken <= {ENTRIES{1'b0}};
                end else begin
                    got <= (got | accept[ENTRIES-1:0] | (valid & {ENTRIES{flush}})) & ~done;
                    error <= (error | (valid & ~got & {ENTRIES{flush}})) & ~done;
                    taken <= (taken | (chosen & {ENTRIES{picking}})) & ~done;
                end
            end

            // Hold the picked line in the macro outputs until both beats are out
            always @(posedge clk) begin
                if (rst) begin
                    staged <= 1'b0;
                end else if (picking) begin
                    staged <= 1'b1;
                end else if (beat2 & (current_module == m)) begin
                    staged <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (picking) begin
                    staged_index <= index;
                    staged_error <= chosen_error;
                end
            end

            assign stage_valid[m] = staged;
            assign stage_error[m] = staged_error;
            assign stage_index[6*m +: 6] = staged_index;
            assign taken_all[ENTRIES*m +: ENTRIES] = taken;
            assign stage_open[m] = ~staged | (beat2 & (current_module == m));
        end
    endgenerate

    // Start a line when a staged miss and two credits are there
    assign start = ~beat2 & (credits >= 4'd2) & (|stage_valid);
    assign start_module = (&stage_valid) ? ~last_module : stage_valid[1];
    assign start_meta = start_module ? meta_rdata[17:9] : meta_rdata[8:0];
    assign start_line = start_module ? rb_rd_data[1023:512] : rb_rd_data[511:0];
    assign current_line = current_module ? rb_rd_data[1023:512] : rb_rd_data[511:0];
    assign first_beat = start_meta[8] ? start_line[511:256] : start_line[255:0];
    assign second_beat = current_half ? current_line[255:0] : current_line[511:256];

    always @(posedge clk) begin
        if (rst) begin
            beat2 <= 1'b0;
            ret_valid <= 1'b0;
            ret_half <= 1'b0;
            ret_last <= 1'b0;
            ret_error <= 1'b0;
            last_module <= 1'b0;
        end else begin
            beat2 <= start;
            ret_valid <= start | beat2;
            if (start) begin
                last_module <= start_module;
                ret_half <= start_meta[8];
                ret_last <= 1'b0;
                ret_error <= stage_error[start_module];
            end else if (beat2) begin
                ret_half <= ~current_half;
                ret_last <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            current_module <= start_module;
            current_index <= start_module ? stage_index[11:6] : stage_index[5:0];
            current_error <= stage_error[start_module];
            current_half <= start_meta[8];
            ret_data <= stage_error[start_module] ? 256'd0 : first_beat;
            ret_tag <= start_meta[7:0];
        end else if (beat2) begin
            ret_data <= current_error ? 256'd0 : second_beat;
        end
    end

    // Count return credits, one per beat
    always @(posedge clk) begin
        if (rst) begin
            credit_in <= 1'b0;
        end else begin
            credit_in <= ret_credit;
        end
    end

    assign credit_sum = {1'b0, credits} + {4'd0, credit_in} - (start ? 5'd2 : 5'd0);

    always @(posedge clk) begin
        if (rst) begin
            credits <= RET_CREDITS;
        end else begin
            credits <= (credit_sum > {1'b0, RET_CREDITS}) ? RET_CREDITS : credit_sum[3:0];
        end
    end

    assign idle = ~beat2 & ~(|stage_valid) & ~(|(miss_valid & ~taken_all));

endmodule

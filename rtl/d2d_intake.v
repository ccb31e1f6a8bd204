// Request intake

module d2d_intake #(
    parameter ENTRIES = 60
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         rd_valid,
    output reg          rd_ready,
    input  wire [29:0]  rd_addr,
    input  wire         rd_half,
    input  wire [7:0]   rd_tag,
    input  wire         wr_valid,
    output reg          wr_ready,
    input  wire [29:0]  wr_addr,
    input  wire [7:0]   wr_tag,
    input  wire [511:0] wr_data,
    input  wire [63:0]  wr_mask,
    output reg          wr_resp_valid,
    output reg  [7:0]   wr_resp_tag,

    input  wire         accept,
    input  wire         reload,
    input  wire [1:0]   miss_free,
    input  wire [1:0]   wcb_free,
    input  wire [1:0]   wcb_merged,

    output reg          s0_rd_valid,
    output reg  [29:0]  s0_rd_addr,
    output reg          s0_wr_valid,
    output reg  [29:0]  s0_wr_addr,
    output wire         s0_rd_rd_same,
    output wire         s0_rd_wr_same,
    output wire         s0_wr_rd_same,
    output wire         s0_wr_wr_same,
    output wire         s0_pair_same,

    output reg  [1:0]   s1_rd_here,
    output reg  [29:0]  s1_rd_addr,
    output reg          s1_rd_half,
    output reg  [7:0]   s1_rd_tag,
    output reg  [1:0]   s1_wr_here,
    output reg  [29:0]  s1_wr_addr,

    output reg  [511:0] s2_wr_data,
    output reg  [63:0]  s2_wr_mask,

    output wire         busy,
    output reg  [7:0]   wcb_in_use
);

    localparam [6:0] FULL = ENTRIES;

    reg         s0_rd_half;
    reg  [7:0]  s0_rd_tag;
    reg  [7:0]  s0_wr_tag;
    reg  [511:0] s0_wr_data;
    reg  [63:0] s0_wr_mask;

    reg         s1_rd_valid;
    reg         s1_wr_valid;
    reg  [7:0]  s1_wr_tag;
    reg  [511:0] s1_wr_data;
    reg  [63:0] s1_wr_mask;

    reg         s2_rd_valid;
    reg         s2_wr_valid;
    reg  [7:0]  s2_wr_tag;

    reg  [6:0]  miss_avail [0:1];
    reg  [6:0]  wcb_avail [0:1];

    reg  [2:0]  s0_rd_rd_part;
    reg  [2:0]  s0_rd_wr_part;
    reg  [2:0]  s0_wr_rd_part;
    reg  [2:0]  s0_wr_wr_part;
    reg  [2:0]  s0_pair_part;
    reg  [3:0]  s0_rd_parity;
    reg  [3:0]  s0_wr_parity;
    wire        s0_rd_module;
    wire        s0_wr_module;
    wire        rd_take;
    wire        wr_take;
    wire [1:0]  rd_claim;
    wire [1:0]  wr_claim;
    reg         rd_ready_next;
    reg         wr_ready_next;
    integer     m;
    integer     n;
    integer     part;

    assign rd_take = rd_valid & rd_ready;
    assign wr_take = wr_valid & wr_ready;

    // S0 registers
    always @(posedge clk) begin
        if (rst) begin
            s0_rd_valid <= 1'b0;
            s0_wr_valid <= 1'b0;
        end else begin
            s0_rd_valid <= rd_take;
            s0_wr_valid <= wr_take;
        end
    end

    // Compare each new address with the request that will be in S2 beside it, in thirds before S0. The fabric
    // inputs leave 325 ps of the 625 ps grade for the whole compare, and S1 has time to spare for the last AND.
    always @(posedge clk) begin
        for (part = 0; part < 3; part = part + 1) begin
            s0_rd_rd_part[part] <= (rd_addr[10*part +: 10] == s0_rd_addr[10*part +: 10]);
            s0_rd_wr_part[part] <= (rd_addr[10*part +: 10] == s0_wr_addr[10*part +: 10]);
            s0_wr_rd_part[part] <= (wr_addr[10*part +: 10] == s0_rd_addr[10*part +: 10]);
            s0_wr_wr_part[part] <= (wr_addr[10*part +: 10] == s0_wr_addr[10*part +: 10]);
            s0_pair_part[part] <= (wr_addr[10*part +: 10] == rd_addr[10*part +: 10]);
        end
    end

    assign s0_rd_rd_same = &s0_rd_rd_part;
    assign s0_rd_wr_same = &s0_rd_wr_part;
    assign s0_wr_rd_same = &s0_wr_rd_part;
    assign s0_wr_wr_same = &s0_wr_wr_part;
    assign s0_pair_same = &s0_pair_part;

    // Select the module by address parity, a quarter of it before S0
    always @(posedge clk) begin
        s0_rd_parity <= {^rd_addr[29:23], ^rd_addr[22:15], ^rd_addr[14:8], ^rd_addr[7:0]};
        s0_wr_parity <= {^wr_addr[29:23], ^wr_addr[22:15], ^wr_addr[14:8], ^wr_addr[7:0]};
    end

    assign s0_rd_module = ^s0_rd_parity;
    assign s0_wr_module = ^s0_wr_parity;

    always @(posedge clk) begin
        s0_rd_addr <= rd_addr;
        s0_rd_half <= rd_half;
        s0_rd_tag <= rd_tag;
        s0_wr_addr <= wr_addr;
        s0_wr_tag <= wr_tag;
        s0_wr_data <= wr_data;
        s0_wr_mask <= wr_mask;
    end

    // Carry the requests through S1 and S2
    always @(posedge clk) begin
        if (rst) begin
            s1_rd_valid <= 1'b0;
            s1_wr_valid <= 1'b0;
            s1_rd_here <= 2'b00;
            s1_wr_here <= 2'b00;
            s2_rd_valid <= 1'b0;
            s2_wr_valid <= 1'b0;
        end else begin
            s1_rd_valid <= s0_rd_valid;
            s1_wr_valid <= s0_wr_valid;
            s1_rd_here <= rd_claim;
            s1_wr_here <= wr_claim;
            s2_rd_valid <= s1_rd_valid;
            s2_wr_valid <= s1_wr_valid;
        end
    end

    always @(posedge clk) begin
        s1_rd_addr <= s0_rd_addr;
        s1_rd_half <= s0_rd_half;
        s1_rd_tag <= s0_rd_tag;
        s1_wr_addr <= s0_wr_addr;
        s1_wr_tag <= s0_wr_tag;
        s1_wr_data <= s0_wr_data;
        s1_wr_mask <= s0_wr_mask;
        s2_wr_tag <= s1_wr_tag;
        s2_wr_data <= s1_wr_data;
        s2_wr_mask <= s1_wr_mask;
    end

    // Acknowledge every write after S2 has placed it
    always @(posedge clk) begin
        if (rst) begin
            wr_resp_valid <= 1'b0;
        end else begin
            wr_resp_valid <= s2_wr_valid;
        end
    end

    always @(posedge clk) begin
        wr_resp_tag <= s2_wr_tag;
    end

    // Reserve an entry in the request's module when it leaves S0
    assign rd_claim[0] = s0_rd_valid & ~s0_rd_module;
    assign rd_claim[1] = s0_rd_valid & s0_rd_module;
    assign wr_claim[0] = s0_wr_valid & ~s0_wr_module;
    assign wr_claim[1] = s0_wr_valid & s0_wr_module;

    always @(posedge clk) begin
        for (m = 0; m < 2; m = m + 1) begin
            if (rst | reload) begin
                miss_avail[m] <= FULL;
                wcb_avail[m] <= FULL;
            end else begin
                miss_avail[m] <= miss_avail[m] - {6'd0, rd_claim[m]} + {6'd0, miss_free[m]};
                wcb_avail[m] <= wcb_avail[m] - {6'd0, wr_claim[m]} + {6'd0, wcb_free[m]} + {6'd0, wcb_merged[m]};
            end
        end
    end

    // Keep one free entry per module for the next request after the request
    // in S0 and the one taken at this edge, both counted against either module
    always @(*) begin
        rd_ready_next = accept;
        wr_ready_next = accept;
        for (n = 0; n < 2; n = n + 1) begin
            if (miss_avail[n] < 7'd1 + {6'd0, s0_rd_valid} + {6'd0, rd_take}) begin
                rd_ready_next = 1'b0;
            end
            if (wcb_avail[n] < 7'd1 + {6'd0, s0_wr_valid} + {6'd0, wr_take}) begin
                wr_ready_next = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rd_ready <= 1'b0;
            wr_ready <= 1'b0;
        end else begin
            rd_ready <= rd_ready_next;
            wr_ready <= wr_ready_next;
        end
    end

    assign busy = s0_rd_valid | s0_wr_valid | s1_rd_valid | s1_wr_valid | s2_rd_valid | s2_wr_valid;

    // Count the lines in use, exact once the pipeline is empty
    always @(posedge clk) begin
        wcb_in_use <= {FULL, 1'b0} - {1'b0, wcb_avail[0]} - {1'b0, wcb_avail[1]};
    end

endmodule

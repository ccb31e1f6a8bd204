// Asynchronous FIFO with Gray pointers

module d2d_async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 8
) (
    input  wire             wclk,
    input  wire             wrst,
    input  wire             wvalid,
    input  wire [WIDTH-1:0] wdata,
    output reg              wfull,
    input  wire             rclk,
    input  wire             rrst,
    output reg              rvalid,
    output wire [WIDTH-1:0] rdata,
    input  wire             rpop
);

    function integer address_bits;
        input integer depth;
        integer value;
        begin
            address_bits = 0;
            value = depth - 1;
            while (value > 0) begin
                address_bits = address_bits + 1;
                value = value >> 1;
            end
        end
    endfunction

    localparam ABITS = address_bits(DEPTH);
    localparam PBITS = ABITS + 1;

    reg  [WIDTH-1:0] mem [0:DEPTH-1];

    reg  [PBITS-1:0] wgray;
    wire [PBITS-1:0] wbin;
    wire [PBITS-1:0] wbin_next;
    wire [PBITS-1:0] wgray_next;
    wire [PBITS-1:0] wq_rgray;
    wire             write;

    reg  [PBITS-1:0] rgray;
    wire [PBITS-1:0] rbin;
    wire [PBITS-1:0] rbin_next;
    wire [PBITS-1:0] rgray_next;
    wire [PBITS-1:0] rq_wgray;
    wire             read;

    genvar i;

    // Keep only the Gray pointers and decode them to binary
    generate
        for (i = 0; i < PBITS; i = i + 1) begin : decode
            assign wbin[i] = ^wgray[PBITS-1:i];
            assign rbin[i] = ^rgray[PBITS-1:i];
        end
    endgenerate

    // Write side
    assign write = wvalid & ~wfull;
    assign wbin_next = wbin + {{ABITS{1'b0}}, write};
    assign wgray_next = (wbin_next >> 1) ^ wbin_next;

    always @(posedge wclk) begin
        if (write) begin
            mem[wbin[ABITS-1:0]] <= wdata;
        end
    end

    // Hold full high in reset so that nothing is written
    always @(posedge wclk) begin
        if (wrst) begin
            wgray <= {PBITS{1'b0}};
            wfull <= 1'b1;
        end else begin
            wgray <= wgray_next;
            wfull <= (wgray_next == {~wq_rgray[PBITS-1:PBITS-2], wq_rgray[PBITS-3:0]});
        end
    end

    d2d_sync #(
        .WIDTH (PBITS)
    ) u_rgray_sync (
        .clk (wclk),
        .d   (rgray),
        .q   (wq_rgray)
    );

    // Read side
    assign read = rpop & rvalid;
    assign rbin_next = rbin + {{ABITS{1'b0}}, read};
    assign rgray_next = (rbin_next >> 1) ^ rbin_next;
    assign rdata = mem[rbin[ABITS-1:0]];

    always @(posedge rclk) begin
        if (rrst) begin
            rgray <= {PBITS{1'b0}};
            rvalid <= 1'b0;
        end else begin
            rgray <= rgray_next;
            rvalid <= (rgray_next != rq_wgray);
        end
    end

    d2d_sync #(
        .WIDTH (PBITS)
    ) u_wgray_sync (
        .clk (rclk),
        .d   (wgray),
        .q   (rq_wgray)
    );

endmodule

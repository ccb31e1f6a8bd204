// Flit packer

module d2d_tx_packer (
    input  wire         tx_clk,
    input  wire         rst,
    input  wire         init_acked,
    input  wire [3:0]   init_run_length,
    input  wire         entry_valid,
    input  wire [36:0]  entry,
    output wire         entry_pop,
    output wire         wcb_rd_en,
    output wire [5:0]   wcb_rd_index,
    input  wire [511:0] wcb_rd_data,
    input  wire [63:0]  wcb_rd_mask,
    output wire         release_valid,
    output reg  [5:0]   release_index,
    input  wire         release_full,
    output reg  [255:0] tx_data
);

    localparam [255:0] INIT = {16{16'h5A5A}};

    localparam [1:0] PHASE_HEADER = 2'd0;
    localparam [1:0] PHASE_DATA0 = 2'd1;
    localparam [1:0] PHASE_DATA1 = 2'd2;

    reg        running;
    reg [3:0]  init_count;
    reg [1:0]  phase;

    reg [2:0]  slot_valid;
    reg [36:0] slot0;
    reg [36:0] slot1;
    reg [36:0] slot2;
    reg        has_write;
    reg [1:0]  read_count;
    reg [5:0]  write_index;
    reg        mask_ready;
    reg [5:0]  line_index;
    reg        line_sent;

    wire [3:0]   run_length;
    wire         init_done;
    wire         header_turn;
    wire         release_blocked;
    wire         send;
    wire [2:0]   base_valid;
    wire         base_has_write;
    wire [1:0]   base_read_count;
    wire         entry_is_write;
    wire         entry_fits;
    wire         load0;
    wire         load1;
    wire         load2;
    wire         pop_read;
    wire         slot_read;
    wire [255:0] header;

    // Count INIT flits after reset, at least three
    assign run_length = (init_run_length < 4'd3) ? 4'd3 : init_run_length;
    assign init_done = (init_count >= run_length);

    // Send the gathered slots on a header turn once the write's line has been read
    assign header_turn = running & (phase == PHASE_HEADER);
    assign release_blocked = line_sent & release_full;
    assign send = header_turn & slot_valid[0] & (~has_write | (mask_ready & ~release_blocked));

    // Gather FIFO entries in order, at most one write and two reads a header
    assign base_valid = send ? 3'b000 : slot_valid;
    assign base_has_write = send ? 1'b0 : has_write;
    assign base_read_count = send ? 2'd0 : read_count;
    assign entry_is_write = entry[36];
    assign entry_fits = entry_is_write ? ~base_has_write : (base_read_count != 2'd2);
    assign entry_pop = running & entry_valid & entry_fits;

    assign load0 = entry_pop & ~base_valid[0];
    assign load1 = entry_pop & base_valid[0] & ~base_valid[1];
    assign load2 = entry_pop & base_valid[1];

    // Read a write's line as it is popped, or later from the slots, but never while the lanes
    // still need the previous line: its lower half is taken at the next edge in PHASE_DATA0, and
    // after a header with a write both halves are still to come.
    assign pop_read = entry_pop & entry_is_write & ((phase == PHASE_DATA1) | ((phase == PHASE_HEADER) & ~(send & has_write)));
    assign slot_read = running & has_write & ~mask_ready & (phase != PHASE_DATA0);
    assign wcb_rd_en = pop_read | slot_read;
    assign wcb_rd_index = pop_read ? entry[35:30] : write_index;

    // Build the request header
    assign header[255:252] = 4'h1;
    assign header[251:214] = {slot_valid[0], slot0 & {37{slot_valid[0]}}};
    assign header[213:176] = {slot_valid[1], slot1 & {37{slot_valid[1]}}};
    assign header[175:138] = {slot_valid[2], slot2 & {37{slot_valid[2]}}};
    assign header[137:74] = has_write ? wcb_rd_mask : 64'd0;
    assign header[73:0] = 74'd0;

    // Link initialization
    always @(posedge tx_clk) begin
        if (rst) begin
            running <= 1'b0;
            init_count <= 4'd0;
        end else if (!running) begin
            running <= init_acked & init_done;
            if (init_count != 4'hF) begin
                init_count <= init_count + 4'd1;
            end
        end
    end

    // Slot assembly
    always @(posedge tx_clk) begin
        if (rst) begin
            slot_valid <= 3'b000;
            has_write <= 1'b0;
            read_count <= 2'd0;
            mask_ready <= 1'b0;
        end else begin
            slot_valid <= base_valid | {load2, load1, load0};
            has_write <= base_has_write | (entry_pop & entry_is_write);
            read_count <= base_read_count + {1'b0, entry_pop & ~entry_is_write};
            mask_ready <= pop_read | (~send & (mask_ready | slot_read));
        end
    end

    always @(posedge tx_clk) begin
        if (load0) begin
            slot0 <= entry;
        end
        if (load1) begin
            slot1 <= entry;
        end
        if (load2) begin
            slot2 <= entry;
        end
        if (entry_pop & entry_is_write) begin
            write_index <= entry[35:30];
        end
        if (send & has_write) begin
            line_index <= write_index;
        end
    end

    // Flit sequence and lane registers
    always @(posedge tx_clk) begin
        if (rst) begin
            phase <= PHASE_HEADER;
            tx_data <= INIT;
        end else if (!running) begin
            phase <= PHASE_HEADER;
            tx_data <= INIT;
        end else begin
            case (phase)
                PHASE_HEADER: begin
                    phase <= (send & has_write) ? PHASE_DATA0 : PHASE_HEADER;
                    tx_data <= send ? header : 256'd0;
                end
                PHASE_DATA0: begin
                    phase <= PHASE_DATA1;
                    tx_data <= wcb_rd_data[255:0];
                end
                default: begin
                    phase <= PHASE_HEADER;
                    tx_data <= wcb_rd_data[511:256];
                end
            endcase
        end
    end

    // Release the write-combine entry with the header that follows its upper half.
    // The far end commits a write only on that header, so a reset that puts INIT on the lanes
    // in its place must keep the line, and the flush then counts it as discarded.
    always @(posedge tx_clk) begin
        if (rst) begin
            line_sent <= 1'b0;
        end else if (running & (phase == PHASE_DATA1)) begin
            line_sent <= 1'b1;
        end else if (!release_full) begin
            line_sent <= 1'b0;
        end
    end

    assign release_valid = line_sent & ~rst;

    always @(posedge tx_clk) begin
        if (running & (phase == PHASE_DATA1)) begin
            release_index <= line_index;
        end
    end

endmodule

// ----------------------------------------------------------------------------
// corr_result_fifo.sv  Dump registers and result FIFO of a slice
// ----------------------------------------------------------------------------

module corr_result_fifo #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_mode,

    input  logic [LANES-1:0]     dump,
    input  logic [LANES*144-1:0] dump_sums,
    input  logic [5:0]           dump_block,
    input  logic [1:0]           dump_seq,
    input  logic [5:0]           run_index,

    input  logic                 res_ready,
    output logic                 res_valid,
    output logic [159:0]         res_data,
    output logic                 res_drop
);

    // The output register is the head entry, so the FIFO holds 2 x LANES
    // dumps with DEPTH entries behind it. The entries are latch rows, two
    // more than DEPTH, so that the row being written is never one that the
    // head register takes on the edge that opens it or on the next.
    localparam int DEPTH        = 2 * LANES - 1;
    localparam int ROWS         = DEPTH + 2;
    localparam int LANE_BITS    = (LANES > 2) ? 2 : 1;
    localparam int COUNT_BITS   = (DEPTH > 3) ? 3 : 2;
    localparam int POINTER_BITS = (ROWS > 8) ? 4 : 3;

    // ------------------------------------------------------------------------
    // Dump registers
    // ------------------------------------------------------------------------

    logic [159:0]     dump_data [LANES];
    logic [LANES-1:0] pending;
    logic [LANES-1:0] pending_next;
    logic [LANES-1:0] drained;
    logic [LANE_BITS-1:0] drain_lane;
    logic             drain;

    for (genvar l = 0; l < LANES; l++) begin : g_dump
        logic         dump_clk;
        logic [159:0] data;

        corr_clock_gate u_gate (
            .clk       (clk),
            .enable    (dump[l]),
            .scan_mode (scan_mode),
            .gclk      (dump_clk)
        );

        always_ff @(posedge dump_clk) begin
            data <= {dump_seq, dump_block, 2'(l), run_index, dump_sums[144 * l +: 144]};
        end

        assign dump_data[l] = data;
    end

    always_comb begin
        drain_lane = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (pending[l]) drain_lane = LANE_BITS'(l);
        end
    end

    assign drain        = |pending;
    assign drained      = drain ? LANES'(1) << drain_lane : '0;
    assign pending_next = dump | (pending & ~drained);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            pending <= pending_next;
        end
    end

    // ------------------------------------------------------------------------
    // Transfer at the port
    // ------------------------------------------------------------------------

    // res_ready arrives through the port register, so it tells of the edge
    // before. After a transfer the head changes one edge late, and the
    // ready of that edge belongs to the dump already taken.
    logic shown;
    logic taken;
    logic taken_last;

    assign taken = res_ready & shown & ~taken_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shown      <= 1'b0;
            taken_last <= 1'b0;
        end else begin
            shown      <= res_valid;
            taken_last <= taken;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [159:0]            entry [ROWS];
    logic [159:0]            drain_data;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic                    pop;
    logic                    push;
    logic                    head_clk;
    logic [159:0]            head;

    assign pop  = (~res_valid | taken) & (count != '0);
    assign push = drain & ((count != COUNT_BITS'(DEPTH)) | pop);

    always_comb begin
        write_pointer_next = write_pointer;
        if (push) begin
            write_pointer_next = (write_pointer == POINTER_BITS'(ROWS - 1)) ? '0 : write_pointer + 1'b1;
        end
    end

    // A row is written in the cycle in which its dump drains, from the dump
    // register and the lane that pending selects, both held through that
    // cycle, so no staging register is needed. The row at the write pointer
    // is always free, so it is written whenever a dump drains, also when the
    // push is refused and the dump dropped.
    assign drain_data = dump_data[drain_lane];

    for (genvar e = 0; e < ROWS; e++) begin : g_entry
        corr_latch_row #(
            .WIDTH (160)
        ) u_row (
            .clk       (clk),
            .enable    ((|pending_next) && write_pointer_next == POINTER_BITS'(e)),
            .scan_mode (scan_mode),
            .d         (drain_data),
            .q         (entry[e])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            res_drop      <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(ROWS - 1)) ? '0 : read_pointer + 1'b1;
            end
            count    <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
            res_drop <= drain & ~push;
        end
    end

    // ------------------------------------------------------------------------
    // Head entry, the port register
    // ------------------------------------------------------------------------

    always_comb begin
        head = '0;
        for (int e = 0; e < ROWS; e++) begin
            if (read_pointer == POINTER_BITS'(e)) head = entry[e];
        end
    end

    corr_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_mode (scan_mode),
        .gclk      (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= '0;
        end else begin
            res_data <= head;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else if (pop) begin
            res_valid <= 1'b1;
        end else if (taken) begin
            res_valid <= 1'b0;
        end
    end

endmodule

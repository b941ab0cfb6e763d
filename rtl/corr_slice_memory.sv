// ----------------------------------------------------------------------------
// corr_slice_memory.sv  Slice memories, prefetch, write-back and state writes
// ----------------------------------------------------------------------------

module corr_slice_memory #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_mode,

    input  logic                run_start,
    input  logic                run_end,
    input  logic [5:0]          next_run,
    output logic [5:0]          run_index,

    output logic [LANES*64-1:0] load_nco,
    output logic [LANES*64-1:0] load_code,
    output logic [LANES*48-1:0] load_acc_e,
    output logic [LANES*48-1:0] load_acc_p,
    output logic [LANES*48-1:0] load_acc_l,
    input  logic [LANES*64-1:0] lane_nco,
    input  logic [LANES*64-1:0] lane_code,
    input  logic [LANES*48-1:0] lane_acc_e,
    input  logic [LANES*48-1:0] lane_acc_p,
    input  logic [LANES*48-1:0] lane_acc_l,

    input  logic                st_req,
    input  logic [11:0]         st_addr,
    input  logic [63:0]         st_data,
    output logic                st_ack,
    output logic                st_rej
);

    localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

    localparam logic [1:0] MASK_ALL    = 2'd0;
    localparam logic [1:0] MASK_FIELD  = 2'd1;
    localparam logic [1:0] MASK_ENABLE = 2'd2;
    localparam logic [1:0] MASK_STATE  = 2'd3;

    localparam logic [3:0] KIND_NCO       = 4'd0;
    localparam logic [3:0] KIND_CODE      = 4'd1;
    localparam logic [3:0] KIND_FREQUENCY = 4'd2;
    localparam logic [3:0] KIND_OFFSET    = 4'd3;
    localparam logic [3:0] KIND_ENABLE    = 4'd4;
    localparam logic [3:0] KIND_CLEAR     = 4'd5;

    // ------------------------------------------------------------------------
    // Memory requests, registered beside the SRAM pins
    // ------------------------------------------------------------------------

    logic [7:0]  mem_addr;
    logic [7:0]  nco_addr;
    logic [7:0]  code_addr;
    logic [7:0]  acc_e_addr;
    logic [7:0]  acc_p_addr;
    logic [7:0]  acc_l_addr;
    logic        nco_enable;
    logic        nco_write;
    logic [1:0]  nco_mask_select;
    logic [63:0] nco_wdata;
    logic        code_enable;
    logic        code_write;
    logic [1:0]  code_mask_select;
    logic [63:0] code_wdata;
    logic        acc_e_enable;
    logic        acc_e_write;
    logic        acc_p_enable;
    logic        acc_p_write;
    logic        acc_l_enable;
    logic        acc_l_write;
    logic [47:0] acc_e_wdata;
    logic [47:0] acc_p_wdata;
    logic [47:0] acc_l_wdata;
    logic [63:0] nco_wmask;
    logic [63:0] code_wmask;
    logic [63:0] nco_rdata;
    logic [63:0] code_rdata;
    logic [47:0] acc_e_rdata;
    logic [47:0] acc_p_rdata;
    logic [47:0] acc_l_rdata;
    logic [63:0] nco_read;
    logic [63:0] code_read;
    logic [47:0] acc_e_read;
    logic [47:0] acc_p_read;
    logic [47:0] acc_l_read;

    always_comb begin
        case (nco_mask_select)
            MASK_FIELD:  nco_wmask = {5'b0, {29{1'b1}}, 30'b0};
            MASK_ENABLE: nco_wmask = {1'b1, 63'b0};
            MASK_STATE:  nco_wmask = {34'b0, {30{1'b1}}};
            default:     nco_wmask = '1;
        endcase
        case (code_mask_select)
            MASK_FIELD:  code_wmask = {{15{1'b1}}, 49'b0};
            MASK_STATE:  code_wmask = {15'b0, {49{1'b1}}};
            default:     code_wmask = '1;
        endcase
    end

    corr_sram_256x64 u_nco (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (nco_enable),
        .write     (nco_write),
        .addr      (nco_addr),
        .wdata     (nco_wdata),
        .wmask     (nco_wmask),
        .rdata     (nco_rdata)
    );

    corr_sram_256x64 u_code (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (code_enable),
        .write     (code_write),
        .addr      (code_addr),
        .wdata     (code_wdata),
        .wmask     (code_wmask),
        .rdata     (code_rdata)
    );

    corr_sram_256x48 u_acc_e (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (acc_e_enable),
        .write     (acc_e_write),
        .addr      (acc_e_addr),
        .wdata     (acc_e_wdata),
        .wmask     ('1),
        .rdata     (acc_e_rdata)
    );

    corr_sram_256x48 u_acc_p (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (acc_p_enable),
        .write     (acc_p_write),
        .addr      (acc_p_addr),
        .wdata     (acc_p_wdata),
        .wmask     ('1),
        .rdata     (acc_p_rdata)
    );

    corr_sram_256x48 u_acc_l (
        .clk       (clk),
        .scan_mode (scan_mode),
        .enable    (acc_l_enable),
        .write     (acc_l_write),
        .addr      (acc_l_addr),
        .wdata     (acc_l_wdata),
        .wmask     ('1),
        .rdata     (acc_l_rdata)
    );

    // The read access takes most of the period, so the outputs go straight
    // into registers.
    always_ff @(posedge clk) begin
        nco_read   <= nco_rdata;
        code_read  <= code_rdata;
        acc_e_read <= acc_e_rdata;
        acc_p_read <= acc_p_rdata;
        acc_l_read <= acc_l_rdata;
    end

    // ------------------------------------------------------------------------
    // Running slots and write-back timing
    // ------------------------------------------------------------------------

    // Lane l writes back 4 + l cycles after the run, once its accumulators
    // hold the last block and before the next run reloads the lane.
    logic [LANES+2:0] end_delay;
    logic [LANES-1:0] running;
    logic [LANES-1:0] writeback_due;
    logic             writeback_go;
    logic [LANE_BITS-1:0] writeback_lane;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_delay <= '0;
        end else begin
            end_delay <= {end_delay[LANES+1:0], run_end};
        end
    end

    assign writeback_due = end_delay[LANES+2:3] & running;
    assign writeback_go  = |writeback_due;

    always_comb begin
        writeback_lane = '0;
        for (int l = 0; l < LANES; l++) begin
            if (writeback_due[l]) writeback_lane = LANE_BITS'(l);
        end
    end

    // ------------------------------------------------------------------------
    // Enable clearing after reset
    // ------------------------------------------------------------------------

    logic [7:0] clear_slot;
    logic       clear_done;
    logic       clear_go;

    assign clear_go = ~clear_done & ~writeback_go;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_slot <= '0;
            clear_done <= 1'b0;
        end else if (clear_go) begin
            clear_slot <= clear_slot + 8'd1;
            clear_done <= clear_slot == 8'hFF;
        end
    end

    // ------------------------------------------------------------------------
    // State-write sequence
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        HOST_IDLE,
        HOST_CHECK,
        HOST_CHECK_WAIT,
        HOST_WRITE,
        HOST_APPLY,
        HOST_ACK
    } host_state_t;

    host_state_t host_state;
    logic [3:0]  st_kind;
    logic [7:0]  st_slot;
    logic        slot_running;
    logic        host_free;
    logic        check_go;
    logic        host_write_go;
    logic        check_landed;

    assign st_kind = st_addr[11:8];
    assign st_slot = st_addr[7:0];

    always_comb begin
        slot_running = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            if (st_slot[7:6] == 2'(l) && st_slot[5:0] == run_index && running[l]) slot_running = 1'b1;
        end
    end

    assign host_free     = clear_done & ~writeback_go & ~slot_running;
    assign check_go      = host_free & (host_state == HOST_CHECK);
    assign host_write_go = host_free & (host_state == HOST_WRITE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_state <= HOST_IDLE;
            st_ack     <= 1'b0;
            st_rej     <= 1'b0;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (st_req && clear_done) begin
                        if (st_kind > KIND_CLEAR) begin
                            host_state <= HOST_ACK;
                            st_ack     <= 1'b1;
                            st_rej     <= 1'b1;
                        end else if (st_kind == KIND_NCO || st_kind == KIND_CODE || st_kind == KIND_CLEAR) begin
                            host_state <= HOST_CHECK;
                        end else begin
                            host_state <= HOST_WRITE;
                        end
                    end
                end
                HOST_CHECK: begin
                    if (check_go) host_state <= HOST_CHECK_WAIT;
                end
                HOST_CHECK_WAIT: begin
                    if (check_landed) begin
                        if (nco_read[63]) begin
                            host_state <= HOST_ACK;
                            st_ack     <= 1'b1;
                            st_rej     <= 1'b1;
                        end else begin
                            host_state <= HOST_WRITE;
                        end
                    end
                end
                HOST_WRITE: begin
                    if (host_write_go) host_state <= HOST_APPLY;
                end
                HOST_APPLY: begin
                    host_state <= HOST_ACK;
                    st_ack     <= 1'b1;
                    st_rej     <= 1'b0;
                end
                default: begin
                    if (!st_req) begin
                        host_state <= HOST_IDLE;
                        st_ack     <= 1'b0;
                        st_rej     <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Prefetch requests
    // ------------------------------------------------------------------------

    logic [5:0]       prefetch_run;
    logic             prefetch_started;
    logic             prefetch_restart;
    logic [LANES-1:0] prefetch_pending;
    logic             prefetch_go;
    logic [LANE_BITS-1:0] prefetch_lane;

    // Every run start restarts the prefetch, also when next_run stays the
    // same (one run for each segment), because the buffers are not written
    // in the cycle after run_start (see the prefetch buffers below).
    assign prefetch_restart = clear_done & (~prefetch_started | (next_run != prefetch_run) | run_start);
    assign prefetch_go      = clear_done & ~prefetch_restart & ~writeback_go & ~check_go & ~host_write_go
                            & (|prefetch_pending);

    always_comb begin
        prefetch_lane = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (prefetch_pending[l]) prefetch_lane = LANE_BITS'(l);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefetch_run     <= '0;
            prefetch_started <= 1'b0;
            prefetch_pending <= '0;
        end else if (prefetch_restart) begin
            prefetch_run     <= next_run;
            prefetch_started <= 1'b1;
            prefetch_pending <= '1;
        end else if (prefetch_go) begin
            prefetch_pending[prefetch_lane] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        OP_NONE,
        OP_PREFETCH,
        OP_CHECK,
        OP_WRITE
    } op_t;

    op_t        op_0;
    op_t        op_1;
    op_t        op_2;
    logic [7:0] addr_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_0         <= OP_NONE;
            nco_enable   <= 1'b0;
            nco_write    <= 1'b0;
            code_enable  <= 1'b0;
            code_write   <= 1'b0;
            acc_e_enable <= 1'b0;
            acc_p_enable <= 1'b0;
            acc_l_enable <= 1'b0;
            acc_e_write  <= 1'b0;
            acc_p_write  <= 1'b0;
            acc_l_write  <= 1'b0;
        end else begin
            op_0         <= OP_NONE;
            nco_enable   <= 1'b0;
            nco_write    <= 1'b0;
            code_enable  <= 1'b0;
            code_write   <= 1'b0;
            acc_e_enable <= 1'b0;
            acc_p_enable <= 1'b0;
            acc_l_enable <= 1'b0;
            acc_e_write  <= 1'b0;
            acc_p_write  <= 1'b0;
            acc_l_write  <= 1'b0;
            if (writeback_go) begin
                op_0         <= OP_WRITE;
                nco_enable   <= 1'b1;
                nco_write    <= 1'b1;
                code_enable  <= 1'b1;
                code_write   <= 1'b1;
                acc_e_enable <= 1'b1;
                acc_p_enable <= 1'b1;
                acc_l_enable <= 1'b1;
                acc_e_write  <= 1'b1;
                acc_p_write  <= 1'b1;
                acc_l_write  <= 1'b1;
            end else if (clear_go) begin
                op_0         <= OP_WRITE;
                nco_enable   <= 1'b1;
                nco_write    <= 1'b1;
            end else if (check_go) begin
                op_0         <= OP_CHECK;
                nco_enable   <= 1'b1;
            end else if (host_write_go) begin
                op_0         <= OP_WRITE;
                nco_enable   <= st_kind == KIND_NCO || st_kind == KIND_FREQUENCY || st_kind == KIND_ENABLE;
                nco_write    <= st_kind == KIND_NCO || st_kind == KIND_FREQUENCY || st_kind == KIND_ENABLE;
                code_enable  <= st_kind == KIND_CODE || st_kind == KIND_OFFSET;
                code_write   <= st_kind == KIND_CODE || st_kind == KIND_OFFSET;
                acc_e_enable <= st_kind == KIND_CLEAR;
                acc_p_enable <= st_kind == KIND_CLEAR;
                acc_l_enable <= st_kind == KIND_CLEAR;
                acc_e_write  <= st_kind == KIND_CLEAR;
                acc_p_write  <= st_kind == KIND_CLEAR;
                acc_l_write  <= st_kind == KIND_CLEAR;
            end else if (prefetch_go) begin
                op_0         <= OP_PREFETCH;
                nco_enable   <= 1'b1;
                code_enable  <= 1'b1;
                acc_e_enable <= 1'b1;
                acc_p_enable <= 1'b1;
                acc_l_enable <= 1'b1;
            end
        end
    end

    logic [7:0] request_addr;

    always_comb begin
        if (writeback_go) begin
            request_addr = {2'(writeback_lane), run_index};
        end else if (clear_go) begin
            request_addr = clear_slot;
        end else if (check_go || host_write_go) begin
            request_addr = st_slot;
        end else begin
            request_addr = {2'(prefetch_lane), prefetch_run};
        end
    end

    // Every memory has address and data registers of its own at its pins,
    // loaded in every cycle, so that only one copy of each word runs between
    // its channel and the selection in the lane region. The controller and
    // the prefetch buffers keep copies of their own beside them.
    logic [63:0] nco_request;
    logic [63:0] code_request;
    logic [47:0] acc_e_request;
    logic [47:0] acc_p_request;
    logic [47:0] acc_l_request;
    logic [63:0] nco_forward;
    logic [63:0] code_forward;
    logic [47:0] acc_e_forward;
    logic [47:0] acc_p_forward;
    logic [47:0] acc_l_forward;

    always_comb begin
        if (writeback_go) begin
            nco_request   = lane_nco[64 * writeback_lane +: 64];
            code_request  = lane_code[64 * writeback_lane +: 64];
            acc_e_request = lane_acc_e[48 * writeback_lane +: 48];
            acc_p_request = lane_acc_p[48 * writeback_lane +: 48];
            acc_l_request = lane_acc_l[48 * writeback_lane +: 48];
        end else begin
            nco_request   = clear_go ? '0 : st_data;
            code_request  = st_data;
            acc_e_request = '0;
            acc_p_request = '0;
            acc_l_request = '0;
        end
    end

    always_ff @(posedge clk) begin
        mem_addr      <= request_addr;
        nco_addr      <= request_addr;
        code_addr     <= request_addr;
        acc_e_addr    <= request_addr;
        acc_p_addr    <= request_addr;
        acc_l_addr    <= request_addr;
        nco_wdata     <= nco_request;
        code_wdata    <= code_request;
        acc_e_wdata   <= acc_e_request;
        acc_p_wdata   <= acc_p_request;
        acc_l_wdata   <= acc_l_request;
        nco_forward   <= nco_request;
        code_forward  <= code_request;
        acc_e_forward <= acc_e_request;
        acc_p_forward <= acc_p_request;
        acc_l_forward <= acc_l_request;
    end

    always_ff @(posedge clk) begin
        if (writeback_go) begin
            nco_mask_select  <= MASK_STATE;
            code_mask_select <= MASK_STATE;
        end else if (clear_go) begin
            nco_mask_select  <= MASK_ENABLE;
        end else if (host_write_go) begin
            nco_mask_select  <= (st_kind == KIND_FREQUENCY) ? MASK_FIELD
                              : (st_kind == KIND_ENABLE)    ? MASK_ENABLE : MASK_ALL;
            code_mask_select <= (st_kind == KIND_OFFSET) ? MASK_FIELD : MASK_ALL;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_1 <= OP_NONE;
            op_2 <= OP_NONE;
        end else begin
            op_1 <= op_0;
            op_2 <= op_1;
        end
    end

    always_ff @(posedge clk) begin
        addr_1 <= mem_addr;
    end

    assign check_landed = op_2 == OP_CHECK;

    // ------------------------------------------------------------------------
    // Running flags and run index
    // ------------------------------------------------------------------------

    logic [LANES-1:0] buffer_valid;
    logic [LANES-1:0] buffer_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= '0;
            run_index <= '0;
        end else if (run_start) begin
            running   <= buffer_valid & buffer_enable;
            run_index <= prefetch_run;
        end else begin
            running   <= running & ~writeback_due;
        end
    end

    // ------------------------------------------------------------------------
    // Prefetch buffers
    // ------------------------------------------------------------------------

    // Every write is applied to a buffer that holds its slot in the cycle in
    // which it reaches the SRAM pins. A read lands two cycles after that, so
    // it leaves alone the fields written while it was in flight.
    // groups: 0 P, 1 F, 2 stream and type, 3 enable, 4 LFSR and C, 5 O, 6 accumulators
    logic [6:0]       written;
    logic [6:0]       request_groups;
    logic [LANES-1:0] holds;
    logic [LANES-1:0] holds_next;
    logic [5:0]       prefetch_run_next;
    logic             prefetch_started_next;

    always_comb begin
        request_groups = '0;
        if (writeback_go) begin
            request_groups = 7'b1010001;
        end else if (clear_go) begin
            request_groups = 7'b0001000;
        end else if (host_write_go) begin
            case (st_kind)
                KIND_NCO:       request_groups = 7'b0001111;
                KIND_CODE:      request_groups = 7'b0110000;
                KIND_FREQUENCY: request_groups = 7'b0000010;
                KIND_OFFSET:    request_groups = 7'b0100000;
                KIND_ENABLE:    request_groups = 7'b0001000;
                default:        request_groups = 7'b1000000;
            endcase
        end
    end

    assign prefetch_run_next     = prefetch_restart ? next_run : prefetch_run;
    assign prefetch_started_next = prefetch_started | prefetch_restart;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            holds_next[l] = prefetch_started_next & (request_addr == {2'(l), prefetch_run_next});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= '0;
            holds   <= '0;
        end else begin
            written <= request_groups;
            holds   <= holds_next;
        end
    end

    // A buffer row is written in the cycle in which its word stands in the
    // read or forward register, which holds it through that cycle. The
    // enables are therefore formed a cycle ahead, from the next values of
    // the controls. The lanes read the buffers only on the edge after
    // run_start, and no row opens on that edge, since the restart at
    // run_start reads every buffer again and makes such a write redundant.
    // A host write requested two cycles before run_start reaches the lanes
    // in that run.

    for (genvar l = 0; l < LANES; l++) begin : g_buffer
        logic [7:0]  slot_next;
        logic        read_issued;
        logic        landing_next;
        logic [6:0]  forward;
        logic [6:0]  forward_next;
        logic [6:0]  in_flight;
        logic [6:0]  in_flight_next;
        logic [6:0]  group_open;
        logic [29:0] phase;
        logic [28:0] frequency;
        logic [3:0]  select;
        logic        enable;
        logic [48:0] code_state;
        logic [14:0] offset;
        logic [47:0] acc_e;
        logic [47:0] acc_p;
        logic [47:0] acc_l;

        assign read_issued = (op_0 == OP_PREFETCH) & holds[l];
        assign forward     = {7{holds[l]}} & written;

        // group enables and valid, a cycle ahead
        assign slot_next      = {2'(l), prefetch_run_next};
        assign landing_next   = (op_1 == OP_PREFETCH) & prefetch_started_next & (addr_1 == slot_next);
        assign forward_next   = {7{holds_next[l]}} & request_groups;
        assign in_flight_next = read_issued ? '0 : in_flight | forward;
        assign group_open     = (forward_next | ({7{landing_next}} & ~in_flight_next)) & {7{~run_start}};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                in_flight       <= '0;
                buffer_valid[l] <= 1'b0;
            end else begin
                in_flight <= in_flight_next;
                if (prefetch_restart) begin
                    buffer_valid[l] <= 1'b0;
                end else if (landing_next) begin
                    buffer_valid[l] <= 1'b1;
                end
            end
        end

        corr_latch_row #(
            .WIDTH (30)
        ) u_phase_row (
            .clk       (clk),
            .enable    (group_open[0]),
            .scan_mode (scan_mode),
            .d         (forward[0] ? nco_forward[29:0] : nco_read[29:0]),
            .q         (phase)
        );

        corr_latch_row #(
            .WIDTH (29)
        ) u_frequency_row (
            .clk       (clk),
            .enable    (group_open[1]),
            .scan_mode (scan_mode),
            .d         (forward[1] ? nco_forward[58:30] : nco_read[58:30]),
            .q         (frequency)
        );

        corr_latch_row #(
            .WIDTH (4)
        ) u_select_row (
            .clk       (clk),
            .enable    (group_open[2]),
            .scan_mode (scan_mode),
            .d         (forward[2] ? nco_forward[62:59] : nco_read[62:59]),
            .q         (select)
        );

        corr_latch_row #(
            .WIDTH (1)
        ) u_enable_row (
            .clk       (clk),
            .enable    (group_open[3]),
            .scan_mode (scan_mode),
            .d         (forward[3] ? nco_forward[63] : nco_read[63]),
            .q         (enable)
        );

        corr_latch_row #(
            .WIDTH (49)
        ) u_code_row (
            .clk       (clk),
            .enable    (group_open[4]),
            .scan_mode (scan_mode),
            .d         (forward[4] ? code_forward[48:0] : code_read[48:0]),
            .q         (code_state)
        );

        corr_latch_row #(
            .WIDTH (15)
        ) u_offset_row (
            .clk       (clk),
            .enable    (group_open[5]),
            .scan_mode (scan_mode),
            .d         (forward[5] ? code_forward[63:49] : code_read[63:49]),
            .q         (offset)
        );

        corr_latch_row #(
            .WIDTH (144)
        ) u_acc_row (
            .clk       (clk),
            .enable    (group_open[6]),
            .scan_mode (scan_mode),
            .d         (forward[6] ? {acc_l_forward, acc_p_forward, acc_e_forward} : {acc_l_read, acc_p_read, acc_e_read}),
            .q         ({acc_l, acc_p, acc_e})
        );

        assign buffer_enable[l] = enable;

        assign load_nco[64 * l +: 64]   = {buffer_valid[l] & enable, select, frequency, phase};
        assign load_code[64 * l +: 64]  = {offset, code_state};
        assign load_acc_e[48 * l +: 48] = acc_e;
        assign load_acc_p[48 * l +: 48] = acc_p;
        assign load_acc_l[48 * l +: 48] = acc_l;
    end

endmodule

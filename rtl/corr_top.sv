// ----------------------------------------------------------------------------
// corr_top.sv  Correlator engine top: ring, replay, host and results
// ----------------------------------------------------------------------------

module corr_top (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fe_clk,
    input  logic        fe_rst_n,
    input  logic        fe_valid,
    input  logic [15:0] fe_data,

    input  logic        apb_pclk,
    input  logic        apb_presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic [63:0] axis_tdata,
    output logic        axis_tvalid,
    input  logic        axis_tready,
    output logic        axis_tlast,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int SLICES = 4;

    logic                     core_rst_n;
    logic                     apb_rst_n;
    logic                     sample_reset_n;
    logic                     fe_side_rst_n;
    logic                     core_side_rst_n;
    logic                     fifo_ready;
    logic                     front_end_ready;

    logic                     sample_valid;
    logic [15:0]              sample_data;
    logic                     sample_lost;
    logic                     transpose_clear;
    logic                     transpose_partial;
    logic                     block_valid;
    logic [255:0]             block_data;

    logic                     read_valid;
    logic [7:0]               read_address;
    logic [7:0]               read_tag;
    logic [255:0]             ram_data;
    logic                     write_hold;
    logic                     head_valid;
    logic [1:0]               head_slot;
    logic                     head_first;
    logic [15:0]              segment_count;
    logic [15:0]              newest_segment;
    logic                     segment_done;
    logic                     sample_gap;
    logic                     overrun;
    logic [1:0]               seq;
    logic [3:0][15:0]         seq_segment;

    logic                     access_valid;
    logic                     access_write;
    logic [11:0]              access_address;
    logic [31:0]              access_wdata;
    logic                     access_done;
    logic [31:0]              access_rdata;
    logic                     access_error;
    logic                     ctrl_enable;
    logic [5:0]               ctrl_runs_m1;
    logic                     drops_clear;
    logic [SLICES-1:0][7:0]   drop_count;

    logic                     st_start;
    logic [1:0]               st_slice;
    logic [3:0]               st_kind;
    logic [7:0]               st_slot;
    logic [63:0]              st_command_data;
    logic                     st_done;
    logic                     st_reject;

    logic [SLICES-1:0]        blk_valid;
    logic [SLICES-1:0][7:0]   blk_tag;
    logic [SLICES-1:0][255:0] blk_data;
    logic [SLICES-1:0]        st_req;
    logic [11:0]              st_addr;
    logic [63:0]              st_data;
    logic [SLICES-1:0]        st_ack;
    logic [SLICES-1:0]        st_rej;
    logic [SLICES-1:0]        res_valid;
    logic [SLICES-1:0]        res_ready;
    logic [SLICES-1:0][159:0] res_data;
    logic [SLICES-1:0]        res_drop;
    logic [SLICES-1:0]        port_valid;
    logic [SLICES-1:0][159:0] port_data;
    logic [SLICES-1:0]        port_drop;
    logic [SLICES-1:0][3:0]   chain_in;
    logic [SLICES-1:0][3:0]   chain_out;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    corr_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (core_rst_n)
    );

    corr_reset_sync u_apb_reset (
        .clk        (apb_pclk),
        .rst_n      (apb_presetn),
        .scan_mode  (scan_mode),
        .rst_n_sync (apb_rst_n)
    );

    // Either reset clears both sides of the sample FIFO at once, so that
    // neither side ever sees the other's pointer jump.
    assign sample_reset_n = rst_n & fe_rst_n;

    corr_reset_sync u_fe_reset (
        .clk        (fe_clk),
        .rst_n      (sample_reset_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (fe_side_rst_n)
    );

    corr_reset_sync u_sample_reset (
        .clk        (clk),
        .rst_n      (sample_reset_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (core_side_rst_n)
    );

    // ------------------------------------------------------------------------
    // Samples into blocks
    // ------------------------------------------------------------------------

    corr_sample_fifo u_sample_fifo (
        .scan_mode       (scan_mode),
        .fe_clk          (fe_clk),
        .fe_rst_n        (fe_side_rst_n),
        .fe_valid        (fe_valid),
        .fe_data         (fe_data),
        .clk             (clk),
        .rst_n           (core_side_rst_n),
        .read_side_ready (fifo_ready),
        .read_enable     (front_end_ready),
        .sample_valid    (sample_valid),
        .sample_data     (sample_data),
        .sample_lost     (sample_lost)
    );

    // The FIFO's read side is cleared by a front-end reset at any time, so its
    // state is resynchronized before the ring acts on it.
    corr_sync u_front_end_ready (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (fifo_ready),
        .q     (front_end_ready)
    );

    corr_transpose u_transpose (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_mode    (scan_mode),
        .clear        (transpose_clear),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .partial      (transpose_partial),
        .block_valid  (block_valid),
        .block_data   (block_data)
    );

    // ------------------------------------------------------------------------
    // Ring, replay and block bus
    // ------------------------------------------------------------------------

    corr_ring u_ring (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_mode         (scan_mode),
        .front_end_ready   (front_end_ready),
        .sample_lost       (sample_lost),
        .transpose_partial (transpose_partial),
        .transpose_clear   (transpose_clear),
        .block_valid       (block_valid),
        .block_data        (block_data),
        .read_valid        (read_valid),
        .read_address      (read_address),
        .write_hold        (write_hold),
        .read_data         (ram_data),
        .head_valid        (head_valid),
        .head_slot         (head_slot),
        .head_first        (head_first),
        .segment_count     (segment_count),
        .newest_segment    (newest_segment),
        .segment_done      (segment_done),
        .sample_gap        (sample_gap)
    );

    corr_replay u_replay (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .enable            (ctrl_enable),
        .runs_m1           (ctrl_runs_m1),
        .segment_count_low (segment_count[2:0]),
        .newest_segment    (newest_segment),
        .segment_done      (segment_done),
        .head_valid        (head_valid),
        .head_slot         (head_slot),
        .head_first        (head_first),
        .write_hold        (write_hold),
        .read_valid        (read_valid),
        .read_address      (read_address),
        .read_tag          (read_tag),
        .seq               (seq),
        .seq_segment       (seq_segment),
        .overrun           (overrun)
    );

    corr_broadcast #(
        .SLICES (SLICES)
    ) u_broadcast (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .read_valid (read_valid),
        .read_tag   (read_tag),
        .ram_data   (ram_data),
        .blk_valid  (blk_valid),
        .blk_tag    (blk_tag),
        .blk_data   (blk_data)
    );

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------

    corr_apb_bridge u_apb_bridge (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_error   (access_error)
    );

    corr_registers u_registers (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_error   (access_error),
        .ctrl_enable    (ctrl_enable),
        .ctrl_runs_m1   (ctrl_runs_m1),
        .overrun        (overrun),
        .sample_gap     (sample_gap),
        .segment_count  (segment_count),
        .drop_count     (drop_count),
        .drops_clear    (drops_clear),
        .st_start       (st_start),
        .st_slice       (st_slice),
        .st_kind        (st_kind),
        .st_slot        (st_slot),
        .st_data        (st_command_data),
        .st_done        (st_done),
        .st_reject      (st_reject)
    );

    corr_state_write #(
        .SLICES (SLICES)
    ) u_state_write (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .start   (st_start),
        .slice   (st_slice),
        .kind    (st_kind),
        .slot    (st_slot),
        .data    (st_command_data),
        .done    (st_done),
        .reject  (st_reject),
        .st_req  (st_req),
        .st_addr (st_addr),
        .st_data (st_data),
        .st_ack  (st_ack),
        .st_rej  (st_rej)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // Port registers beside each slice's result pins
    corr_result_port u_result_port0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (res_valid[0]),
        .res_data   (res_data[0]),
        .res_drop   (res_drop[0]),
        .port_valid (port_valid[0]),
        .port_data  (port_data[0]),
        .port_drop  (port_drop[0])
    );

    corr_result_port u_result_port1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (res_valid[1]),
        .res_data   (res_data[1]),
        .res_drop   (res_drop[1]),
        .port_valid (port_valid[1]),
        .port_data  (port_data[1]),
        .port_drop  (port_drop[1])
    );

    corr_result_port u_result_port2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (res_valid[2]),
        .res_data   (res_data[2]),
        .res_drop   (res_drop[2]),
        .port_valid (port_valid[2]),
        .port_data  (port_data[2]),
        .port_drop  (port_drop[2])
    );

    corr_result_port u_result_port3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .res_valid  (res_valid[3]),
        .res_data   (res_data[3]),
        .res_drop   (res_drop[3]),
        .port_valid (port_valid[3]),
        .port_data  (port_data[3]),
        .port_drop  (port_drop[3])
    );

    corr_result #(
        .SLICES (SLICES)
    ) u_result (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .port_valid  (port_valid),
        .port_data   (port_data),
        .port_drop   (port_drop),
        .res_ready   (res_ready),
        .seq         (seq),
        .seq_segment (seq_segment),
        .drops_clear (drops_clear),
        .drop_count  (drop_count),
        .axis_tdata  (axis_tdata),
        .axis_tvalid (axis_tvalid),
        .axis_tready (axis_tready),
        .axis_tlast  (axis_tlast)
    );

    // ------------------------------------------------------------------------
    // Slices and scan chain
    // ------------------------------------------------------------------------

    assign chain_in[0] = scan_in;

    for (genvar link = 1; link < SLICES; link++) begin : g_lockup
        for (genvar chain = 0; chain < 4; chain++) begin : g_chain
            corr_lockup u_lockup (
                .clk (clk),
                .d   (chain_out[link-1][chain]),
                .q   (chain_in[link][chain])
            );
        end
    end

    assign scan_out = chain_out[SLICES-1];

    corr_slice u_slice0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .blk_valid (blk_valid[0]),
        .blk_data  (blk_data[0]),
        .blk_tag   (blk_tag[0]),
        .st_req    (st_req[0]),
        .st_addr   (st_addr),
        .st_data   (st_data),
        .st_ack    (st_ack[0]),
        .st_rej    (st_rej[0]),
        .res_valid (res_valid[0]),
        .res_ready (res_ready[0]),
        .res_data  (res_data[0]),
        .res_drop  (res_drop[0]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (chain_in[0]),
        .scan_out  (chain_out[0])
    );

    corr_slice u_slice1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .blk_valid (blk_valid[1]),
        .blk_data  (blk_data[1]),
        .blk_tag   (blk_tag[1]),
        .st_req    (st_req[1]),
        .st_addr   (st_addr),
        .st_data   (st_data),
        .st_ack    (st_ack[1]),
        .st_rej    (st_rej[1]),
        .res_valid (res_valid[1]),
        .res_ready (res_ready[1]),
        .res_data  (res_data[1]),
        .res_drop  (res_drop[1]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (chain_in[1]),
        .scan_out  (chain_out[1])
    );

    corr_slice u_slice2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .blk_valid (blk_valid[2]),
        .blk_data  (blk_data[2]),
        .blk_tag   (blk_tag[2]),
        .st_req    (st_req[2]),
        .st_addr   (st_addr),
        .st_data   (st_data),
        .st_ack    (st_ack[2]),
        .st_rej    (st_rej[2]),
        .res_valid (res_valid[2]),
        .res_ready (res_ready[2]),
        .res_data  (res_data[2]),
        .res_drop  (res_drop[2]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (chain_in[2]),
        .scan_out  (chain_out[2])
    );

    corr_slice u_slice3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .blk_valid (blk_valid[3]),
        .blk_data  (blk_data[3]),
        .blk_tag   (blk_tag[3]),
        .st_req    (st_req[3]),
        .st_addr   (st_addr),
        .st_data   (st_data),
        .st_ack    (st_ack[3]),
        .st_rej    (st_rej[3]),
        .res_valid (res_valid[3]),
        .res_ready (res_ready[3]),
        .res_data  (res_data[3]),
        .res_drop  (res_drop[3]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (chain_in[3]),
        .scan_out  (chain_out[3])
    );

endmodule

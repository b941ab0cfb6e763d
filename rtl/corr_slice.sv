// ----------------------------------------------------------------------------
// corr_slice.sv  Correlator slice: lanes, memories and result FIFO
// ----------------------------------------------------------------------------

module corr_slice #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         blk_valid,
    input  logic [255:0] blk_data,
    input  logic [7:0]   blk_tag,

    input  logic         st_req,
    input  logic [11:0]  st_addr,
    input  logic [63:0]  st_data,
    output logic         st_ack,
    output logic         st_rej,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [159:0] res_data,
    output logic         res_drop,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Reset and scan
    // ------------------------------------------------------------------------

    logic rst_n_sync;

    corr_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_n_sync (rst_n_sync)
    );

    // The chains are stitched in the layout.
    logic scan_unused;
    assign scan_unused = scan_en ^ (^scan_in);
    assign scan_out    = 4'b0000;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic         blk_valid_q;
    logic [255:0] blk_data_q;
    logic [7:0]   blk_tag_q;
    logic         st_req_q;
    logic [11:0]  st_addr_q;
    logic [63:0]  st_data_q;
    logic         res_ready_q;

    always_ff @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            blk_valid_q <= 1'b0;
            blk_tag_q   <= '0;
            st_req_q    <= 1'b0;
            res_ready_q <= 1'b0;
        end else begin
            blk_valid_q <= blk_valid;
            blk_tag_q   <= blk_tag;
            st_req_q    <= st_req;
            res_ready_q <= res_ready;
        end
    end

    always_ff @(posedge clk) begin
        blk_data_q <= blk_data;
        st_addr_q  <= st_addr;
        st_data_q  <= st_data;
    end

    // ------------------------------------------------------------------------
    // Run timing
    // ------------------------------------------------------------------------

    logic [5:0] block_index;
    logic       valid_last;
    logic       run_start;
    logic       run_end;

    always_ff @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            block_index <= '0;
            valid_last  <= 1'b0;
        end else begin
            block_index <= blk_valid_q ? block_index + 6'd1 : 6'd0;
            valid_last  <= blk_valid_q;
        end
    end

    assign run_start = blk_valid_q & (block_index == 6'd0);
    assign run_end   = valid_last & ~blk_valid_q;

    // block and seq of each block, kept until its dump
    logic [7:0] block_tag [4];

    always_ff @(posedge clk) begin
        block_tag[0] <= {blk_tag_q[7:6], block_index};
        block_tag[1] <= block_tag[0];
        block_tag[2] <= block_tag[1];
        block_tag[3] <= block_tag[2];
    end

    // ------------------------------------------------------------------------
    // Memories and state writes
    // ------------------------------------------------------------------------

    logic [5:0]           run_index;
    logic [LANES*64-1:0]  load_nco;
    logic [LANES*64-1:0]  load_code;
    logic [LANES*48-1:0]  load_acc_e;
    logic [LANES*48-1:0]  load_acc_p;
    logic [LANES*48-1:0]  load_acc_l;
    logic [LANES*64-1:0]  lane_nco;
    logic [LANES*64-1:0]  lane_code;
    logic [LANES*48-1:0]  lane_acc_e;
    logic [LANES*48-1:0]  lane_acc_p;
    logic [LANES*48-1:0]  lane_acc_l;

    corr_slice_memory #(
        .LANES (LANES)
    ) u_memory (
        .clk        (clk),
        .rst_n      (rst_n_sync),
        .scan_mode  (scan_mode),
        .run_start  (run_start),
        .run_end    (run_end),
        .next_run   (blk_tag_q[5:0]),
        .run_index  (run_index),
        .load_nco   (load_nco),
        .load_code  (load_code),
        .load_acc_e (load_acc_e),
        .load_acc_p (load_acc_p),
        .load_acc_l (load_acc_l),
        .lane_nco   (lane_nco),
        .lane_code  (lane_code),
        .lane_acc_e (lane_acc_e),
        .lane_acc_p (lane_acc_p),
        .lane_acc_l (lane_acc_l),
        .st_req     (st_req_q),
        .st_addr    (st_addr_q),
        .st_data    (st_data_q),
        .st_ack     (st_ack),
        .st_rej     (st_rej)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic                 select_valid;
    logic [LANES-1:0]     dump;
    logic [LANES*144-1:0] dump_sums;

    always_ff @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= blk_valid_q;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [1:0]  stream;
        logic [1:0]  select;
        logic [63:0] planes;

        // block 0 is selected with the stream of the slot being loaded
        assign select = run_start ? load_nco[64 * l + 59 +: 2] : stream;

        always_ff @(posedge clk) begin
            planes <= blk_data_q[64 * select +: 64];
        end

        corr_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n_sync),
            .scan_mode   (scan_mode),
            .load        (run_start),
            .nco_in      (load_nco[64 * l +: 64]),
            .code_in     (load_code[64 * l +: 64]),
            .acc_e_in    (load_acc_e[48 * l +: 48]),
            .acc_p_in    (load_acc_p[48 * l +: 48]),
            .acc_l_in    (load_acc_l[48 * l +: 48]),
            .block_valid (select_valid),
            .planes      (planes),
            .stream      (stream),
            .nco_out     (lane_nco[64 * l +: 64]),
            .code_out    (lane_code[64 * l +: 64]),
            .acc_e_out   (lane_acc_e[48 * l +: 48]),
            .acc_p_out   (lane_acc_p[48 * l +: 48]),
            .acc_l_out   (lane_acc_l[48 * l +: 48]),
            .dump        (dump[l]),
            .dump_sums   (dump_sums[144 * l +: 144])
        );
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    corr_result_fifo #(
        .LANES (LANES)
    ) u_results (
        .clk        (clk),
        .rst_n      (rst_n_sync),
        .scan_mode  (scan_mode),
        .dump       (dump),
        .dump_sums  (dump_sums),
        .dump_block (block_tag[3][5:0]),
        .dump_seq   (block_tag[3][7:6]),
        .run_index  (run_index),
        .res_ready  (res_ready_q),
        .res_valid  (res_valid),
        .res_data   (res_data),
        .res_drop   (res_drop)
    );

endmodule

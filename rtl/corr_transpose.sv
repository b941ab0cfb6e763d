// ----------------------------------------------------------------------------
// corr_transpose.sv  Corner turn of 16 samples into bit planes
// ----------------------------------------------------------------------------

module corr_transpose (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         clear,
    input  logic         sample_valid,
    input  logic [15:0]  sample_data,
    output logic         partial,
    output logic         block_valid,
    output logic [255:0] block_data
);

    logic [3:0] count;
    logic       plane_clk;

    // Sample counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count       <= '0;
            block_valid <= 1'b0;
        end else begin
            block_valid <= sample_valid && !clear && count == 4'd15;
            if (clear) begin
                count <= '0;
            end else if (sample_valid) begin
                count <= count + 4'd1;
            end
        end
    end

    assign partial = count != 4'd0;

    // Bit planes
    corr_clock_gate u_plane_gate (
        .clk       (clk),
        .enable    (sample_valid),
        .scan_mode (scan_mode),
        .gclk      (plane_clk)
    );

    // Each sample enters at n = 15, so the oldest ends at n = 0.
    always_ff @(posedge plane_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_data <= '0;
        end else begin
            for (int plane = 0; plane < 16; plane++) begin
                block_data[16*plane +: 16] <= {sample_data[plane], block_data[16*plane+1 +: 15]};
            end
        end
    end

endmodule

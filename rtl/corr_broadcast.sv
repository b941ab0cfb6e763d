// ----------------------------------------------------------------------------
// corr_broadcast.sv  Block bus from the ring to the four slices
// ----------------------------------------------------------------------------

module corr_broadcast #(
    parameter int SLICES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic                     read_valid,
    input  logic [7:0]               read_tag,
    input  logic [255:0]             ram_data,

    output logic [SLICES-1:0]        blk_valid,
    output logic [SLICES-1:0][7:0]   blk_tag,
    output logic [SLICES-1:0][255:0] blk_data
);

    logic         address_valid;
    logic [7:0]   address_tag;
    logic         read_register_valid;
    logic [7:0]   read_register_tag;
    logic [255:0] read_register;

    // Cycle 0: alongside the ring address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_tag   <= '0;
        end else begin
            address_valid <= read_valid;
            address_tag   <= read_tag;
        end
    end

    // Cycle 1: ring read register at the SRAM pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_register_valid <= 1'b0;
            read_register_tag   <= '0;
            read_register       <= '0;
        end else begin
            read_register_valid <= address_valid;
            read_register_tag   <= address_tag;
            read_register       <= ram_data;
        end
    end

    // Cycle 2: spine register, one copy placed beside each slice. The copies
    // carry keep so that synthesis never merges them into one.
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_spine
        (* keep *) logic         spine_valid;
        (* keep *) logic [7:0]   spine_tag;
        (* keep *) logic [255:0] spine_data;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                spine_valid <= 1'b0;
                spine_tag   <= '0;
                spine_data  <= '0;
            end else begin
                spine_valid <= read_register_valid;
                spine_tag   <= read_register_tag;
                spine_data  <= read_register;
            end
        end

        assign blk_valid[slice] = spine_valid;
        assign blk_tag[slice]   = spine_tag;
        assign blk_data[slice]  = spine_data;
    end

endmodule

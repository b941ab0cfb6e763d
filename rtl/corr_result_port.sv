// ----------------------------------------------------------------------------
// corr_result_port.sv  Result port registers beside one slice
// ----------------------------------------------------------------------------

module corr_result_port (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         res_valid,
    input  logic [159:0] res_data,
    input  logic         res_drop,

    output logic         port_valid,
    output logic [159:0] port_data,
    output logic         port_drop
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_data  <= '0;
            port_drop  <= 1'b0;
        end else begin
            port_valid <= res_valid;
            port_data  <= res_data;
            port_drop  <= res_drop;
        end
    end

endmodule

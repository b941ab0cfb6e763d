// ----------------------------------------------------------------------------
// corr_state_write.sv  State-write handshake to the addressed slice
// ----------------------------------------------------------------------------

module corr_state_write #(
    parameter int SLICES = 4
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    input  logic [1:0]        slice,
    input  logic [3:0]        kind,
    input  logic [7:0]        slot,
    input  logic [63:0]       data,
    output logic              done,
    output logic              reject,

    output logic [SLICES-1:0] st_req,
    output logic [11:0]       st_addr,
    output logic [63:0]       st_data,
    input  logic [SLICES-1:0] st_ack,
    input  logic [SLICES-1:0] st_rej
);

    typedef enum logic [1:0] {
        IDLE,
        SETUP,
        REQUEST,
        RELEASE
    } state_t;

    state_t            state;
    logic [1:0]        target;
    logic [SLICES-1:0] ack_seen;
    logic [SLICES-1:0] rej_seen;

    // Slice answers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_seen <= '0;
            rej_seen <= '0;
        end else begin
            ack_seen <= st_ack;
            rej_seen <= st_rej;
        end
    end

    // Four-phase handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state   <= IDLE;
            target  <= '0;
            st_req  <= '0;
            st_addr <= '0;
            st_data <= '0;
            done    <= 1'b0;
            reject  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state   <= SETUP;
                        target  <= slice;
                        st_addr <= {kind, slot};
                        st_data <= data;
                    end
                end
                SETUP: begin
                    state          <= REQUEST;
                    st_req[target] <= 1'b1;
                end
                REQUEST: begin
                    if (ack_seen[target]) begin
                        state  <= RELEASE;
                        st_req <= '0;
                        reject <= rej_seen[target];
                    end
                end
                RELEASE: begin
                    if (!ack_seen[target]) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule

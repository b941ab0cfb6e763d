// ----------------------------------------------------------------------------
// corr_registers.sv  Host register file in the core clock
// ----------------------------------------------------------------------------

module corr_registers (
    input  logic           clk,
    input  logic           rst_n,

    input  logic           access_valid,
    input  logic           access_write,
    input  logic [11:0]    access_address,
    input  logic [31:0]    access_wdata,
    output logic           access_done,
    output logic [31:0]    access_rdata,
    output logic           access_error,

    output logic           ctrl_enable,
    output logic [5:0]     ctrl_runs_m1,
    input  logic           overrun,
    input  logic           sample_gap,
    input  logic [15:0]    segment_count,
    input  logic [3:0][7:0] drop_count,
    output logic           drops_clear,

    output logic           st_start,
    output logic [1:0]     st_slice,
    output logic [3:0]     st_kind,
    output logic [7:0]     st_slot,
    output logic [63:0]    st_data,
    input  logic           st_done,
    input  logic           st_reject
);

    localparam logic [11:0] ADDR_CTRL       = 12'h000;
    localparam logic [11:0] ADDR_STATUS     = 12'h004;
    localparam logic [11:0] ADDR_SEGMENT    = 12'h008;
    localparam logic [11:0] ADDR_DROPS      = 12'h00c;
    localparam logic [11:0] ADDR_ST_DATA_LO = 12'h010;
    localparam logic [11:0] ADDR_ST_DATA_HI = 12'h014;
    localparam logic [11:0] ADDR_ST_CMD     = 12'h018;

    logic        status_overrun;
    logic        status_sample_gap;
    logic        status_clear_overrun;
    logic        status_clear_gap;
    logic        st_waiting;
    logic [31:0] read_value;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always_comb begin
        // A byte address off a word boundary decodes as an unused address.
        case (access_address)
            ADDR_CTRL:       read_value = {18'd0, ctrl_runs_m1, 7'd0, ctrl_enable};
            ADDR_STATUS:     read_value = {30'd0, status_sample_gap, status_overrun};
            ADDR_SEGMENT:    read_value = {16'd0, segment_count};
            ADDR_DROPS:      read_value = drop_count;
            ADDR_ST_DATA_LO: read_value = st_data[31:0];
            ADDR_ST_DATA_HI: read_value = st_data[63:32];
            ADDR_ST_CMD:     read_value = {16'd0, st_kind, 2'd0, st_slice, st_slot};
            default:         read_value = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    assign status_clear_overrun = access_valid && access_write && access_address == ADDR_STATUS && access_wdata[0];
    assign status_clear_gap     = access_valid && access_write && access_address == ADDR_STATUS && access_wdata[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done  <= 1'b0;
            access_rdata <= '0;
            access_error <= 1'b0;
            ctrl_enable  <= 1'b0;
            ctrl_runs_m1 <= 6'd52;
            drops_clear  <= 1'b0;
            st_start     <= 1'b0;
            st_waiting   <= 1'b0;
            st_slice     <= '0;
            st_kind      <= '0;
            st_slot      <= '0;
            st_data      <= '0;
        end else begin
            access_done <= 1'b0;
            drops_clear <= 1'b0;
            st_start    <= 1'b0;

            if (access_valid && !access_write) begin
                access_done  <= 1'b1;
                access_rdata <= read_value;
                access_error <= 1'b0;
            end

            if (access_valid && access_write) begin
                case (access_address)
                    ADDR_CTRL: begin
                        ctrl_enable  <= access_wdata[0];
                        ctrl_runs_m1 <= access_wdata[13:8];
                    end
                    ADDR_DROPS: begin
                        drops_clear <= 1'b1;
                    end
                    ADDR_ST_DATA_LO: begin
                        st_data[31:0] <= access_wdata;
                    end
                    ADDR_ST_DATA_HI: begin
                        st_data[63:32] <= access_wdata;
                    end
                    ADDR_ST_CMD: begin
                        st_slot    <= access_wdata[7:0];
                        st_slice   <= access_wdata[9:8];
                        st_kind    <= access_wdata[15:12];
                        st_start   <= 1'b1;
                        st_waiting <= 1'b1;
                    end
                    default: ;
                endcase
                if (access_address != ADDR_ST_CMD) begin
                    access_done  <= 1'b1;
                    access_rdata <= '0;
                    access_error <= 1'b0;
                end
            end

            // The command answers only once the slice has acknowledged.
            if (st_waiting && st_done) begin
                st_waiting   <= 1'b0;
                access_done  <= 1'b1;
                access_rdata <= '0;
                access_error <= st_reject;
            end
        end
    end

    // Status, with an event winning over a clear in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_overrun    <= 1'b0;
            status_sample_gap <= 1'b0;
        end else begin
            status_overrun    <= overrun | (status_overrun & ~status_clear_overrun);
            status_sample_gap <= sample_gap | (status_sample_gap & ~status_clear_gap);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// corr_top_xcheck_tb.sv  Four-state check of outputs after each reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module corr_top_xcheck_tb;

    import corr_tb_pkg::*;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk         = 1'b0;
    logic        rst_n       = 1'b0;
    logic        fe_clk      = 1'b0;
    logic        fe_rst_n    = 1'b0;
    logic        fe_valid    = 1'b0;
    logic [15:0] fe_data     = 16'd0;
    logic        apb_pclk    = 1'b0;
    logic        apb_presetn = 1'b0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = 12'd0;
    logic [31:0] apb_pwdata  = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [63:0] axis_tdata;
    logic        axis_tvalid;
    logic        axis_tready = 1'b1;
    logic        axis_tlast;
    logic [3:0]  scan_out;

    corr_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fe_clk      (fe_clk),
        .fe_rst_n    (fe_rst_n),
        .fe_valid    (fe_valid),
        .fe_data     (fe_data),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .axis_tdata  (axis_tdata),
        .axis_tvalid (axis_tvalid),
        .axis_tready (axis_tready),
        .axis_tlast  (axis_tlast),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (4'd0),
        .scan_out    (scan_out)
    );

    always #3.225 clk      = ~clk;
    always #12.219 fe_clk  = ~fe_clk;
    always #10.0 apb_pclk  = ~apb_pclk;

    // ------------------------------------------------------------------------
    // Checks, armed once every reset has acted
    // ------------------------------------------------------------------------

    int  errors    = 0;
    int  packets   = 0;
    bit  armed     = 1'b0;

    task automatic unknown(string name);
        errors++;
        $error("%0t ns: %s is unknown", $realtime, name);
    endtask

    always @(posedge clk) begin
        if (armed) begin
            if ($isunknown(axis_tvalid))
                unknown("axis_tvalid");
            if ($isunknown(axis_tlast))
                unknown("axis_tlast");
            if ($isunknown(scan_out))
                unknown("scan_out");
            if (axis_tvalid === 1'b1 && $isunknown(axis_tdata))
                unknown("axis_tdata");
            if (axis_tvalid === 1'b1 && axis_tready && axis_tlast === 1'b1)
                packets++;
        end
    end

    always @(posedge apb_pclk) begin
        if (armed) begin
            if ($isunknown(apb_pready))
                unknown("apb_pready");
            if ($isunknown(apb_pslverr))
                unknown("apb_pslverr");
            if (apb_pready === 1'b1 && $isunknown(apb_prdata))
                unknown("apb_prdata");
        end
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    logic [31:0] sample_state = 32'h0bad_5eed;

    always @(posedge fe_clk) begin
        sample_state = mix32(sample_state + 32'h9e37_79b9);
        fe_data <= sample_state[15:0];
    end

    task automatic apb_write(logic [11:0] addr, logic [31:0] data);
        @(posedge apb_pclk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b1;
        apb_paddr   <= addr;
        apb_pwdata  <= data;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        do
            @(posedge apb_pclk);
        while (apb_pready !== 1'b1);
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic state_write(int slice, int slot, int kind, logic [63:0] data);
        apb_write(ADDR_DATA_LO, data[31:0]);
        apb_write(ADDR_DATA_HI, data[63:32]);
        apb_write(ADDR_CMD, {16'd0, 4'(kind), 2'd0, 2'(slice), 8'(slot)});
    endtask

    task automatic set_up_channels();
        corr_scoreboard plans;
        plans = new();
        plans.random_state = 32'h1357_9bdf;
        plans.build_sequences();
        for (int s = 0; s < SLICES; s++)
            plans.plan_channel(s, 64 * s, s % 3, s, 29'(1000 * s), 30'd0, 15'd0, 1 + s % 2, 20);
        foreach (plans.plans[i]) begin
            state_write(plans.plans[i].slice, plans.plans[i].slot, KIND_CLEAR, 64'd0);
            state_write(plans.plans[i].slice, plans.plans[i].slot, KIND_CODE, plans.plans[i].code);
            state_write(plans.plans[i].slice, plans.plans[i].slot, KIND_NCO, plans.plans[i].nco);
        end
        apb_write(ADDR_CTRL, 32'h0000_0001);
    endtask

    initial begin
        #400.0;
        apb_presetn = 1'b1;
        fe_rst_n    = 1'b1;
        rst_n       = 1'b1;
        armed       = 1'b1;
        #300.0;
        set_up_channels();
        fe_valid <= 1'b1;

        // Each reset alone, in mid-traffic
        #60000.0;
        fe_rst_n = 1'b0;
        #300.0;
        fe_rst_n = 1'b1;
        #20000.0;
        apb_presetn = 1'b0;
        #300.0;
        apb_presetn = 1'b1;
        #5000.0;
        rst_n = 1'b0;
        #300.0;
        rst_n = 1'b1;
        #1000.0;
        set_up_channels();
        #40000.0;

        $display("%0d packets seen", packets);
        if (packets == 0) begin
            errors++;
            $error("no packet came out, so the data outputs went unchecked");
        end
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL (%0d errors)", errors);
        $finish;
    end

endmodule

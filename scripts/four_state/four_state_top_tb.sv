// ============================================================================
// four_state_top_tb.sv
// Unknown control outputs of desmodium_tof after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_top_tb;

    // ------------------------------------------------------------------------
    // Clocks and reset lengths
    // ------------------------------------------------------------------------

    // Minimum reset lengths are the specification's (core_rst_n and presetn
    // 63 ns, rx_rst_nN 27 ns). Checking starts when the longest has elapsed,
    // while core_rst_n and presetn are still asserted at that instant.
    localparam real CORE_HALF_NS  = 0.4715;
    localparam real RX_HALF_NS    = 1.9995;
    localparam real PCLK_HALF_NS  = 5.0;
    localparam real CORE_RESET_NS = 63.0;
    localparam real APB_RESET_NS  = 63.0;
    localparam real RX_RESET_NS   = 27.0;
    localparam real RUN_NS        = 2000.0;

    reg       core_clk = 1'b0;
    reg       pclk     = 1'b0;
    reg [3:0] rx_clk   = 4'd0;

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(PCLK_HALF_NS) pclk = ~pclk;

    // The lane clocks start at different phases, as recovered clocks do
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_clock
            initial begin
                #(0.3 + 0.9 * lane);
                forever #(RX_HALF_NS) rx_clk[lane] = ~rx_clk[lane];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Device under test, inputs idle
    // ------------------------------------------------------------------------

    reg  [3:0]  rx_rst_n      = 4'd0;
    reg         core_rst_n    = 1'b0;
    reg         presetn       = 1'b0;
    reg  [39:0] lane_data [0:3];
    reg         m_axis_tready = 1'b1;
    reg         apb_psel      = 1'b0;
    reg         apb_penable   = 1'b0;
    reg         apb_pwrite    = 1'b0;
    reg  [11:0] apb_paddr     = 12'd0;
    reg  [31:0] apb_pwdata    = 32'd0;
    reg         scan_clk      = 1'b0;
    reg         scan_mode     = 1'b0;
    reg         scan_en       = 1'b0;
    reg  [19:0] scan_in       = 20'd0;

    wire        m_axis_tvalid;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tlast;
    wire        m_axis_tuser;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        irq;
    wire [19:0] scan_out;

    initial begin
        lane_data[0] = 40'd0;
        lane_data[1] = 40'd0;
        lane_data[2] = 40'd0;
        lane_data[3] = 40'd0;
    end

    desmodium_tof dut (
        .lane0_data    (lane_data[0]),
        .lane1_data    (lane_data[1]),
        .lane2_data    (lane_data[2]),
        .lane3_data    (lane_data[3]),
        .rx_clk0       (rx_clk[0]),
        .rx_clk1       (rx_clk[1]),
        .rx_clk2       (rx_clk[2]),
        .rx_clk3       (rx_clk[3]),
        .rx_rst_n0     (rx_rst_n[0]),
        .rx_rst_n1     (rx_rst_n[1]),
        .rx_rst_n2     (rx_rst_n[2]),
        .rx_rst_n3     (rx_rst_n[3]),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    localparam integer CONTROLS = 6;

    wire [CONTROLS-1:0] control = {
        m_axis_tvalid, m_axis_tlast, m_axis_tuser,
        apb_pready, apb_pslverr, irq
    };

    reg [8*16-1:0] control_name [0:CONTROLS-1];

    initial begin
        control_name[5] = "m_axis_tvalid";
        control_name[4] = "m_axis_tlast";
        control_name[3] = "m_axis_tuser";
        control_name[2] = "apb_pready";
        control_name[1] = "apb_pslverr";
        control_name[0] = "irq";
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    reg          checking = 1'b0;
    integer      samples  = 0;
    integer      unknown  [0:CONTROLS-1];
    real         first_ns [0:CONTROLS-1];
    integer      index;

    initial begin
        for (index = 0; index < CONTROLS; index = index + 1) begin
            unknown[index]  = 0;
            first_ns[index] = -1.0;
        end
    end

    task sample;
        begin
            samples = samples + 1;
            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
                    if (unknown[index] == 0)
                        first_ns[index] = $realtime;
                    unknown[index] = unknown[index] + 1;
                end
            end
        end
    endtask

    // The APB outputs belong to pclk, the stream to core_clk
    always @(negedge core_clk) begin
        if (checking)
            sample;
    end

    always @(negedge pclk) begin
        if (checking)
            sample;
    end

    // ------------------------------------------------------------------------
    // Reset sequence and verdict
    // ------------------------------------------------------------------------

    integer failures;

    initial begin
        $display("FOUR-STATE desmodium_tof: core_rst_n %0.1f ns, presetn %0.1f ns, rx_rst_nN %0.1f ns, run %0.1f ns",
                 CORE_RESET_NS, APB_RESET_NS, RX_RESET_NS, RUN_NS);
        #(RX_RESET_NS);
        rx_rst_n = 4'hF;
        #(CORE_RESET_NS - RX_RESET_NS);
        checking = 1'b1;
        sample;
        core_rst_n = 1'b1;
        presetn    = 1'b1;
        #(RUN_NS - CORE_RESET_NS);
        sample;

        failures = 0;
        for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
            if (unknown[index] != 0) begin
                failures = failures + 1;
                $display("  %-14s unknown in %0d of %0d samples, first at %0.3f ns",
                         control_name[index], unknown[index], samples, first_ns[index]);
            end else begin
                $display("  %-14s known in all %0d samples", control_name[index], samples);
            end
        end
        if (failures == 0)
            $display("FOUR-STATE PASS desmodium_tof %0d outputs", CONTROLS);
        else
            $display("FOUR-STATE FAIL desmodium_tof %0d of %0d outputs unknown after reset", failures, CONTROLS);
        $finish;
    end

endmodule

// ============================================================================
// four_state_lane_tb.sv
// Unknown control outputs of tof_lane after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_lane_tb;

    // ------------------------------------------------------------------------
    // Clocks and reset lengths
    // ------------------------------------------------------------------------

    // Minimum reset lengths are the specification's (core_rst_n 63 ns,
    // rx_rst_n 27 ns). Checking starts when the longer one has elapsed,
    // while both are still asserted at that instant.
    localparam real CORE_HALF_NS  = 0.4715;
    localparam real RX_HALF_NS    = 1.9995;
    localparam real CORE_RESET_NS = 63.0;
    localparam real RX_RESET_NS   = 27.0;
    localparam real RUN_NS        = 2000.0;

    reg core_clk = 1'b0;
    reg rx_clk   = 1'b0;

    always #(CORE_HALF_NS) core_clk = ~core_clk;

    initial begin
        #0.7;
        forever #(RX_HALF_NS) rx_clk = ~rx_clk;
    end

    // ------------------------------------------------------------------------
    // Device under test, inputs idle
    // ------------------------------------------------------------------------

    reg         core_rst_n      = 1'b0;
    reg         rx_rst_n        = 1'b0;
    reg  [39:0] lane_data       = 40'd0;
    reg         mark_release    = 1'b0;
    reg         mark_discard    = 1'b0;
    reg         pass_start      = 1'b0;
    reg         cfg_lane_en     = 1'b1;
    reg  [3:0]  cfg_recip_shift = 4'd8;
    reg         scan_mode       = 1'b0;
    reg         scan_en         = 1'b0;
    reg  [3:0]  scan_in         = 4'd0;

    wire        mark_ready;
    wire        mark_kind;
    wire        mark_freq;
    wire [7:0]  mark_num;
    wire        lane_up;
    wire        pass_busy;
    wire        rd_valid;
    wire        rd_freq;
    wire [63:0] rd_data;
    wire [1:0]  rd_flags;
    wire        sts_locked;
    wire        sts_code_err;
    wire        sts_skip;
    wire        sts_overflow;
    wire [3:0]  scan_out;

    tof_lane dut (
        .rx_clk          (rx_clk),
        .rx_rst_n        (rx_rst_n),
        .lane_data       (lane_data),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .mark_ready      (mark_ready),
        .mark_kind       (mark_kind),
        .mark_freq       (mark_freq),
        .mark_num        (mark_num),
        .mark_release    (mark_release),
        .mark_discard    (mark_discard),
        .lane_up         (lane_up),
        .pass_start      (pass_start),
        .pass_busy       (pass_busy),
        .rd_valid        (rd_valid),
        .rd_freq         (rd_freq),
        .rd_data         (rd_data),
        .rd_flags        (rd_flags),
        .cfg_lane_en     (cfg_lane_en),
        .cfg_recip_shift (cfg_recip_shift),
        .sts_locked      (sts_locked),
        .sts_code_err    (sts_code_err),
        .sts_skip        (sts_skip),
        .sts_overflow    (sts_overflow),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    localparam integer CONTROLS = 8;

    wire [CONTROLS-1:0] control = {
        mark_ready, lane_up, pass_busy, rd_valid,
        sts_locked, sts_code_err, sts_skip, sts_overflow
    };

    reg [8*16-1:0] control_name [0:CONTROLS-1];

    initial begin
        control_name[7] = "mark_ready";
        control_name[6] = "lane_up";
        control_name[5] = "pass_busy";
        control_name[4] = "rd_valid";
        control_name[3] = "sts_locked";
        control_name[2] = "sts_code_err";
        control_name[1] = "sts_skip";
        control_name[0] = "sts_overflow";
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

    always @(negedge core_clk) begin
        if (checking)
            sample;
    end

    // ------------------------------------------------------------------------
    // Reset sequence and verdict
    // ------------------------------------------------------------------------

    integer failures;

    initial begin
        $display("FOUR-STATE tof_lane: core_rst_n %0.1f ns, rx_rst_n %0.1f ns, run %0.1f ns",
                 CORE_RESET_NS, RX_RESET_NS, RUN_NS);
        #(RX_RESET_NS);
        rx_rst_n = 1'b1;
        #(CORE_RESET_NS - RX_RESET_NS);
        checking = 1'b1;
        sample;
        core_rst_n = 1'b1;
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
            $display("FOUR-STATE PASS tof_lane %0d outputs", CONTROLS);
        else
            $display("FOUR-STATE FAIL tof_lane %0d of %0d outputs unknown after reset", failures, CONTROLS);
        $finish;
    end

endmodule

`timescale 1ns / 1ps

// Four-state reset of the routed netlist from an unknown start
module reset_x_tb;
    parameter int LANES = 1;

    // six ring_clk cycles
    localparam realtime RESET_MINIMUM = 48.0;
    localparam int SETTLE_EDGES = 3;
    localparam int RUN_CYCLES = 600;

    // clocks
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always begin
        #0.354 clk = 1'b1;
        #0.355 clk = 1'b0;
    end

    always #4.0 ring_clk = ~ring_clk;

    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    wire  [LANES-1:0] map_ready;
    wire  [LANES-1:0] cp_valid;
    wire  [LANES-1:0] cp_start;
    wire  [32*LANES-1:0] cp_data_i;
    wire  [32*LANES-1:0] cp_data_q;
    wire  [24*LANES-1:0] cp_index;
    wire  ring_out_valid;
    wire  ring_out_start;
    wire  [31:0] ring_out_data;
    wire  [11:0] scan_out;

    augite_cfr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .map_valid      ({LANES{1'b0}}),
        .map_ready      (map_ready),
        .map_data_i     ({16*LANES{1'b0}}),
        .map_data_q     ({16*LANES{1'b0}}),
        .map_index      ({12*LANES{1'b0}}),
        .map_start      ({LANES{1'b0}}),
        .map_profile    ({2*LANES{1'b0}}),
        .cp_valid       (cp_valid),
        .cp_start       (cp_start),
        .cp_data_i      (cp_data_i),
        .cp_data_q      (cp_data_q),
        .cp_index       (cp_index),
        .ring_in_valid  (1'b0),
        .ring_in_start  (1'b0),
        .ring_in_data   (32'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out)
    );

    // resets
    // Both resets are asserted from the start and the edge counts restart at
    // the release. With +no_reset they are never asserted, so the counts run
    // from the start and the outputs must be known and low from the third edge.
    bit in_reset = 1'b1;
    int core_edges = 0;
    int ring_edges = 0;

    always @(posedge clk)
        core_edges++;

    always @(posedge ring_clk)
        ring_edges++;

    initial begin
        if ($test$plusargs("no_reset")) begin
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            in_reset = 1'b0;
        end
        else begin
            #(RESET_MINIMUM);
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            in_reset = 1'b0;
            core_edges = 0;
            ring_edges = 0;
        end
    end

    // core outputs
    int core_checks [2] = '{0, 0};
    int core_misses [2] = '{0, 0};

    always @(negedge clk) begin
        if (core_edges >= SETTLE_EDGES) begin
            core_checks[in_reset]++;
            if ({map_ready, cp_valid, cp_start} !== '0) begin
                core_misses[in_reset]++;
                if (core_misses[0] + core_misses[1] <= 10)
                    $display("%t: map_ready %b cp_valid %b cp_start %b, %0d clk edges %s",
                             $realtime, map_ready, cp_valid, cp_start, core_edges,
                             in_reset ? "into the reset" : "after the release");
            end
        end
    end

    // ring outputs
    int ring_checks [2] = '{0, 0};
    int ring_misses [2] = '{0, 0};

    always @(negedge ring_clk) begin
        if (ring_edges >= SETTLE_EDGES) begin
            ring_checks[in_reset]++;
            if ({ring_out_valid, ring_out_start} !== 2'b00) begin
                ring_misses[in_reset]++;
                if (ring_misses[0] + ring_misses[1] <= 10)
                    $display("%t: ring_out_valid %b ring_out_start %b, %0d ring_clk edges %s",
                             $realtime, ring_out_valid, ring_out_start, ring_edges,
                             in_reset ? "into the reset" : "after the release");
            end
        end
    end

    // verdict
    initial begin
        int misses;
        wait (!in_reset);
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        misses = core_misses[0] + core_misses[1] + ring_misses[0] + ring_misses[1];
        $display("outputs  window             checks  misses");
        $display("core     in reset           %6d  %6d", core_checks[1], core_misses[1]);
        $display("core     after the release  %6d  %6d", core_checks[0], core_misses[0]);
        $display("ring     in reset           %6d  %6d", ring_checks[1], ring_misses[1]);
        $display("ring     after the release  %6d  %6d", ring_checks[0], ring_misses[0]);
        if (misses > 0)
            $error("RESET X FAIL: %0d checks missed", misses);
        else
            $display("RESET X PASS: %0d clk and %0d ring_clk edges after the release", core_edges, ring_edges);
        $finish;
    end
endmodule

`timescale 1ns / 1ps

// Scan shift through all twelve chains of the routed netlist
module scan_shift_tb;
    parameter int LANES = 1;

    `include "scan_chains.svh"

    localparam realtime PERIOD = 10.0;
    localparam int FLUSH_CYCLES = LONGEST_CHAIN;
    localparam int SHIFT_CYCLES = 3 * LONGEST_CHAIN;

    // both clocks in phase
    logic clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    logic [11:0] scan_in = '0;
    wire  [11:0] scan_out;
    wire  [LANES-1:0] map_ready;
    wire  [LANES-1:0] cp_valid;
    wire  [LANES-1:0] cp_start;
    wire  [32*LANES-1:0] cp_data_i;
    wire  [32*LANES-1:0] cp_data_q;
    wire  [24*LANES-1:0] cp_index;
    wire  ring_out_valid;
    wire  ring_out_start;
    wire  [31:0] ring_out_data;

    augite_cfr dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (clk),
        .ring_rst_n     (1'b1),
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
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    logic [CHAINS-1:0] stimulus [SHIFT_CYCLES];
    int flush_mismatches [CHAINS] = '{default: 0};
    int random_mismatches [CHAINS] = '{default: 0};
    int unknown_bits [CHAINS] = '{default: 0};
    int checked_bits [CHAINS] = '{default: 0};
    int power_up_unknown [CHAINS] = '{default: 0};

    initial begin
        string failed;
        failed = "";

        // stimulus, a flush then random bits
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            if (cycle < FLUSH_CYCLES)
                stimulus[cycle] = {CHAINS{cycle[1]}};
            else
                stimulus[cycle] = CHAINS'($urandom);
        end

        // shift and compare
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            scan_in[CHAINS-1:0] = stimulus[cycle];
            @(posedge clk);
            @(negedge clk);

            // A bit shifted in before edge n leaves after edge n + length - 1.
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                logic expected;
                source = cycle + 1 - CHAIN_LENGTH[chain];
                if (source < 0 && $isunknown(scan_out[chain]))
                    power_up_unknown[chain]++;
                if (source >= 0) begin
                    expected = stimulus[source][chain] ^ CHAIN_INVERTS[chain];
                    checked_bits[chain]++;
                    if ($isunknown(scan_out[chain]))
                        unknown_bits[chain]++;
                    else if (scan_out[chain] !== expected && source < FLUSH_CYCLES)
                        flush_mismatches[chain]++;
                    else if (scan_out[chain] !== expected)
                        random_mismatches[chain]++;
                end
            end
        end

        // The power-up column counts unknown bits before the chain was full.
        $display("chain  length  power-up X  checked  flush mismatches  random mismatches  unknown");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d  %6d  %10d  %7d  %16d  %17d  %7d", chain, CHAIN_LENGTH[chain], power_up_unknown[chain],
                     checked_bits[chain], flush_mismatches[chain], random_mismatches[chain], unknown_bits[chain]);
            if (flush_mismatches[chain] + random_mismatches[chain] + unknown_bits[chain] > 0)
                failed = {failed, $sformatf(" %0d", chain)};
        end

        if (failed != "")
            $error("SCAN SHIFT FAIL: chains%s", failed);
        else
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, SHIFT_CYCLES);
        $finish;
    end
endmodule

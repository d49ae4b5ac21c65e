// Cyclic-prefix inserter model for one lane: checks every cp_ sample against the case
module tb_lane_sink #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        cp_valid,
    input  logic        cp_start,
    input  logic [31:0] cp_data_i,
    input  logic [31:0] cp_data_q,
    input  logic [23:0] cp_index
);
    import tb_bench_pkg::*;

    bit active = 1'b0;
    bit suspended = 1'b0;
    bit stray_reported = 1'b0;
    int sample = 0;
    int mismatches = 0;
    symbol_record_t current;
    longint finished = 0;
    longint last_sample_cycle = 0;
    longint cp_start_cycle = 0;
    longint latency = 0;
    longint output_starts [$];
    longint output_last_tones [$];

    // Drops what is in flight, as rst_n does.
    function automatic void flush();
        active = 1'b0;
        in_flight.delete();
    endfunction

    function automatic bit idle();
        return !active && in_flight.size() == 0;
    endfunction

    function automatic void compare(int position, logic [31:0] value);
        logic [43:0] wanted;
        if (current.symbol < 0) begin
            if (position != bitrev12(sample))
                mismatches++;
            return;
        end
        wanted = expected[LANE][current.symbol*TONES + sample];
        if (wanted[43:32] != 12'(position)) begin
            mismatches++;
            if (mismatches <= 4)
                fail($sformatf("lane %0d symbol %0d sample %0d: position %0d, expected %0d",
                               LANE, current.symbol, sample, position, wanted[43:32]));
        end else if (wanted[31:0] !== value) begin
            mismatches++;
            if (mismatches <= 4 && !current.must_differ)
                fail($sformatf("lane %0d symbol %0d sample %0d (position %0d): %08h, expected %08h",
                               LANE, current.symbol, sample, position, value, wanted[31:0]));
        end
    endfunction

    function automatic void finish_symbol();
        longint symbol_cycles;
        symbol_cycles = cycle - current.last_tone;
        if (symbol_cycles > worst_symbol_cycles)
            worst_symbol_cycles = symbol_cycles;
        if (symbol_cycles > SYMBOL_LIMIT)
            fail($sformatf("lane %0d symbol %0d took %0d cycles from its last tone to its last sample",
                           LANE, current.symbol, symbol_cycles));
        if (current.must_differ && mismatches == 0)
            fail($sformatf("lane %0d symbol %0d equals its expected output after a table change", LANE, current.symbol));
        else if (!current.must_differ && mismatches > 0)
            fail($sformatf("lane %0d symbol %0d: %0d of 4096 samples wrong", LANE, current.symbol, mismatches));
        finished++;
        if (trace_symbols)
            note($sformatf("lane %0d symbol %0d out, %0d cycles, %0d wrong", LANE, current.symbol, symbol_cycles, mismatches));
        last_sample_cycle = cycle;
        active = 1'b0;
    endfunction

    // Outputs are read at the falling edge, half a cycle after they change. While the
    // core is being reset they are only checked to be quiet.
    always @(negedge clk) begin
        if (suspended) begin
            active = 1'b0;
        end else if (cp_valid) begin
            if (cp_start) begin
                if (active)
                    fail($sformatf("lane %0d: cp_start at sample %0d of a symbol", LANE, sample));
                if (in_flight.size() == 0) begin
                    fail($sformatf("lane %0d: output with no symbol in flight", LANE));
                    current = '{symbol: -1, source: -1, last_tone: cycle, clean: 1'b0, iterations: 0, count: 0, profile: 0,
                                step: '0, clip: '0, must_differ: 1'b0};
                end else begin
                    current = in_flight.pop_front();
                end
                active = 1'b1;
                stray_reported = 1'b0;
                sample = 0;
                mismatches = 0;
                cp_start_cycle = cycle;
                output_starts.push_back(cycle);
                output_last_tones.push_back(current.last_tone);
                latency = cycle - current.last_tone;
                if (latency > worst_latency_cycles)
                    worst_latency_cycles = latency;
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("lane %0d symbol %0d: latency %0d cycles", LANE, current.symbol, latency));
                if (current.clean)
                    clean_latencies.push_back('{record: current, latency: latency});
            end else if (!active && !stray_reported) begin
                fail($sformatf("lane %0d: cp_valid without cp_start", LANE));
                stray_reported = 1'b1;
            end
            if (active) begin
                compare(int'(cp_index[11:0]), {cp_data_q[15:0], cp_data_i[15:0]});
                sample++;
                compare(int'(cp_index[23:12]), {cp_data_q[31:16], cp_data_i[31:16]});
                sample++;
                if (sample == TONES)
                    finish_symbol();
            end
        end else begin
            stray_reported = 1'b0;
            if (cp_start)
                fail($sformatf("lane %0d: cp_start without cp_valid", LANE));
            if (active) begin
                fail($sformatf("lane %0d symbol %0d: cp_valid fell at sample %0d", LANE, current.symbol, sample));
                active = 1'b0;
            end
        end
    end

endmodule

// Shared state of the augite_cfr testbench: failures, case data and symbols in flight
package tb_bench_pkg;

    localparam int LANES = 2;
    localparam int TONES = 4096;
    localparam int MOST_SYMBOLS = 8;
    localparam int TABLE_WORDS = 896;

    // limits from the specification's cycle budget
    localparam int SYMBOL_LIMIT = 25200;
    localparam int LATENCY_LIMIT = 24000;

    // A pass reads tone n of every quarter in its cycle n, and output sample 0 of the
    // transform depends on every tone, so the first output cannot leave before pass
    // cycle 1024 and the last one before cycle 3071. The gap figure subtracts this
    // bound from the time that one iteration adds, which makes it an upper bound.
    localparam int PASS_LOWER_BOUND = 3071;

    // failures
    int failures = 0;
    int failures_printed = 0;

    function automatic void fail(string text);
        failures++;
        if (failures_printed < 200) begin
            $display("FAIL %0t ps: %s", $time, text);
            failures_printed++;
        end
    endfunction

    function automatic void note(string text);
        $display("NOTE %0t ps: %s", $time, text);
    endfunction

    bit trace_symbols = 1'b0;

    // clk cycles since the start
    longint cycle = 0;

    // lanes that must not take a map_start now
    bit [LANES-1:0] refuse_start = '1;

    // case data
    string case_folder = "";
    logic [63:0] tables [TABLE_WORDS];
    logic [31:0] registers [16];
    logic [31:0] tones [LANES][MOST_SYMBOLS*TONES];
    logic [7:0] profiles [LANES][MOST_SYMBOLS];
    logic [43:0] expected [LANES][MOST_SYMBOLS*TONES];
    logic [7:0] overruns [LANES][MOST_SYMBOLS];
    int symbols [LANES];

    // $readmemh fills whole arrays only
    logic [7:0] byte_buffer [MOST_SYMBOLS];
    logic [31:0] word_buffer [MOST_SYMBOLS*TONES];
    logic [43:0] sample_buffer [MOST_SYMBOLS*TONES];

    function automatic void load_case(string folder);
        case_folder = folder;
        $readmemh({folder, "/tables.hex"}, tables);
        $readmemh({folder, "/registers.hex"}, registers);
        for (int lane = 0; lane < LANES; lane++) begin
            foreach (byte_buffer[number])
                byte_buffer[number] = 8'hff;
            $readmemh($sformatf("%s/profiles_L%0d.hex", folder, lane), byte_buffer);
            foreach (byte_buffer[number])
                profiles[lane][number] = byte_buffer[number];
            foreach (byte_buffer[number])
                byte_buffer[number] = 8'h00;
            $readmemh($sformatf("%s/overruns_L%0d.hex", folder, lane), byte_buffer);
            foreach (byte_buffer[number])
                overruns[lane][number] = byte_buffer[number];
            $readmemh($sformatf("%s/tones_L%0d.hex", folder, lane), word_buffer);
            foreach (word_buffer[number])
                tones[lane][number] = word_buffer[number];
            $readmemh($sformatf("%s/expected_L%0d.hex", folder, lane), sample_buffer);
            foreach (sample_buffer[number])
                expected[lane][number] = sample_buffer[number];
            symbols[lane] = 0;
            while (symbols[lane] < MOST_SYMBOLS && profiles[lane][symbols[lane]] != 8'hff)
                symbols[lane]++;
            if (symbols[lane] == 0)
                fail($sformatf("case %s has no symbols for lane %0d", folder, lane));
        end
    endfunction

    // configuration fields of the case
    function automatic int case_iterations();
        return registers[1][2:0] > 4 ? 4 : int'(registers[1][2:0]);
    endfunction

    function automatic int case_count(int profile);
        int count = int'(registers[8 + profile][23:16]);
        return count > 128 ? 128 : count;
    endfunction

    function automatic int map_tone(int profile, int rank);
        return int'(tables[768 + rank][16*profile +: 12]);
    endfunction

    // symbols that left the mapper port and wait for their output
    typedef struct {
        int symbol;
        longint last_tone;
        bit clean;
        int iterations;
        int count;
        int profile;
        bit must_differ;
    } symbol_record_t;

    symbol_record_t in_flight [LANES][$];

    // figures
    longint worst_symbol_cycles = 0;
    longint worst_latency_cycles = 0;
    longint clean_latency [LANES][string];
    int clean_profile [LANES][string];

    function automatic string timing_key(int iterations, int count);
        return $sformatf("%0d/%0d", iterations, count);
    endfunction

    function automatic int bitrev12(int value);
        int result = 0;
        for (int bit_index = 0; bit_index < 12; bit_index++)
            result |= ((value >> bit_index) & 1) << (11 - bit_index);
        return result;
    endfunction

endpackage

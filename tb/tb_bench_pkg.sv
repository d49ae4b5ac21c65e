// Shared state of the augite_cfr testbench: failures, case data and symbols in flight
package tb_bench_pkg;

    localparam int LANES = 1;
    localparam int TONES = 4096;
    localparam int MOST_SYMBOLS = 8;
    localparam int TABLE_WORDS = 896;

    // limits from the specification's cycle budget
    localparam int SYMBOL_LIMIT = 25200;
    localparam int LATENCY_LIMIT = 24000;
    localparam int GAP_LIMIT = 1100;

    // cycles from a pass's first sample into the transform to the peak search's result
    localparam int PASS_CYCLES = 3107;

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
    int first_of_file [2];

    // $readmemh fills whole arrays only
    logic [7:0] byte_buffer [MOST_SYMBOLS];
    logic [31:0] word_buffer [MOST_SYMBOLS*TONES];
    logic [43:0] sample_buffer [MOST_SYMBOLS*TONES];

    // The files of lanes first_file to last_file of a case, one after the other, feed
    // lane 0. The model's output does not depend on the lane number.
    function automatic void load_case(string folder, int first_file = 0, int last_file = 0);
        int lane;
        int count;
        case_folder = folder;
        lane = 0;
        symbols[lane] = 0;
        $readmemh({folder, "/tables.hex"}, tables);
        $readmemh({folder, "/registers.hex"}, registers);
        for (int file = first_file; file <= last_file; file++) begin
            first_of_file[file] = symbols[lane];
            foreach (byte_buffer[number])
                byte_buffer[number] = 8'hff;
            $readmemh($sformatf("%s/profiles_L%0d.hex", folder, file), byte_buffer);
            count = 0;
            while (count < MOST_SYMBOLS && byte_buffer[count] != 8'hff)
                count++;
            if (count == 0 || symbols[lane] + count > MOST_SYMBOLS) begin
                fail($sformatf("case %s lane %0d has %0d symbols, %0d already loaded", folder, file, count, symbols[lane]));
                continue;
            end
            for (int symbol = 0; symbol < count; symbol++)
                profiles[lane][symbols[lane] + symbol] = byte_buffer[symbol];
            foreach (byte_buffer[number])
                byte_buffer[number] = 8'h00;
            $readmemh($sformatf("%s/overruns_L%0d.hex", folder, file), byte_buffer);
            for (int symbol = 0; symbol < count; symbol++)
                overruns[lane][symbols[lane] + symbol] = byte_buffer[symbol];
            $readmemh($sformatf("%s/tones_L%0d.hex", folder, file), word_buffer);
            for (int number = 0; number < count * TONES; number++)
                tones[lane][symbols[lane] * TONES + number] = word_buffer[number];
            $readmemh($sformatf("%s/expected_L%0d.hex", folder, file), sample_buffer);
            for (int number = 0; number < count * TONES; number++)
                expected[lane][symbols[lane] * TONES + number] = sample_buffer[number];
            symbols[lane] += count;
        end
        for (int symbol = symbols[lane]; symbol < MOST_SYMBOLS; symbol++)
            profiles[lane][symbol] = 8'hff;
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

    // Symbols that left the mapper port and wait for their output. The bench keeps
    // one queue, not one for each lane, because the simulator keeps only the last
    // entry of a queue in an array of one.
    typedef struct {
        int symbol;
        int source;
        longint last_tone;
        bit clean;
        int iterations;
        int count;
        int profile;
        logic [31:0] step;
        logic [15:0] clip;
        bit must_differ;
    } symbol_record_t;

    symbol_record_t in_flight [$];

    // figures
    longint worst_symbol_cycles = 0;
    longint worst_latency_cycles = 0;

    // latencies of symbols sent to an idle lane, for the gap
    typedef struct {
        symbol_record_t record;
        longint latency;
    } clean_latency_t;

    clean_latency_t clean_latencies [$];

    function automatic int bitrev12(int value);
        int result = 0;
        for (int bit_index = 0; bit_index < 12; bit_index++)
            result |= ((value >> bit_index) & 1) << (11 - bit_index);
        return result;
    endfunction

endpackage

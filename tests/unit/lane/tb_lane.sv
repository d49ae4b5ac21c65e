// Lane testbench: one cfr_lane with models of the shared map and kernel units
`timescale 1ps/1ps

module tb_lane;

    localparam int LANE = 0;
    localparam int BUILD_BUDGET = 600;
    localparam int PASS_BUDGET = 3150;
    localparam int GAP_BUDGET = 1080;
    localparam int GAP_LIMIT = 1100;
    localparam int SYMBOL_BUDGET = 20700;
    localparam int SYMBOL_LIMIT = 25200;
    localparam int LATENCY_BUDGET = 22000;
    localparam int LATENCY_LIMIT = 24000;

    // clock, 709 ps
    logic clk = 1'b0;
    always begin
        #354 clk = 1'b1;
        #355 clk = 1'b0;
    end

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // lane ports
    logic             reset;
    logic             map_valid;
    logic             map_ready;
    logic [15:0]      map_data_i;
    logic [15:0]      map_data_q;
    logic [11:0]      map_index;
    logic             map_start;
    logic [1:0]       map_profile;
    logic             cp_valid;
    logic             cp_start;
    logic [31:0]      cp_data_i;
    logic [31:0]      cp_data_q;
    logic [23:0]      cp_index;
    logic             config_current;
    logic             lane_enable;
    logic             tables_valid;
    logic [2:0]       iterations;
    logic [15:0]      step;
    logic [3:0][15:0] clip;
    logic [3:0][7:0]  count;
    logic             shared_slot;
    logic             kernel_request;
    logic [7:0]       kernel_address;
    logic [15:0]      kernel_step;
    logic             kernel_half;
    logic             kernel_weight_valid;
    logic [31:0]      kernel_weight;
    logic             map_read;
    logic [6:0]       map_word;
    logic [1:0]       map_read_profile;
    logic             map_tone_valid;
    logic [11:0]      map_tone;
    logic             table_write;
    logic [2:0]       table_space;
    logic [7:0]       table_address;
    logic [63:0]      table_data;
    logic             idle;
    logic [15:0]      symbols_dropped;
    logic [15:0]      map_overruns;
    logic [15:0]      symbols_done;

    cfr_lane #(
        .LANE (LANE)
    ) dut (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .map_valid           (map_valid),
        .map_ready           (map_ready),
        .map_data_i          (map_data_i),
        .map_data_q          (map_data_q),
        .map_index           (map_index),
        .map_start           (map_start),
        .map_profile         (map_profile),
        .cp_valid            (cp_valid),
        .cp_start            (cp_start),
        .cp_data_i           (cp_data_i),
        .cp_data_q           (cp_data_q),
        .cp_index            (cp_index),
        .config_current      (config_current),
        .lane_enable         (lane_enable),
        .tables_valid        (tables_valid),
        .iterations          (iterations),
        .step                (step),
        .clip                (clip),
        .count               (count),
        .shared_slot         (shared_slot),
        .kernel_request      (kernel_request),
        .kernel_address      (kernel_address),
        .kernel_step         (kernel_step),
        .kernel_half         (kernel_half),
        .kernel_weight_valid (kernel_weight_valid),
        .kernel_weight       (kernel_weight),
        .map_read            (map_read),
        .map_word            (map_word),
        .map_read_profile    (map_read_profile),
        .map_tone_valid      (map_tone_valid),
        .map_tone            (map_tone),
        .table_write         (table_write),
        .table_space         (table_space),
        .table_address       (table_address),
        .table_data          (table_data),
        .idle                (idle),
        .symbols_dropped     (symbols_dropped),
        .map_overruns        (map_overruns),
        .symbols_done        (symbols_done)
    );

    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // shared units

    always @(posedge clk) begin
        if (reset)
            shared_slot <= 1'b0;
        else
            shared_slot <= !shared_slot;
    end

    always @(posedge clk) begin
        if (!reset && map_read && shared_slot != LANE[0])
            fail("map read outside the lane's slot");
        if (!reset && kernel_request && shared_slot != LANE[0])
            fail("kernel request outside the lane's slot");
    end

    cfr_map_unit #(
        .LANES (1)
    ) u_map_unit (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (1'b0),
        .shared_slot      (shared_slot),
        .map_read         (map_read),
        .map_word         (map_word),
        .map_read_profile (map_read_profile),
        .map_tone_valid   (map_tone_valid),
        .map_tone         (map_tone),
        .table_write      (table_write),
        .table_space      (table_space),
        .table_address    (table_address),
        .table_data       (table_data)
    );

    cfr_kernel_unit #(
        .LANES (1)
    ) u_kernel_unit (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .shared_slot         (shared_slot),
        .kernel_request      (kernel_request),
        .kernel_address      (kernel_address),
        .kernel_half         (kernel_half),
        .kernel_step         (kernel_step),
        .kernel_weight_valid (kernel_weight_valid),
        .kernel_weight       (kernel_weight),
        .table_write         (table_write),
        .table_space         (table_space),
        .table_address       (table_address),
        .table_data          (table_data)
    );

    // Tables: twiddle words 0..255, phase 256..511, kernel 512..767, map 768..895
    // (the layout of the case files).
    logic [11:0] map_table [4][128];
    logic [63:0] table_words [896];

    task automatic load_tables();
        for (int w = 0; w < 128; w++)
            table_words[768 + w] = {4'd0, map_table[3][w], 4'd0, map_table[2][w],
                                    4'd0, map_table[1][w], 4'd0, map_table[0][w]};
        for (int w = 0; w < 896; w++) begin
            @(negedge clk);
            table_write = 1'b1;
            table_space = w < 256 ? 3'd1 : w < 512 ? 3'd2 : w < 768 ? 3'd3 : 3'd4;
            table_address = 8'(w);
            table_data = table_words[w];
        end
        @(negedge clk);
        table_write = 1'b0;
    endtask

    // standard octant table and a flat kernel
    task automatic standard_tables();
        for (int w = 0; w < 256; w++) begin
            logic [31:0] entry [2];
            for (int h = 0; h < 2; h++) begin
                real angle;
                int re;
                int im;
                angle = 2.0 * 3.14159265358979323846 * real'(2 * w + h) / 4096.0;
                re = int'($floor(16384.0 * $cos(angle) + 0.5));
                im = int'($floor(16384.0 * $sin(angle) + 0.5));
                entry[h] = {16'(im), 16'(re)};
            end
            table_words[w] = {entry[1], entry[0]};
            table_words[256 + w] = {entry[1], entry[0]};
            table_words[512 + w] = {16'd0, 16'd6000, 16'd0, 16'd6000};
        end
    endtask

    // ------------------------------------------------------------------
    // expected symbols

    class symbol_t;
        logic [31:0] tones [4096];
        int          profile;
        int          iterations;
        int          count;
        int          list_tone [];
        int          list_rank [];
        bit          late [];
        bit          overrun;
        longint      last_tone_cycle;
        int          number;
    endclass

    function automatic logic [31:0] delta(input int tone, input int rank);
        logic [15:0] i;
        logic [15:0] q;
        i = 16'(tone) ^ 16'(rank << 9);
        q = 16'(tone + 7 * rank + 1);
        return {q, i};
    endfunction

    function automatic logic [31:0] value_after(input int tone, input int rank, input int passes);
        logic [31:0] d;
        d = delta(tone, rank);
        return {16'(passes * d[31:16]), 16'(passes * d[15:0])};
    endfunction

    // list in merge order and the fetch rule for late values
    function automatic void build_list(symbol_t s);
        int n;
        int c [];
        longint f [];
        s.list_tone = new[s.count];
        s.list_rank = new[s.count];
        n = 0;
        for (int key = 0; key < 4096; key++) begin
            int tone;
            tone = (key & 3) * 1024 + (key >> 2);
            for (int k = 0; k < s.count; k++)
                if (int'(map_table[s.profile][k]) == tone) begin
                    s.list_tone[n] = tone;
                    s.list_rank[n] = k;
                    n++;
                end
        end
        c = new[2 * s.count];
        f = new[2 * s.count];
        s.late = new[2 * s.count];
        s.overrun = 1'b0;
        for (int r = 0; r < 2 * s.count; r++) begin
            c[r] = (s.list_tone[r % s.count] & 1023) + 1024 * (r / s.count);
            f[r] = r == 0 ? -16 : f[r-1] + 1;
            if (f[r] < -16)
                f[r] = -16;
            if (r >= 16 && f[r] < c[r-16] + 1)
                f[r] = c[r-16] + 1;
            s.late[r] = f[r] + 2 > c[r];
            if (s.late[r])
                s.overrun = 1'b1;
        end
    endfunction

    // The spectrum that pass p of a symbol gives the transform in half h. With
    // the real updater the values of reserved tones are not known here.
    function automatic logic [31:0] merged_tone(symbol_t s, int tone, int pass, int half,
                                                output bit known);
        known = 1'b1;
        for (int j = 0; j < s.count; j++)
            if (s.list_tone[j] == tone) begin
                if (s.late[j + half * s.count])
                    return 32'd0;
`ifdef REAL_UNITS
                known = 1'b0;
                return 32'd0;
`else
                return value_after(tone, s.list_rank[j], pass);
`endif
            end
        return s.tones[tone];
    endfunction

    symbol_t pass_queue [$];
    symbol_t output_queue [$];
    int      symbol_number = 0;
    int      expected_drops = 0;
    int      expected_overruns = 0;
    int      symbols_out = 0;
    int      symbols_complete = 0;
    int      final_passes_started = 0;
    int      final_passes_ended = 0;

    // ------------------------------------------------------------------
    // mapper and the reference for the packer's rules

    typedef struct {
        logic [31:0] data;
        int          index;
        logic        start;
        logic [1:0]  profile;
    } beat_t;

    beat_t   beats [$];
    int      valid_gap_percent = 0;
    bit      reference_receiving = 1'b0;
    bit      reference_ignoring = 1'b0;
    int      reference_expected = 0;
    symbol_t reference_symbol;

    function automatic bit permitted();
        return config_current && lane_enable && tables_valid;
    endfunction

    function automatic void open_symbol(beat_t beat);
        reference_symbol = new();
        reference_symbol.profile = int'(beat.profile);
        reference_symbol.iterations = int'(iterations);
        reference_symbol.count = int'(count[beat.profile]);
        reference_symbol.tones[0] = beat.data;
        reference_symbol.number = symbol_number;
        symbol_number++;
        reference_receiving = 1'b1;
        reference_ignoring = 1'b0;
        reference_expected = 1;
    endfunction

    function automatic void accept(beat_t beat);
        bit start_tone;
        start_tone = beat.start && beat.index == 0;
        if (reference_receiving) begin
            if (!beat.start && beat.index == reference_expected) begin
                reference_symbol.tones[beat.index] = beat.data;
                if (beat.index == 4095) begin
                    reference_symbol.last_tone_cycle = cycle;
                    build_list(reference_symbol);
                    if (reference_symbol.overrun)
                        expected_overruns++;
                    pass_queue.push_back(reference_symbol);
                    output_queue.push_back(reference_symbol);
                    symbols_complete++;
                    reference_receiving = 1'b0;
                end else begin
                    reference_expected++;
                end
            end else begin
                expected_drops++;
                if (start_tone && permitted()) begin
                    open_symbol(beat);
                end else begin
                    reference_receiving = 1'b0;
                    reference_ignoring = 1'b1;
                end
            end
        end else if (start_tone) begin
            open_symbol(beat);
        end else if (!reference_ignoring) begin
            expected_drops++;
            reference_ignoring = 1'b1;
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            map_valid <= 1'b0;
        end else begin
            check_admission();
            if (map_valid && map_ready) begin
                accept(beats.pop_front());
            end
            if (beats.size() > 0 && (map_valid && !map_ready || $urandom_range(99) >= valid_gap_percent)) begin
                map_valid <= 1'b1;
                map_data_i <= beats[0].data[15:0];
                map_data_q <= beats[0].data[31:16];
                map_index <= 12'(beats[0].index);
                map_start <= beats[0].start;
                map_profile <= beats[0].profile;
            end else begin
                map_valid <= 1'b0;
                map_data_i <= 16'hxxxx;
                map_data_q <= 16'hxxxx;
                map_index <= 12'hxxx;
                map_start <= 1'bx;
                map_profile <= 2'bxx;
            end
        end
    end

    // tones of a symbol, with optional faults: the tone at index cut is
    // replaced by a start tone (cut >= 0), or an index is repeated
    task automatic queue_symbol(input int profile, input int seed, input int first = 0, input int last = 4095);
        beat_t beat;
        for (int t = first; t <= last; t++) begin
            beat.data = {16'($urandom()), 16'($urandom())};
            beat.index = t;
            beat.start = t == 0;
            beat.profile = t == 0 ? 2'(profile) : 2'($urandom());
            beats.push_back(beat);
        end
    endtask

    task automatic queue_beat(input int index, input logic start, input int profile);
        beat_t beat;
        beat.data = {16'($urandom()), 16'($urandom())};
        beat.index = index;
        beat.start = start;
        beat.profile = 2'(profile);
        beats.push_back(beat);
    endtask

    // ------------------------------------------------------------------
    // transform input: every pass, both halves

    int      pass_cycle = -1;
    int      pass_number = 0;
    symbol_t pass_symbol;

    always @(posedge clk) begin
        if (reset) begin
            pass_cycle <= -1;
            pass_number <= 0;
        end else if (dut.transform_in_valid) begin
            int k;
            int p;
            k = dut.transform_in_first ? 0 : pass_cycle + 1;
            p = pass_number;
            if (!dut.transform_in_first && pass_cycle < 0)
                fail("transform input without its first cycle");
            if (k == 0) begin
                if (pass_queue.size() == 0) begin
                    fail("pass without a symbol");
                    pass_symbol = null;
                end else begin
                    pass_symbol = pass_queue[0];
                end
            end
            if (pass_symbol != null) begin
                if (dut.transform_in_final != (p == pass_symbol.iterations))
                    fail($sformatf("symbol %0d pass %0d: final flag %0b", pass_symbol.number, p,
                                   dut.transform_in_final));
                for (int q = 0; q < 4; q++) begin
                    int tone;
                    logic [31:0] want;
                    bit known;
                    tone = (k & 1023) + 1024 * q;
                    want = merged_tone(pass_symbol, tone, p, k / 1024, known);
                    if (known && dut.transform_in_tone[q] !== want)
                        fail($sformatf("symbol %0d pass %0d cycle %0d tone %0d: %h, expected %h",
                                       pass_symbol.number, p, k, tone, dut.transform_in_tone[q], want));
                end
            end
            pass_cycle <= k;
            if (k == 2047) begin
                pass_cycle <= -1;
                if (pass_symbol != null && p == pass_symbol.iterations) begin
                    void'(pass_queue.pop_front());
                    pass_number <= 0;
                end else begin
                    pass_number <= p + 1;
                end
            end
        end else if (pass_cycle >= 0) begin
            fail("gap inside a pass at the transform input");
            pass_cycle <= -1;
        end
    end

    // ------------------------------------------------------------------
    // output port and the cycle figures

    int      output_cycle = -1;
    logic [31:0] output_sample [4096];
    bit      output_seen [4096];
    longint  worst_latency = 0;
    longint  worst_symbol = 0;
    longint  worst_symbol_build = 0;
    longint  worst_pass = 0;
    longint  worst_gap = 0;
    longint  worst_build = 0;
    longint  build_start_cycle = 0;
    longint  symbol_build_cycle [$];
    longint  last_first_read = 0;
    longint  last_search = 0;
    bit      search_seen = 1'b0;

    function automatic logic [11:0] bitrev12(input logic [11:0] value);
        for (int i = 0; i < 12; i++)
            bitrev12[i] = value[11-i];
    endfunction

    task automatic check_symbol(symbol_t s);
`ifndef REAL_UNITS
        for (int t = 0; t < 4096; t++) begin
            logic [31:0] want;
            bit known;
            want = merged_tone(s, t, s.iterations, 0, known);
            if (!output_seen[t])
                fail($sformatf("symbol %0d: no output at position %0d", s.number, t));
            else if (output_sample[t] !== want)
                fail($sformatf("symbol %0d position %0d: %h, expected %h", s.number, t,
                               output_sample[t], want));
        end
`endif
    endtask

    always @(posedge clk) begin
        if (reset) begin
            output_cycle <= -1;
        end else if (cp_valid) begin
            int c;
            longint latency;
            longint symbol_time;
            longint build_time;
            c = cp_start ? 0 : output_cycle + 1;
            if (!cp_start && output_cycle < 0)
                fail("cp_valid without cp_start");
            if (c == 0) begin
                for (int t = 0; t < 4096; t++)
                    output_seen[t] = 1'b0;
                if (output_queue.size() == 0)
                    fail("output without a symbol");
                else begin
                    latency = cycle - output_queue[0].last_tone_cycle;
                    if (latency > worst_latency)
                        worst_latency = latency;
                end
            end
            if (case_mode) begin
                logic [43:0] sample_a;
                logic [43:0] sample_b;
                sample_a = {cp_index[11:0], cp_data_q[15:0], cp_data_i[15:0]};
                sample_b = {cp_index[23:12], cp_data_q[31:16], cp_data_i[31:16]};
                if (sample_a !== case_expected[4096 * symbols_out + 2 * c]
                    || sample_b !== case_expected[4096 * symbols_out + 2 * c + 1])
                    fail($sformatf("symbol %0d output cycle %0d: %h %h, expected %h %h", symbols_out, c,
                                   sample_a, sample_b, case_expected[4096 * symbols_out + 2 * c],
                                   case_expected[4096 * symbols_out + 2 * c + 1]));
            end
            if (cp_index[11:0] != bitrev12(12'(2 * c)) || cp_index[23:12] != bitrev12(12'(2 * c + 1)))
                fail($sformatf("output cycle %0d: positions %0d %0d", c, cp_index[11:0], cp_index[23:12]));
            output_sample[cp_index[11:0]] = {cp_data_q[15:0], cp_data_i[15:0]};
            output_sample[cp_index[23:12]] = {cp_data_q[31:16], cp_data_i[31:16]};
            output_seen[cp_index[11:0]] = 1'b1;
            output_seen[cp_index[23:12]] = 1'b1;
            output_cycle <= c;
            if (c == 2047) begin
                output_cycle <= -1;
                symbols_out++;
                if (output_queue.size() > 0) begin
                    symbol_time = cycle - output_queue[0].last_tone_cycle;
                    if (symbol_time > worst_symbol)
                        worst_symbol = symbol_time;
                    if (symbol_build_cycle.size() > 0) begin
                        build_time = cycle - symbol_build_cycle.pop_front();
                        if (build_time > worst_symbol_build)
                            worst_symbol_build = build_time;
                    end
                    check_symbol(output_queue.pop_front());
                end
            end
        end else if (output_cycle >= 0) begin
            fail("cp_valid fell inside a symbol");
            output_cycle <= -1;
        end
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (dut.u_sequencer.build_start) begin
                build_start_cycle = cycle;
                symbol_build_cycle.push_back(cycle);
            end
            if (dut.build_done && cycle - build_start_cycle > worst_build)
                worst_build = cycle - build_start_cycle;
            if (dut.search_last_sample) begin
                if (cycle - last_first_read > worst_pass)
                    worst_pass = cycle - last_first_read;
                last_search = cycle;
                search_seen = 1'b1;
            end
            if (dut.pass_first_read) begin
                if (search_seen && cycle - last_search > worst_gap)
                    worst_gap = cycle - last_search;
                search_seen = 1'b0;
                last_first_read = cycle;
            end
        end
    end

    // ------------------------------------------------------------------
    // admission rules at the port, checked against the state before the edge

    logic final_pass_before;
    int   ready_late = 0;

    // idle is registered and lags the port by up to two cycles
    logic [2:0] busy_history = 3'd0;

    always @(posedge clk) begin
        busy_history <= {busy_history[1:0], reference_receiving || output_queue.size() > 0 || cp_valid};
        if (!reset && idle && busy_history == 3'b111)
            fail("idle while a symbol is received or processed");
        final_pass_before <= dut.final_pass;
        if (!reset) begin
            if (dut.final_pass && !final_pass_before)
                final_passes_started++;
            if (!dut.final_pass && final_pass_before)
                final_passes_ended++;
        end
    end

    int   last_tone_holds = 0;
    int   full_holds = 0;

    // map_ready rises a few cycles after the event that frees it
    function automatic void check_admission();
        bit should_hold;
        bit may_hold;
        if (reference_receiving && reference_expected == 4095) begin
            should_hold = final_passes_started < symbols_complete;
            may_hold = should_hold;
            if (should_hold && beats.size() > 0)
                last_tone_holds++;
        end else if (!reference_receiving) begin
            should_hold = symbols_complete - final_passes_ended >= 2 || !permitted();
            may_hold = should_hold;
            if (symbols_complete - final_passes_ended >= 2 && beats.size() > 0)
                full_holds++;
        end else begin
            should_hold = 1'b0;
            may_hold = 1'b0;
        end
        if (map_ready && should_hold)
            fail("map_ready high while the lane must hold the tone");
        if (!map_ready && !may_hold)
            ready_late++;
        else
            ready_late = 0;
        if (ready_late > 4)
            fail("map_ready held low without reason");
    endfunction

    // ------------------------------------------------------------------
    // maps and tests

    task automatic set_maps();
        // profile 0: random tones crowded into n = 0..299, so that groups of
        // equal n of every size occur and cross list rows
        begin
            bit taken [4096];
            int k;
            for (int t = 0; t < 4096; t++)
                taken[t] = 1'b0;
            for (int i = 0; i < 128; i++) begin
                int tone;
                do
                    tone = 1024 * $urandom_range(3) + $urandom_range(299);
                while (taken[tone]);
                taken[tone] = 1'b1;
            end
            k = 0;
            for (int t = 0; t < 4096; t++)
                if (taken[t]) begin
                    map_table[0][k] = 12'(t);
                    k++;
                end
        end
        // profile 1: n = 0..127 of quarter 1
        for (int k = 0; k < 128; k++)
            map_table[1][k] = 12'(1024 + k);
        // profile 2: pairs n and n+2048, two apart
        for (int k = 0; k < 64; k++) begin
            map_table[2][k] = 12'(2 * k);
            map_table[2][64 + k] = 12'(2048 + 2 * k);
        end
        // profile 3: every quarter of n = 0..31, not supported
        for (int k = 0; k < 128; k++)
            map_table[3][k] = 12'((k / 32) * 1024 + (k % 32));
    endtask

    // cases written by the reference model, for the real units
    localparam int CASE_SYMBOLS = 16;

    bit          case_mode = 1'b0;
    string       case_path;
    logic [31:0] case_registers [16];
    logic [3:0]  case_profiles [CASE_SYMBOLS];
    logic [0:0]  case_overruns [CASE_SYMBOLS];
    logic [31:0] case_tones [CASE_SYMBOLS * 4096];
    logic [43:0] case_expected [CASE_SYMBOLS * 4096];
    int          case_symbols;
    int          case_overrun_count;

    task automatic load_case();
        for (int s = 0; s < CASE_SYMBOLS; s++)
            case_profiles[s] = 4'hf;
        $readmemh({case_path, "/tables.hex"}, table_words);
        $readmemh({case_path, "/registers.hex"}, case_registers);
        $readmemh({case_path, $sformatf("/profiles_L%0d.hex", LANE)}, case_profiles);
        $readmemh({case_path, $sformatf("/overruns_L%0d.hex", LANE)}, case_overruns);
        $readmemh({case_path, $sformatf("/tones_L%0d.hex", LANE)}, case_tones);
        $readmemh({case_path, $sformatf("/expected_L%0d.hex", LANE)}, case_expected);
        case_symbols = 0;
        case_overrun_count = 0;
        while (case_symbols < CASE_SYMBOLS && case_profiles[case_symbols] < 4'd4) begin
            case_overrun_count += int'(case_overruns[case_symbols]);
            case_symbols++;
        end
        for (int k = 0; k < 128; k++)
            for (int p = 0; p < 4; p++)
                map_table[p][k] = table_words[768 + k][16*p +: 12];
        lane_enable = case_registers[0][LANE];
        tables_valid = case_registers[0][4];
        // the ring's registers clamp what is written
        iterations = case_registers[1][2:0] > 3'd4 ? 3'd4 : case_registers[1][2:0];
        step = case_registers[2][15:0];
        for (int p = 0; p < 4; p++) begin
            clip[p] = case_registers[8+p][15:0];
            count[p] = case_registers[8+p][23:16] > 8'd128 ? 8'd128 : case_registers[8+p][23:16];
        end
    endtask

    task automatic test_case();
        beat_t beat;
        valid_gap_percent = 0;
        for (int s = 0; s < case_symbols; s++)
            for (int t = 0; t < 4096; t++) begin
                beat.data = case_tones[4096*s + t];
                beat.index = t;
                beat.start = t == 0;
                beat.profile = 2'(case_profiles[s]);
                beats.push_back(beat);
            end
        wait_drained(400000);
        if (expected_overruns != case_overrun_count)
            fail($sformatf("the fetch rule gives %0d overruns, the case %0d", expected_overruns,
                           case_overrun_count));
    endtask

    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while ((beats.size() > 0 || output_queue.size() > 0 || !idle) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("not drained: %0d beats, %0d symbols waiting", beats.size(), output_queue.size()));
    endtask

    task automatic do_reset();
        @(negedge clk);
        reset = 1'b1;
        config_current = 1'b0;
        beats.delete();
        pass_queue.delete();
        output_queue.delete();
        symbol_build_cycle.delete();
        reference_receiving = 1'b0;
        reference_ignoring = 1'b0;
        expected_drops = 0;
        expected_overruns = 0;
        symbols_out = 0;
        symbols_complete = 0;
        final_passes_started = 0;
        final_passes_ended = 0;
        repeat (8) @(negedge clk);
        if (map_ready || cp_valid)
            fail("port controls high in reset");
        reset = 1'b0;
        repeat (4) @(negedge clk);
        if (map_ready)
            fail("map_ready high before the configuration is current");
        config_current = 1'b1;
    endtask

    task automatic check_counters();
        if (symbols_dropped != 16'(expected_drops))
            fail($sformatf("dropped %0d, expected %0d", symbols_dropped, expected_drops));
        if (map_overruns != 16'(expected_overruns))
            fail($sformatf("overruns %0d, expected %0d", map_overruns, expected_overruns));
        if (symbols_done != 16'(symbols_out))
            fail($sformatf("done %0d, expected %0d", symbols_done, symbols_out));
    endtask

    // one symbol per profile and iteration count, sent with gaps
    task automatic test_packing();
        iterations = 3'd0;
        count = {8'd0, 8'd0, 8'd0, 8'd0};
        queue_symbol(0, 1);
        count[1] = 8'd100;
        wait_cycles(100);
        queue_symbol(1, 2);
        wait_drained(100000);
        count[0] = 8'd77;
        valid_gap_percent = 30;
        queue_symbol(0, 3);
        wait_drained(100000);
    endtask

    task automatic test_malformed();
        iterations = 3'd1;
        count = {8'd20, 8'd50, 8'd30, 8'd10};
        valid_gap_percent = 10;
        // short: a new start in the middle, which is kept
        queue_symbol(0, 1, 0, 1000);
        queue_symbol(1, 2);
        // out of order
        queue_symbol(2, 3, 0, 2000);
        queue_beat(2002, 1'b0, 0);
        queue_beat(5, 1'b0, 0);
        queue_symbol(3, 4);
        // start with an index other than 0
        queue_beat(0, 1'b1, 0);
        queue_beat(1, 1'b0, 0);
        queue_beat(7, 1'b1, 0);
        queue_symbol(0, 5);
        // long: tones after 4095
        queue_beat(4096 - 4096, 1'b0, 0);
        queue_beat(1, 1'b0, 0);
        queue_symbol(2, 6);
        // profile change mid-symbol
        queue_symbol(1, 7, 0, 3000);
        queue_symbol(3, 8);
        wait_drained(400000);
        // a new start in the middle of a symbol while the lane is disabled is
        // not taken, and the tones after it are ignored
        queue_symbol(0, 9, 0, 500);
        queue_symbol(1, 10);
        while (beats.size() > 4096 + 100)
            @(posedge clk);
        @(negedge clk);
        lane_enable = 1'b0;
        wait_cycles(2000);
        @(negedge clk);
        lane_enable = 1'b1;
        queue_symbol(2, 11);
        wait_drained(200000);
    endtask

    // back to back with no gaps: the last tone waits at the port, and a third
    // symbol waits for a free slot
    task automatic test_admission();
        iterations = 3'd4;
        count = {8'd64, 8'd128, 8'd128, 8'd128};
        valid_gap_percent = 0;
        for (int s = 0; s < 4; s++)
            queue_symbol(s == 3 ? 1 : 2, s);
        wait_drained(200000);
        if (last_tone_holds == 0 || full_holds == 0)
            fail($sformatf("holds not seen: %0d at the last tone, %0d with both slots busy",
                           last_tone_holds, full_holds));
    endtask

    // two profiles alternating, configuration written during each symbol
    task automatic test_snapshot();
        valid_gap_percent = 5;
        iterations = 3'd4;
        count = {8'd10, 8'd128, 8'd40, 8'd128};
        for (int s = 0; s < 4; s++) begin
            queue_symbol(s % 2 == 0 ? 0 : 2, s);
            while (beats.size() >= 2000)
                @(posedge clk);
            @(negedge clk);
            iterations = s % 2 == 0 ? 3'd1 : 3'd4;
            count[0] = 8'(10 + 30 * s);
            count[2] = 8'(128 - 20 * s);
            clip[0] = 16'(1000 + s);
            step = 16'(1000 * s);
        end
        wait_drained(300000);
    endtask

    // profile 3 is not supported, profiles 1 and 2 are the supported worst cases
    task automatic test_overrun();
        valid_gap_percent = 0;
        iterations = 3'd4;
        count = {8'd128, 8'd128, 8'd128, 8'd128};
        queue_symbol(3, 1);
        queue_symbol(1, 2);
        queue_symbol(2, 3);
        queue_symbol(3, 4);
        wait_drained(200000);
        if (expected_overruns != 2)
            fail($sformatf("the fetch rule gives %0d overruns for two unsupported symbols", expected_overruns));
    endtask

    // reset with one symbol in its passes and one arriving
    task automatic test_reset();
        valid_gap_percent = 0;
        iterations = 3'd2;
        count = {8'd50, 8'd50, 8'd50, 8'd50};
        queue_symbol(0, 1);
        queue_symbol(2, 2);
        while (beats.size() >= 1000)
            @(posedge clk);
        wait_cycles(3000);
        do_reset();
        check_counters();
        if (symbols_dropped != 0 || symbols_done != 0)
            fail("counters not cleared by reset");
        queue_symbol(2, 3);
        queue_symbol(0, 4);
        wait_drained(200000);
        // lane disabled: no new symbol, one begun is finished
        queue_symbol(1, 5);
        while (beats.size() >= 100)
            @(posedge clk);
        @(negedge clk);
        lane_enable = 1'b0;
        queue_symbol(0, 6);
        wait_cycles(30000);
        if (output_queue.size() != 0 || beats.size() != 4096)
            fail("symbol not finished, or a new one taken, while the lane is disabled");
        @(negedge clk);
        lane_enable = 1'b1;
        wait_drained(100000);
    endtask

    // ------------------------------------------------------------------

    string test;

    initial begin
        reset = 1'b1;
        config_current = 1'b0;
        lane_enable = 1'b1;
        tables_valid = 1'b1;
        iterations = 3'd4;
        step = 16'h4000;
        clip = {16'h2000, 16'h2000, 16'h2000, 16'h2000};
        count = '0;
        table_write = 1'b0;
        table_space = 3'd0;
        table_address = 8'd0;
        table_data = 64'd0;
        set_maps();
        standard_tables();
        if (!$value$plusargs("test=%s", test))
            test = "packing";
        if ($value$plusargs("case=%s", case_path)) begin
            case_mode = 1'b1;
            test = "case";
            load_case();
        end
        do_reset();
        load_tables();

        fork
            begin
                case (test)
                    "packing": test_packing();
                    "malformed": test_malformed();
                    "admission": test_admission();
                    "snapshot": test_snapshot();
                    "overrun": test_overrun();
                    "reset": test_reset();
                    "case": test_case();
                    default: fail({"unknown test ", test});
                endcase
            end
            begin
                wait_cycles(2000000);
                fail("watchdog");
            end
        join_any

        wait_cycles(10);
        check_counters();
        if (worst_build > 0)
            $display("FIGURE build_cycles %0d", worst_build);
        if (worst_pass > 0)
            $display("FIGURE pass_cycles %0d", worst_pass);
        if (worst_gap > 0)
            $display("FIGURE pass_gap_cycles %0d", worst_gap);
        $display("FIGURE symbol_cycles %0d", worst_symbol);
        $display("FIGURE symbol_from_build_cycles %0d", worst_symbol_build);
        $display("FIGURE latency_cycles %0d", worst_latency);
        $display("symbols out %0d, dropped %0d, overruns %0d, first map tone %0d", symbols_out,
                 symbols_dropped, map_overruns, map_table[0][0]);
        if (worst_build > BUILD_BUDGET)
            fail("build over its budget");
        if (worst_pass > PASS_BUDGET)
            fail("pass over its budget");
        if (worst_gap > GAP_LIMIT)
            fail("gap over its limit");
        if (worst_gap > GAP_BUDGET)
            $display("note: gap over its budget of %0d", GAP_BUDGET);
        if (worst_symbol_build > SYMBOL_BUDGET)
            fail("symbol over its budget");
        if (worst_symbol > SYMBOL_LIMIT)
            fail("symbol over its limit");
        if (worst_latency > LATENCY_LIMIT)
            fail("latency over its limit");
        if (worst_latency > LATENCY_BUDGET)
            $display("note: latency over its budget of %0d", LATENCY_BUDGET);
        if (errors == 0)
            $display("TEST PASS %s %s", test, case_path);
        else
            $error("TEST FAIL %s %s: %0d errors", test, case_path, errors);
        $finish;
    end

endmodule

// Top-level testbench of augite_cfr at its default of one lane
module tb_augite_cfr;
    import tb_bench_pkg::*;

    // register map
    localparam int CONTROL = 'h000;
    localparam int ITERATIONS = 'h001;
    localparam int STEP = 'h002;
    localparam int PROFILE = 'h008;
    localparam int STATUS = 'h010;
    localparam int TABLE_DROPS = 'h011;
    localparam int DROPPED = 'h020;
    localparam int OVERRUNS = 'h021;
    localparam int DONE = 'h022;

    // status bits
    localparam int WRITABLE = 4;
    localparam int CURRENT = 5;
    localparam int CORE_IN_RESET = 6;
    localparam int RELOAD = 8;
    localparam logic [31:0] STATUS_FIELDS = 32'h0000_0170 | ((32'd1 << LANES) - 1);

    // six ring_clk cycles
    localparam realtime RESET_MINIMUM = 48.0;
    localparam int REAL_SYMBOL_PERIOD = 29530;

    // clocks and resets
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic scan_mode = 1'b0;
    real clk_period = 0.709;
    realtime clk_low = 0.354;
    realtime clk_high = 0.355;
    realtime ring_phase = 0.0;

    // ports
    logic [LANES-1:0]    map_valid;
    logic [LANES-1:0]    map_ready;
    logic [16*LANES-1:0] map_data_i;
    logic [16*LANES-1:0] map_data_q;
    logic [12*LANES-1:0] map_index;
    logic [LANES-1:0]    map_start;
    logic [2*LANES-1:0]  map_profile;
    logic [LANES-1:0]    cp_valid;
    logic [LANES-1:0]    cp_start;
    logic [32*LANES-1:0] cp_data_i;
    logic [32*LANES-1:0] cp_data_q;
    logic [24*LANES-1:0] cp_index;
    logic        ring_in_valid;
    logic        ring_in_start;
    logic [31:0] ring_in_data;
    logic        ring_out_valid;
    logic        ring_out_start;
    logic [31:0] ring_out_data;
    logic [11:0] scan_out;

    augite_cfr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .map_valid      (map_valid),
        .map_ready      (map_ready),
        .map_data_i     (map_data_i),
        .map_data_q     (map_data_q),
        .map_index      (map_index),
        .map_start      (map_start),
        .map_profile    (map_profile),
        .cp_valid       (cp_valid),
        .cp_start       (cp_start),
        .cp_data_i      (cp_data_i),
        .cp_data_q      (cp_data_q),
        .cp_index       (cp_index),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (scan_mode),
        .scan_in        (12'd0),
        .scan_out       (scan_out)
    );

    tb_ring_host u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_start  (ring_in_start),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_start (ring_out_start),
        .ring_out_data  (ring_out_data)
    );

    tb_lane_source #(.LANE(0)) u_source (
        .clk         (clk),
        .map_ready   (map_ready[0]),
        .map_valid   (map_valid[0]),
        .map_data_i  (map_data_i[15:0]),
        .map_data_q  (map_data_q[15:0]),
        .map_index   (map_index[11:0]),
        .map_start   (map_start[0]),
        .map_profile (map_profile[1:0])
    );

    tb_lane_sink #(.LANE(0)) u_sink (
        .clk       (clk),
        .cp_valid  (cp_valid[0]),
        .cp_start  (cp_start[0]),
        .cp_data_i (cp_data_i[31:0]),
        .cp_data_q (cp_data_q[31:0]),
        .cp_index  (cp_index[23:0])
    );

    // clock generation
    initial begin
        int period_ps;
        void'($value$plusargs("period_ns=%f", clk_period));
        period_ps = int'(clk_period * 1000.0 + 0.5);
        clk_low = (period_ps / 2) / 1000.0;
        clk_high = (period_ps - period_ps / 2) / 1000.0;
        ring_phase = $urandom_range(7999) / 1000.0;
        fork
            forever begin
                #(clk_low) clk = 1'b1;
                #(clk_high) clk = 1'b0;
            end
            begin
                #(ring_phase);
                forever #4.0 ring_clk = !ring_clk;
            end
        join_none
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // reset watch
    int core_low_edges = 0;
    int core_high_edges = 1000;
    int ring_low_edges = 0;
    always @(negedge clk) begin
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
        end else begin
            core_low_edges = 0;
            if (core_high_edges < 1000)
                core_high_edges++;
        end
        if ($isunknown({map_ready, cp_valid, cp_start}) && (rst_n || core_low_edges > 2))
            fail($sformatf("unknown control output: map_ready %b cp_valid %b cp_start %b", map_ready, cp_valid, cp_start));
        if ((core_low_edges > 2 || (rst_n && core_high_edges <= 2)) && (map_ready != 0 || cp_valid != 0 || cp_start != 0))
            fail($sformatf("map_ready %b cp_valid %b cp_start %b in or just after core reset", map_ready, cp_valid, cp_start));
    end

    // map_ready after rst_n falls
    // It keeps its value up to the first rising clk edge after the fall and is low from that
    // edge to the release, since the mapper samples it on clk edges only. The bench runs
    // without delays, so a change away from a rising edge is one that no edge caused. A fall
    // in the same step as a rising edge may take effect on that edge or the next.
    realtime clk_rose_at = -1.0;
    realtime ready_moved_at = -1.0;
    int ready_holds_checked = 0;

    always @(posedge clk)
        clk_rose_at = $realtime;

    always @(map_ready)
        if ($realtime != clk_rose_at)
            ready_moved_at = $realtime;

    always @(negedge rst_n)
        if ($realtime > 0.0) begin
            realtime fell_at;
            bit on_edge;
            fell_at = $realtime;
            on_edge = clk_rose_at == fell_at;
            if (!on_edge) begin
                @(posedge clk);
                on_edge = $realtime == fell_at;
            end
            if (on_edge)
                @(posedge clk);
            if (ready_moved_at > fell_at || (ready_moved_at == fell_at && !on_edge))
                fail($sformatf("map_ready changed %0.3f ns after rst_n fell, before the next rising clk edge",
                               ready_moved_at - fell_at));
            ready_holds_checked++;

            while (!rst_n) begin
                @(negedge clk);
                if (!rst_n && map_ready !== '0) begin
                    fail($sformatf("map_ready %b in core reset after its first rising clk edge", map_ready));
                    break;
                end
            end
        end

    always @(negedge ring_clk) begin
        ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
        if (ring_low_edges > 2 && ring_out_valid !== 1'b0)
            fail("ring_out_valid not low in ring reset");
    end

    initial trace_symbols = $test$plusargs("TRACE_SYMBOLS");

    // register mirror
    logic [31:0] mirror [16];
    int table_drops = 0;
    int done_count [LANES];
    int dropped_count [LANES];
    int overrun_count [LANES];
    bit overruns_known [LANES];

    function automatic logic [31:0] stored(int address, logic [31:0] value);
        case (address)
            CONTROL:
                return value & 32'h13;
            ITERATIONS:
                return value[2:0] > 4 ? 32'd4 : {29'd0, value[2:0]};
            STEP:
                return {16'd0, value[15:0]};
            PROFILE, PROFILE + 1, PROFILE + 2, PROFILE + 3:
                return {8'd0, value[23:16] > 128 ? 8'd128 : value[23:16], value[15:0]};
            default:
                return '0;
        endcase
    endfunction

    function automatic void mirror_defaults();
        foreach (mirror[address])
            mirror[address] = '0;
        mirror[ITERATIONS] = 32'd4;
        mirror[STEP] = 32'h4000;
        for (int profile = 0; profile < 4; profile++)
            mirror[PROFILE + profile] = 32'h2000;
        table_drops = 0;
    endfunction

    function automatic void clear_lane_counts();
        for (int lane = 0; lane < LANES; lane++) begin
            done_count[lane] = 0;
            dropped_count[lane] = 0;
            overrun_count[lane] = 0;
            overruns_known[lane] = 1'b1;
        end
    endfunction

    task automatic write_config(int address, logic [31:0] value);
        u_ring.write_register(address, value);
        if (address < 16)
            mirror[address] = stored(address, value);
    endtask

    task automatic check_mirror(string context_text);
        for (int address = 0; address < 16; address++)
            u_ring.expect_register(address, mirror[address], context_text);
    endtask

    function automatic int current_count(int profile);
        return int'(mirror[PROFILE + profile][23:16]);
    endfunction

    // status
    // The idle bit of a lane that is not built reads 0 in the RTL, although the
    // interface description gives 1, so every field outside the built lanes must be 0.
    task automatic read_status(output logic [31:0] value);
        u_ring.read_register(STATUS, value);
        if ((value & ~STATUS_FIELDS) != 0)
            fail($sformatf("STATUS %08h sets a bit outside its fields", value));
    endtask

    task automatic wait_status(int bit_index, bit level, string what, int limit = 4000);
        logic [31:0] value;
        for (int attempt = 0; attempt < limit; attempt++) begin
            read_status(value);
            if (value[bit_index] === level)
                return;
            u_ring.wait_cycles(4);
        end
        fail($sformatf("STATUS bit %0d never became %0b (%s)", bit_index, level, what));
    endtask

    // resets
    // Asserts the chosen resets. rst_n drops the symbols in flight and ring_rst_n returns
    // the ring's registers to their defaults. Lanes may be given tones again three clk
    // cycles later, so that a tone can wait for the release.
    realtime asserted_at = 0.0;

    task automatic assert_resets(bit core, bit ring);
        asserted_at = $realtime;
        if (core) begin
            u_sink.suspended = 1'b1;
            u_sink.flush();
            u_source.abort = 1'b1;
            clear_lane_counts();
            rst_n = 1'b0;
        end
        if (ring) begin
            ring_rst_n = 1'b0;
            mirror_defaults();
        end
        fork
            begin
                repeat (3) @(posedge clk);
                u_source.abort = 1'b0;
            end
            begin
                #10.0;
                if (ring)
                    refuse_start = '1;
            end
        join_none
    endtask

    // Releases them once they have been asserted for the given time.
    task automatic release_resets(bit core, bit ring, realtime length = RESET_MINIMUM);
        if ($realtime < asserted_at + length)
            #(asserted_at + length - $realtime);
        if (core)
            rst_n = 1'b1;
        if (ring)
            ring_rst_n = 1'b1;
        if (core)
            fork
                begin
                    repeat (3) @(posedge clk);
                    u_sink.suspended = 1'b0;
                end
            join_none
    endtask

    task automatic pulse_resets(bit core, bit ring, realtime length = RESET_MINIMUM);
        assert_resets(core, ring);
        release_resets(core, ring, length);
    endtask

    // A read in the ring's first cycle after a release. Its placeholder looks like a
    // header, which the node must not take for one.
    task automatic first_ring_access(bit ring_was_reset);
        int sequence_before;
        bit answered;
        sequence_before = u_ring.read_sequence;
        u_ring.send_packet('{u_ring.header(1'b0, 0, CONTROL), u_ring.header(1'b1, 0, CONTROL), 32'h0000_0013});
        u_ring.wait_cycles(4);
        answered = u_ring.read_sequence != sequence_before;
        if (answered && u_ring.read_value !== mirror[CONTROL])
            fail($sformatf("first read after a release gave %08h, expected %08h", u_ring.read_value, mirror[CONTROL]));
        if (!answered && !ring_was_reset)
            fail("no response to a ring read in the first cycle after the core reset");
        u_ring.expect_register(CONTROL, mirror[CONTROL], "after the first access following a release");
    endtask

    // bring-up
    task automatic bring_up();
        clear_lane_counts();
        mirror_defaults();
        refuse_start = '1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        u_sink.suspended = 1'b1;
        #(RESET_MINIMUM);
        #($urandom_range(700) / 1000.0);
        ring_rst_n = 1'b1;
        #($urandom_range(700) / 1000.0);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        u_sink.suspended = 1'b0;
        if (map_ready !== '0 || cp_valid !== '0 || cp_start !== '0 || ring_out_valid !== 1'b0)
            fail($sformatf("after reset: map_ready %b cp_valid %b cp_start %b ring_out_valid %b",
                           map_ready, cp_valid, cp_start, ring_out_valid));
        u_ring.wait_cycles(4);
        wait_status(CURRENT, 1'b1, "after the first reset");
    endtask

    function automatic bit profile_used(int profile);
        for (int lane = 0; lane < LANES; lane++)
            for (int symbol = 0; symbol < symbols[lane]; symbol++)
                if (profiles[lane][symbol][1:0] == 2'(profile))
                    return 1'b1;
        return 1'b0;
    endfunction

    // tables over the ring, with tables-valid 0
    logic [63:0] table_loaded [TABLE_WORDS];
    bit table_known [TABLE_WORDS];

    initial
        foreach (table_known[word])
            table_known[word] = 1'b0;

    task automatic load_tables();
        logic [31:0] control;
        control = mirror[CONTROL];
        if (control[4])
            write_config(CONTROL, control & ~32'h10);
        wait_status(WRITABLE, 1'b1, "before the table load");
        // Kernel words of profiles that no symbol of the case uses are never read, and
        // words already loaded by an earlier case are kept, to shorten the load.
        for (int word = 0; word < TABLE_WORDS; word++)
            if ((word / 256 != 2 || profile_used((word % 256) / 64)) && !(table_known[word] && table_loaded[word] == tables[word])) begin
                u_ring.write_table(1 + word / 256, word % 256, tables[word]);
                table_loaded[word] = tables[word];
                table_known[word] = 1'b1;
            end
        u_ring.wait_cycles(16);
        u_ring.expect_register(TABLE_DROPS, table_drops, "after the table load");
    endtask

    // registers of the case, CONTROL last
    task automatic configure(bit override = 1'b0, logic [31:0] control = '0);
        for (int address = 1; address < 16; address++)
            write_config(address, registers[address]);
        refuse_start = '0;
        write_config(CONTROL, override ? control : registers[CONTROL]);
        wait_status(CURRENT, 1'b1, "after configuration");
    endtask

    // symbols
    task automatic send_symbol(int lane, int symbol, output int waited,
                               input bit check = 1'b1, input bit must_differ = 1'b0,
                               input bit toggle_profile = 1'b0, input int profile = -1,
                               input int bubbles = 0);
        longint taken;
        bit clean;
        symbol_record_t record;
        symbol = symbol % symbols[lane];
        if (profile < 0)
            profile = int'(profiles[lane][symbol][1:0]);
        record.iterations = int'(mirror[ITERATIONS][2:0]);
        record.count = current_count(profile);
        record.step = mirror[STEP];
        record.clip = mirror[PROFILE + profile][15:0];
        u_source.send_tones(symbol, profile, 0, TONES - 1, taken, waited, 1'b1, -1, toggle_profile, bubbles);
        if (taken < 0)
            return;
        clean = in_flight.size() == 0 && !u_sink.active;
        if (clean && waited > 0)
            fail($sformatf("lane %0d held tone 4095 for %0d cycles with no other symbol in the lane", lane, waited));
        record.symbol = check ? symbol : -1;
        record.source = symbol;
        record.last_tone = taken;
        record.clean = clean && waited == 0;
        record.profile = profile;
        record.must_differ = must_differ;
        in_flight.push_back(record);
        if (trace_symbols)
            note($sformatf("lane %0d symbol %0d in, last tone at cycle %0d, waited %0d", lane, record.symbol, taken, waited));
        done_count[lane]++;
        if (profile == int'(profiles[lane][symbol][1:0]))
            overrun_count[lane] += int'(overruns[lane][symbol][0]);
        else
            overruns_known[lane] = 1'b0;
    endtask

    // Tones that the lane drops as a malformed symbol.
    task automatic send_partial(int lane, int symbol, int first, int last, bit start_first = 1'b1, int skip = -1);
        longint taken;
        int waited;
        int profile;
        profile = int'(profiles[lane][symbol % symbols[lane]][1:0]);
        u_source.send_tones(symbol % symbols[lane], profile, first, last, taken, waited, start_first, skip);
    endtask

    task automatic send_tone(int lane, logic [31:0] data, int index, bit start, int profile);
        longint taken;
        int waited;
        u_source.put_tone(data, index, start, profile, taken, waited);
        u_source.stop();
    endtask

    // Lane agent. The lane works through a list of commands while the run goes on
    // with the ring, so that the runs need no fork and join.
    typedef enum {SYMBOL, PARTIAL, TONE, DELAY, AT} command_kind_t;

    typedef struct {
        command_kind_t kind;
        int symbol;
        int first;
        int last;
        bit start;
        int skip;
        bit toggle_profile;
        bit check;
        bit must_differ;
        int profile;
        longint cycles;
    } lane_command_t;

    lane_command_t commands [$];
    int queued = 0;

    function automatic lane_command_t command(command_kind_t kind, int symbol = 0);
        lane_command_t entry;
        entry.kind = kind;
        entry.symbol = symbol;
        entry.first = 0;
        entry.last = TONES - 1;
        entry.start = 1'b1;
        entry.skip = -1;
        entry.toggle_profile = 1'b0;
        entry.check = 1'b1;
        entry.must_differ = 1'b0;
        entry.profile = -1;
        entry.cycles = 0;
        return entry;
    endfunction

    function automatic void post(int lane, lane_command_t entry);
        commands.push_back(entry);
        queued++;
    endfunction

    function automatic void post_symbol(int lane, int symbol, bit check = 1'b1, bit must_differ = 1'b0,
                                        bit toggle_profile = 1'b0);
        lane_command_t entry;
        entry = command(SYMBOL, symbol);
        entry.check = check;
        entry.must_differ = must_differ;
        entry.toggle_profile = toggle_profile;
        post(lane, entry);
    endfunction

    function automatic void post_partial(int lane, int symbol, int first, int last, bit start = 1'b1, int skip = -1);
        lane_command_t entry;
        entry = command(PARTIAL, symbol);
        entry.first = first;
        entry.last = last;
        entry.start = start;
        entry.skip = skip;
        post(lane, entry);
    endfunction

    function automatic void post_tone(int lane, int symbol, int index, bit start);
        lane_command_t entry;
        entry = command(TONE, symbol);
        entry.first = index;
        entry.start = start;
        post(lane, entry);
    endfunction

    function automatic void post_delay(int lane, longint cycles);
        lane_command_t entry;
        entry = command(DELAY);
        entry.cycles = cycles;
        post(lane, entry);
    endfunction

    function automatic void post_at(int lane, longint at_cycle);
        lane_command_t entry;
        entry = command(AT);
        entry.cycles = at_cycle;
        post(lane, entry);
    endfunction

    task automatic lane_agent(int lane);
        lane_command_t entry;
        int waited;
        int profile;
        forever begin
            wait (queued != 0);
            entry = commands[0];
            profile = int'(profiles[lane][entry.symbol % symbols[lane]][1:0]);
            case (entry.kind)
                SYMBOL:
                    send_symbol(lane, entry.symbol, waited, entry.check, entry.must_differ, entry.toggle_profile,
                                entry.profile);
                PARTIAL:
                    send_partial(lane, entry.symbol, entry.first, entry.last, entry.start, entry.skip);
                TONE:
                    send_tone(lane, tones[lane][(entry.symbol % symbols[lane]) * TONES + entry.first],
                              entry.first, entry.start, profile);
                DELAY:
                    repeat (entry.cycles) @(posedge clk);
                AT:
                    while (cycle < entry.cycles)
                        @(posedge clk);
            endcase
            void'(commands.pop_front());
            queued--;

            // rst_n ends what a lane was given
            if (u_source.aborted) begin
                commands.delete();
                queued = 0;
                u_source.aborted = 1'b0;
            end
        end
    endtask

    initial lane_agent(0);

    task automatic wait_lanes();
        wait (queued == 0);
    endtask

    function automatic bit lanes_idle();
        return u_sink.idle();
    endfunction

    task automatic wait_outputs(string what, int limit = 60000);
        longint last_progress;
        longint progress;
        wait_lanes();
        last_progress = cycle;
        progress = u_sink.finished;
        while (!lanes_idle()) begin
            @(posedge clk);
            if (u_sink.finished != progress || u_sink.active) begin
                progress = u_sink.finished;
                last_progress = cycle;
            end
            if (cycle - last_progress > limit) begin
                fail($sformatf("%s: no output for %0d cycles, %0d symbols still in flight",
                               what, limit, in_flight.size()));
                u_sink.flush();
                return;
            end
        end
    endtask

    // counters over the ring, once the status has crossed
    task automatic check_counters(string what);
        wait_outputs(what);
        u_ring.wait_cycles(64);
        for (int lane = 0; lane < LANES; lane++) begin
            u_ring.expect_register(DONE + 16*lane, done_count[lane], what);
            u_ring.expect_register(DROPPED + 16*lane, dropped_count[lane], what);
            if (overruns_known[lane])
                u_ring.expect_register(OVERRUNS + 16*lane, overrun_count[lane], what);
        end
        for (int lane = LANES; lane < 2; lane++) begin
            u_ring.expect_register(DONE + 16*lane, 32'h0, {what, ", a lane that is not built"});
            u_ring.expect_register(DROPPED + 16*lane, 32'h0, {what, ", a lane that is not built"});
            u_ring.expect_register(OVERRUNS + 16*lane, 32'h0, {what, ", a lane that is not built"});
        end
        u_ring.expect_register(TABLE_DROPS, table_drops, what);
    endtask

    // Gap figure, as the specification measures it: two symbols on an idle lane that
    // differ only in their iteration count. The division rounds up, so a pass that
    // varied in length could only make the figure larger.
    function automatic bit same_but_iterations(symbol_record_t first, symbol_record_t second);
        return first.source == second.source && first.profile == second.profile && first.count == second.count
            && first.step == second.step && first.clip == second.clip && first.iterations != second.iterations;
    endfunction

    function automatic int measured_gap();
        int gap;
        gap = -1;
        foreach (clean_latencies[first])
            foreach (clean_latencies[second]) begin
                symbol_record_t more, fewer;
                longint added;
                more = clean_latencies[first].record;
                fewer = clean_latencies[second].record;
                if (!same_but_iterations(more, fewer) || more.iterations < fewer.iterations)
                    continue;
                added = clean_latencies[first].latency - clean_latencies[second].latency;
                added = (added + more.iterations - fewer.iterations - 1) / (more.iterations - fewer.iterations);
                if (added - PASS_CYCLES > gap)
                    gap = int'(added - PASS_CYCLES);
            end
        return gap;
    endfunction

    // An unchecked symbol of the given tones and profile.
    function automatic void post_probe(int lane, int symbol, int profile);
        lane_command_t entry;
        entry = command(SYMBOL, symbol);
        entry.check = 1'b0;
        entry.profile = profile;
        post(lane, entry);
    endfunction

    // A symbol of the run that went to an idle lane with iterations is sent again with
    // none. The gap grows with the reserved count, so where the run has no such symbol
    // of the largest count in force, a probe with four iterations and that count comes
    // first.
    task automatic gap_probe();
        int lane;
        int best;
        int probe_symbol;
        int probe_profile;
        lane = 0;
        wait_outputs("before the gap probe");
        probe_profile = 0;
        for (int profile = 1; profile < 4; profile++)
            if (current_count(profile) > current_count(probe_profile))
                probe_profile = profile;
        best = -1;
        foreach (clean_latencies[number]) begin
            symbol_record_t record;
            record = clean_latencies[number].record;
            if (record.iterations > 0 && record.count == current_count(probe_profile)
                && record.count == current_count(record.profile) && record.step == mirror[STEP]
                && record.clip == mirror[PROFILE + record.profile][15:0])
                best = number;
        end
        if (best >= 0) begin
            probe_symbol = clean_latencies[best].record.source;
            probe_profile = clean_latencies[best].record.profile;
        end else begin
            probe_symbol = 0;
            write_config(ITERATIONS, 4);
            wait_status(CURRENT, 1'b1, "before the gap probe");
            post_probe(lane, probe_symbol, probe_profile);
            wait_outputs("gap probe");
        end
        write_config(ITERATIONS, 0);
        wait_status(CURRENT, 1'b1, "before the gap probe");
        post_probe(lane, probe_symbol, probe_profile);
        wait_outputs("gap probe");
    endtask

    task automatic finish_run();
        int gap;
        gap_probe();
        gap = measured_gap();
        if (gap < 0)
            fail("no pair of idle-lane symbols gave the pass gap");
        else if (gap > GAP_LIMIT)
            fail($sformatf("pass gap of %0d cycles, over the limit of %0d", gap, GAP_LIMIT));
        $display("FIGURE symbol_cycles %0d", worst_symbol_cycles);
        $display("FIGURE pass_gap_cycles %0d", gap < 0 ? 0 : gap);
        $display("FIGURE latency_cycles %0d", worst_latency_cycles);
        $display("symbols checked %0d, ring responses %0d", u_sink.finished, u_ring.responses);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d checks failed", failures);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic start_case(string default_case, int first_file = 0, int last_file = 0);
        string folder;
        if (!$value$plusargs("CASE=%s", folder))
            folder = default_case;
        load_case(folder, first_file, last_file);
        bring_up();
    endtask

    // runs
    `include "tb_runs.svh"

    // watchdog
    initial begin
        int limit_us;
        limit_us = 2000;
        void'($value$plusargs("LIMIT_US=%d", limit_us));
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: still running after %0d us", limit_us));
        $display("in flight %0d, active %0b, finished %0d, tones taken %0d, map_ready %b, cycle %0d",
                 in_flight.size(), u_sink.active, u_sink.finished, u_source.accepted_tones, map_ready, cycle);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        string test;
        if (!$value$plusargs("TEST=%s", test))
            test = "workload";
        $display("test %s", test);
        case (test)
            "workload":       run_workload();
            "back_to_back":   run_back_to_back();
            "worst_map":      run_worst_map();
            "crafted":        run_crafted();
            "tables":         run_tables();
            "core_reset":     run_core_reset();
            "ring_reset":     run_ring_reset();
            "reset_sweep":    run_reset_sweep();
            "reset_in_cycle": run_reset_in_cycle();
            "snapshot":       run_snapshot();
            "malformed":      run_malformed();
            default: begin
                fail($sformatf("unknown test %s", test));
                finish_run();
            end
        endcase
        finish_run();
    end

endmodule

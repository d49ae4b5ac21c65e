// Runs of tb_augite_cfr, selected by +TEST

    task automatic wait_tones(int lane, longint count);
        while (u_source.accepted_tones < count)
            @(posedge clk);
    endtask

    // CONTROL's lane enables against map_ready. A bit of a lane that is not built
    // enables nothing, so with none of the built lanes enabled map_ready must stay low
    // once the configuration is current.
    task automatic wait_ready(logic [1:0] pattern, string what, int limit = 6000);
        logic [LANES-1:0] wanted;
        wanted = pattern[LANES-1:0];
        for (int waited = 0; waited < limit; waited++) begin
            @(negedge clk);
            if ((map_ready & ~wanted) != 0) begin
                fail($sformatf("%s: map_ready %b with lane enables %b", what, map_ready, pattern));
                return;
            end
            if (wanted != 0 && map_ready == wanted)
                return;
            if (wanted == 0) begin
                wait_status(CURRENT, 1'b1, what);
                repeat (16) @(negedge clk);
                if (map_ready != 0)
                    fail($sformatf("%s: map_ready %b with lane enables %b", what, map_ready, pattern));
                return;
            end
        end
        fail($sformatf("%s: map_ready stayed %b, expected %b", what, map_ready, wanted));
    endtask

    task automatic send_all_back_to_back(int most = MOST_SYMBOLS);
        for (int lane = 0; lane < LANES; lane++)
            for (int symbol = 0; symbol < symbols[lane] && symbol < most; symbol++)
                post_symbol(lane, symbol);
        wait_lanes();
    endtask

    // Packets that the node must pass on, or answer without effect.
    task automatic ring_checks();
        int unused [] = '{'h003, 'h005, 'h007, 'h00c, 'h00f, 'h012, 'h013, 'h01f, 'h023, 'h02f,
                          'h033, 'h040, 'h100, 'h800, 'hfff};
        int clamp_counts [] = '{0, 1, 127, 128, 129, 200, 255, 64};
        u_ring.send_packet('{u_ring.header(1'b0, 0, ITERATIONS, 3), 32'h1234_5678});
        u_ring.send_packet('{u_ring.header(1'b1, 0, ITERATIONS, 0, 1'b1), 32'h0000_0001});
        u_ring.send_packet('{u_ring.header(1'b1, 3, 5, 1), 32'hdead_beef, 32'h0bad_cafe});
        u_ring.send_packet('{u_ring.header(1'b1, 0, STEP, 127), 32'h0000_0001});
        for (int space = 5; space < 8; space++)
            u_ring.send_packet('{u_ring.header(1'b1, space, 0), 32'h0000_0013});
        u_ring.send_packet('{u_ring.header(1'b0, 2, 7), 32'h1111_2222, 32'h3333_4444});
        write_config('h003, 32'hffff_ffff);
        write_config('h00c, 32'hffff_ffff);
        u_ring.write_register(TABLE_DROPS, 32'h0000_ffff);
        u_ring.write_register(DONE, 32'h0000_0055);
        u_ring.write_register(STATUS, 32'h0000_00ff);
        foreach (unused[number])
            u_ring.expect_register(unused[number], 32'h0, "at an unused address");

        // clamps at their edges
        for (int value = 0; value < 8; value++) begin
            write_config(ITERATIONS, value);
            u_ring.expect_register(ITERATIONS, mirror[ITERATIONS], "after a write of the iteration count");
        end
        foreach (clamp_counts[number]) begin
            write_config(PROFILE + number % 4, {8'd0, 8'(clamp_counts[number]), 16'(number * 977)});
            u_ring.expect_register(PROFILE + number % 4, mirror[PROFILE + number % 4], "after a write of a reserved count");
        end
        write_config(ITERATIONS, 4);
        for (int profile = 0; profile < 4; profile++)
            write_config(PROFILE + profile, 32'h2000);
        check_mirror("after writes to read-only and unused addresses");
        u_ring.expect_register(TABLE_DROPS, 32'h0, "after a table write for another node");
        u_ring.expect_register(DONE, 32'h0, "after a write to a counter");
    endtask

    // Symbols at the real symbol rate, for throughput and power.
    task automatic run_workload();
        int count;
        longint start;
        logic [31:0] value;
        start_case("tests/cases/workload");
        ring_checks();
        load_tables();
        configure();
        count = 2;
        void'($value$plusargs("SYMBOLS=%d", count));
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        start = cycle + 16;
        for (int symbol = 0; symbol < count; symbol++) begin
            post_at(0, start + symbol * REAL_SYMBOL_PERIOD);
            post_symbol(0, symbol);
        end
        check_counters("after the workload");
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        read_status(value);
        if (value[LANES-1:0] !== '1 || value[WRITABLE] !== 1'b0 || value[CURRENT] !== 1'b1 || value[CORE_IN_RESET] !== 1'b0)
            fail($sformatf("STATUS %08h after the workload", value));
    endtask

    // Symbols back to back: the last tone waits until the other slot's final pass.
    task automatic run_back_to_back();
        int count;
        int held [LANES];
        start_case("tests/cases/workload");
        load_tables();
        configure();
        count = 2;
        void'($value$plusargs("SYMBOLS=%d", count));
        send_all_back_to_back(count);
        check_counters("after back-to-back symbols");
        for (int lane = 0; lane < LANES; lane++) begin
            held[lane] = 0;
            for (int symbol = 1; symbol < u_sink.output_starts.size(); symbol++) begin
                longint taken;
                longint previous_start;
                taken = u_sink.output_last_tones[symbol];
                previous_start = u_sink.output_starts[symbol - 1];
                if (taken < previous_start)
                    held[lane]++;
                if (taken >= previous_start || previous_start - taken > 3150)
                    fail($sformatf("lane %0d symbol %0d: last tone taken %0d cycles before the previous symbol's first sample",
                                   lane, symbol, previous_start - taken));
            end
            if (held[lane] == 0)
                fail($sformatf("lane %0d never held a last tone in back-to-back symbols", lane));
        end
    endtask

    // Maps that the merge finds hardest: 128 tones in a row, pairs n, n+2048, and all
    // four quarters at every fourth n. Both lanes' symbols of the case go to lane 0.
    task automatic run_worst_map();
        bit in_a_row;
        bit pairs;
        bit first_not_zero;
        start_case("tests/cases/dense_maps", 0, 1);
        in_a_row = 1'b0;
        pairs = 1'b0;
        first_not_zero = 1'b0;
        for (int profile = 0; profile < 4; profile++) begin
            bit used;
            bit row;
            bit paired;
            bit reserved [TONES];
            used = 1'b0;
            for (int lane = 0; lane < LANES; lane++)
                for (int symbol = 0; symbol < symbols[lane]; symbol++)
                    used |= profiles[lane][symbol][1:0] == 2'(profile);
            if (!used || case_count(profile) == 0)
                continue;
            if (map_tone(profile, 0) != 0)
                first_not_zero = 1'b1;
            if (case_count(profile) != 128)
                continue;
            row = 1'b1;
            foreach (reserved[tone])
                reserved[tone] = 1'b0;
            for (int rank = 0; rank < 128; rank++) begin
                reserved[map_tone(profile, rank)] = 1'b1;
                if (rank > 0 && (map_tone(profile, rank) != map_tone(profile, rank - 1) + 1
                                 || map_tone(profile, rank) / 1024 != map_tone(profile, 0) / 1024))
                    row = 1'b0;
            end
            paired = 1'b1;
            for (int tone = 0; tone < TONES; tone++)
                if (reserved[tone] && !reserved[(tone + 2048) % TONES])
                    paired = 1'b0;
            in_a_row |= row;
            pairs |= paired;
        end
        if (!in_a_row)
            fail("the case has no profile of 128 reserved tones in a row in one quarter");
        if (!pairs)
            fail("the case has no profile of 64 reserved pairs n, n+2048");
        if (!first_not_zero)
            fail("the case has no profile whose first reserved tone is not 0");
        load_tables();
        configure();
        send_all_back_to_back();
        check_counters("after the worst-case maps");
    endtask

    // The crafted cases one after another, each symbol checked: the eighth and ninth
    // peaks equal in one cycle, a peak at position 512 with tone 1 reserved, full-scale
    // spectra, maps that overrun the merge, and pairs of one cycle that enter the peak
    // list at its last places or near its top. The cases put these on both lanes, so
    // lane 0 takes the symbols of both.
    task automatic run_crafted();
        string folders [] = '{"tests/cases/peaks", "tests/cases/saturation", "tests/cases/overrun",
                              "tests/cases/pairs"};
        foreach (folders[number]) begin
            if (number == 0) begin
                start_case(folders[number], 0, 1);
            end else begin
                wait_outputs("before the next case");
                load_case(folders[number], 0, 1);
            end
            load_tables();
            configure();
            send_all_back_to_back();
            check_counters($sformatf("after the symbols of %s", folders[number]));
        end
    endtask

    // Table writes while tables-valid is 1, and a load with tables-valid 0.
    task automatic run_tables();
        logic [31:0] control;
        logic [31:0] value;
        longint finished_before;
        longint tones_before;
        start_case("tests/cases/normal");
        load_tables();
        configure();
        control = registers[CONTROL];

        // one write into each table during a symbol
        post_symbol(0, 0);
        wait_lanes();
        repeat (3000) @(posedge clk);
        u_ring.write_table(1, 17, ~tables[17]);
        u_ring.write_table(2, 33, ~tables[256 + 33]);
        u_ring.write_table(3, 5, ~tables[512 + 5]);
        u_ring.write_table(4, 3, tables[768 + 3] ^ 64'h0001_0001_0001_0001);
        table_drops += 4;
        u_ring.wait_cycles(16);
        u_ring.expect_register(TABLE_DROPS, table_drops, "after table writes during a symbol");
        check_counters("after table writes during a symbol");

        // a twiddle word written with tables-valid 0 changes the output
        write_config(CONTROL, control & ~32'h10);
        wait_status(WRITABLE, 1'b1, "after clearing tables-valid");
        refuse_start = '1;
        u_ring.write_table(1, 17, {tables[17][31:0], tables[17][63:32]});
        u_ring.wait_cycles(16);
        u_ring.expect_register(TABLE_DROPS, table_drops, "after a table write with tables-valid 0");

        // A second word 4 or 5 cycles behind the first is dropped, in the cycles where
        // the crossing's acknowledge is still on its way back. At 6 and 7 cycles the
        // crossing is idle again and the RTL takes the word.
        for (int distance = 4; distance < 6; distance++) begin
            u_ring.write_table_pair(1, 40 + distance, tables[40 + distance], distance);
            table_drops++;
        end
        u_ring.wait_cycles(16);
        u_ring.expect_register(TABLE_DROPS, table_drops, "after table words closer than the spacing rule");
        refuse_start = '0;
        write_config(CONTROL, control);
        wait_status(CURRENT, 1'b1, "after setting tables-valid");
        post_symbol(0, 1, 1'b1, 1'b1);
        wait_outputs("with a changed twiddle word");
        write_config(CONTROL, control & ~32'h10);
        wait_status(WRITABLE, 1'b1, "after clearing tables-valid again");
        u_ring.write_table(1, 17, tables[17]);
        write_config(CONTROL, control);
        wait_status(CURRENT, 1'b1, "after restoring the twiddle word");

        // A map write in the packet after tables-valid is cleared, while lane 0 takes a
        // map_start that the cleared bit has not reached yet, must be dropped.
        finished_before = u_sink.finished;
        tones_before = u_source.accepted_tones;
        post_symbol(0, 2);
        wait_tones(0, tones_before + 1);
        write_config(CONTROL, control & ~32'h10);
        u_ring.write_table(4, 0, tables[768] ^ 64'h0000_0000_0000_0001);
        table_drops++;
        for (int attempt = 0; attempt < 20000; attempt++) begin
            read_status(value);
            if (value[WRITABLE]) begin
                if (value[LANES-1:0] !== '1 || value[CURRENT] !== 1'b1)
                    fail($sformatf("STATUS %08h: writable without a current status of idle lanes", value));
                if (u_sink.finished == finished_before)
                    fail("STATUS writable while lane 0 still held its symbol");
                break;
            end
        end
        wait_outputs("after the cleared tables-valid");
        u_ring.expect_register(TABLE_DROPS, table_drops, "after a map write behind a cleared tables-valid");
        write_config(CONTROL, control);
        wait_status(CURRENT, 1'b1, "after setting tables-valid");
        check_counters("after the table channel checks");
    endtask

    // rst_n alone: as a table word crosses, long in mid-traffic with ring traffic, then
    // at its minimum length in a final pass.
    task automatic run_core_reset();
        logic [31:0] control;
        logic [31:0] value;
        start_case("tests/cases/workload");
        load_tables();

        // A twiddle word that the node has taken but the core has not, when rst_n
        // arrives, is abandoned: counted, reload set, and the table keeps its word,
        // which the symbols below check. rst_n falls between the packet's second and
        // third beat, too late for the node to refuse the word and too early for the
        // core to take it.
        fork
            u_ring.write_table(1, 17, ~tables[17]);
            begin
                do
                    @(posedge ring_clk);
                while (!(ring_in_valid && ring_in_start));
                @(posedge ring_clk);
                #1.0;
                assert_resets(1'b1, 1'b0);
            end
        join
        table_drops++;
        u_ring.wait_cycles(8);
        u_ring.expect_register(TABLE_DROPS, table_drops, "after a table word abandoned by the core reset");
        read_status(value);
        if (!value[RELOAD])
            fail($sformatf("STATUS %08h: reload not set by an abandoned table word", value));
        release_resets(1'b1, 1'b0);
        wait_status(CORE_IN_RESET, 1'b0, "after the reset that abandoned a table word");
        u_ring.write_register(STATUS, 32'h0000_0100);
        read_status(value);
        if (value[RELOAD])
            fail($sformatf("STATUS %08h: reload not cleared by writing 1", value));
        configure();
        control = registers[CONTROL];

        // long, with lane 0 in its second symbol and its first in the first pass
        post_symbol(0, 0);
        post_symbol(0, 1);
        wait_tones(0, TONES + 2000);
        assert_resets(1'b1, 1'b0);

        // the ring works on, and drops table writes with reload set
        #5.0;
        u_ring.expect_register(CONTROL, mirror[CONTROL], "in core reset");
        wait_status(CORE_IN_RESET, 1'b1, "in core reset", 100);

        // scan_mode passes the reset pins straight through, so the core stays in
        // reset and the ring node keeps its registers
        scan_mode = 1'b1;
        repeat (200) @(posedge clk);
        u_ring.expect_register(CONTROL, mirror[CONTROL], "with scan_mode high in core reset");
        scan_mode = 1'b0;
        write_config(CONTROL, control & ~32'h10);
        u_ring.write_table(2, 9, tables[256 + 9]);
        table_drops++;
        u_ring.wait_cycles(16);
        u_ring.expect_register(TABLE_DROPS, table_drops, "after a table write in core reset");
        read_status(value);
        if (!value[RELOAD])
            fail($sformatf("STATUS %08h: reload not set by a table write in core reset", value));

        // tones wait from the first cycle after the release
        wait_lanes();
        post_symbol(0, 0);
        release_resets(1'b1, 1'b0, 3000.0);
        first_ring_access(1'b0);
        wait_status(CORE_IN_RESET, 1'b0, "after the core reset");
        read_status(value);
        if (!value[RELOAD])
            fail($sformatf("STATUS %08h: reload cleared without a write", value));
        u_ring.write_register(STATUS, 32'h0000_0100);
        read_status(value);
        if (value[RELOAD])
            fail($sformatf("STATUS %08h: reload not cleared by writing 1", value));
        write_config(CONTROL, control);
        check_counters("after a core reset in mid-traffic");

        // minimum length during lane 0's final pass
        post_symbol(0, 1);
        wait_lanes();
        while (!u_sink.active)
            @(posedge clk);
        repeat ($urandom_range(1500)) @(posedge clk);
        assert_resets(1'b1, 1'b0);
        #5.0;
        post_symbol(0, 2);
        release_resets(1'b1, 1'b0);
        #0.01;
        first_ring_access(1'b0);
        check_counters("after a short core reset");
    endtask

    // ring_rst_n alone in mid-traffic, in mid-packet, then both resets together.
    task automatic run_ring_reset();
        start_case("tests/cases/normal", 0, 1);
        load_tables();
        configure();

        // lane 0 finishes what it holds, the second symbol in mid-reception
        post_symbol(0, 0);
        post_symbol(0, 1);
        wait_tones(0, TONES + 1500);
        assert_resets(1'b0, 1'b1);
        #12.0;
        u_ring.send_packet('{u_ring.header(1'b0, 0, CONTROL), 32'h0});
        release_resets(1'b0, 1'b1);
        first_ring_access(1'b1);
        check_mirror("after a ring reset");
        u_ring.expect_register(TABLE_DROPS, 32'h0, "after a ring reset");
        wait_outputs("after a ring reset in mid-traffic");

        // a ring reset in mid-packet, then a read and a write
        u_ring.send_packet('{u_ring.header(1'b1, 0, PROFILE)});
        pulse_resets(1'b0, 1'b1);
        u_ring.wait_cycles(5);
        u_ring.send_packet('{32'h0040_1234}, 1'b0);
        u_ring.send_packet('{u_ring.header(1'b1, 0, PROFILE), 32'h0000_0001}, 1'b0);
        u_ring.expect_register(PROFILE, mirror[PROFILE], "after a ring reset in mid-packet");
        write_config(PROFILE, registers[PROFILE]);
        u_ring.expect_register(PROFILE, mirror[PROFILE], "written after a ring reset in mid-packet");
        configure();
        check_counters("after the ring resets");

        // both resets together, one symbol in its first pass and the next in mid-reception
        post_symbol(0, 2);
        post_symbol(0, 3);
        wait_tones(0, u_source.accepted_tones + TONES + 2000);
        assert_resets(1'b1, 1'b1);
        #20.0;
        post_symbol(0, 0);
        release_resets(1'b1, 1'b1);
        #0.01;
        first_ring_access(1'b1);
        u_ring.wait_cycles(2);
        check_mirror("after both resets");
        configure();
        check_counters("after both resets");
    endtask

    // Resets from a random start, at their minimum length, in each cycle of a
    // configuration transfer.
    task automatic run_reset_sweep();
        logic [31:0] control;
        int sweep;
        start_case("tests/cases/workload");
        load_tables();
        configure();
        control = registers[CONTROL];
        if (control[LANES-1:0] != '1 || !control[4])
            fail("the case must enable every lane");

        // rst_n in each clk cycle of a transfer, lane 0 enabled and disabled in turn
        sweep = 100;
        void'($value$plusargs("SWEEP=%d", sweep));
        for (int offset = 0; offset < sweep; offset++) begin
            logic [1:0] pattern;
            pattern = offset % 2 == 1 ? 2'b01 : 2'b10;
            write_config(CONTROL, {control[31:2], pattern});
            repeat (offset) @(posedge clk);
            pulse_resets(1'b1, 1'b0);
            wait_ready(pattern, $sformatf("core reset %0d cycles into a transfer", offset));
        end

        // ring_rst_n in each ring cycle of a transfer
        for (int offset = 0; offset < 12; offset++) begin
            write_config(CONTROL, {control[31:2], 2'b10});
            u_ring.wait_cycles(offset);
            pulse_resets(1'b0, 1'b1);
            repeat (300) @(posedge clk);
            if (map_ready != '0)
                fail($sformatf("map_ready %b after a ring reset %0d cycles into a transfer", map_ready, offset));
            configure(1'b1, {control[31:2], 2'b01});
            wait_ready(2'b01, $sformatf("ring reset %0d cycles into a transfer", offset));
        end

        // the copy after a core reset in mid-transfer is the last one written
        write_config(CONTROL, control);
        write_config(STEP, registers[STEP] ^ 32'h0000_1357);
        wait_status(CURRENT, 1'b1, "after a step change");
        write_config(STEP, registers[STEP]);
        repeat (20) @(posedge clk);
        pulse_resets(1'b1, 1'b0);
        post_symbol(0, 0);
        check_counters("after the reset sweep");

        // both at their minimum length in mid-transfer
        write_config(STEP, registers[STEP] ^ 32'h0000_0246);
        repeat (10) @(posedge clk);
        pulse_resets(1'b1, 1'b1);
        u_ring.wait_cycles(4);
        check_mirror("after both resets");
        configure();
        post_symbol(0, 1);
        check_counters("after both resets at their minimum length");
    endtask

    // rst_n at points across one clk cycle while lane 0 takes tones: 1 ps after the rising
    // edge, a quarter period in, on the falling edge, 1 ps after it, three quarters in and
    // 1 ps before the next rising edge. The reset watch checks map_ready at each. After each
    // release a whole symbol must come out, with the counters started again from zero.
    task automatic run_reset_in_cycle();
        realtime points [6];
        start_case("tests/cases/workload");
        load_tables();
        configure();
        points = '{0.001, clk_period / 4.0, clk_high, clk_high + 0.001, clk_high + clk_low / 2.0,
                   clk_period - 0.001};
        foreach (points[number]) begin
            longint tones_before;
            int holds_before;
            string where;
            where = $sformatf("rst_n %0.3f ns into a clk cycle", points[number]);

            // a symbol cut inside its tones
            tones_before = u_source.accepted_tones;
            post_symbol(0, number % symbols[0]);
            wait_tones(0, tones_before + 200 + 700 * number);
            #(points[number]);
            if (map_valid !== '1 || map_ready !== '1)
                fail($sformatf("%s: map_valid %b map_ready %b, expected both high", where, map_valid, map_ready));
            holds_before = ready_holds_checked;
            rst_n = 1'b0;

            // The mapper goes on offering tones up to the first rising edge, as one that has
            // not yet seen the reset would, so that a tone is taken on that edge at every point.
            @(posedge clk);
            if (map_valid !== '1)
                fail($sformatf("%s: no tone offered on the first rising edge", where));
            assert_resets(1'b1, 1'b0);
            release_resets(1'b1, 1'b0);
            if (ready_holds_checked == holds_before)
                fail($sformatf("%s: the reset watch did not check map_ready", where));

            // traffic after the release
            post_symbol(0, (number + 1) % symbols[0]);
            check_counters({where, ", then a whole symbol"});
        end
    endtask

    // Symbol B waits in the other slot while A runs; a clip change and a ring reset
    // between B's map_start and its first pass must not reach B. A is the case's
    // first symbol of lane 0 and B its first of lane 1, with another profile.
    task automatic run_snapshot();
        int first;
        int second;
        longint tones_before;
        start_case("tests/cases/alternating", 0, 1);
        first = first_of_file[0];
        second = first_of_file[1];
        if (profiles[0][first] == profiles[0][second])
            fail("the case's first symbols of the two lanes share a profile");
        load_tables();
        configure();
        tones_before = u_source.accepted_tones;
        post_symbol(0, first);
        post_symbol(0, second);
        wait_tones(0, tones_before + TONES + 1);
        for (int profile = 0; profile < 4; profile++)
            write_config(PROFILE + profile, registers[PROFILE + profile] ^ 32'h0000_0c00);
        wait_status(CURRENT, 1'b1, "after the clip change");
        repeat (3000) @(posedge clk);
        if (u_sink.finished != 0)
            fail("the first symbol finished before the ring reset");
        pulse_resets(1'b0, 1'b1);
        wait_outputs("after the snapshot checks");
        configure();
        check_counters("after the snapshot checks");
    endtask

    // Clamped register writes and malformed symbols.
    task automatic run_malformed();
        bit clamped;
        start_case("tests/cases/clamped", 0, 1);
        load_tables();
        configure();

        if (case_iterations() != 4)
            fail("the case must run four iterations for the clamp check");
        write_config(ITERATIONS, 7);
        u_ring.expect_register(ITERATIONS, 4, "after writing 7");
        clamped = 1'b0;
        for (int profile = 0; profile < 4; profile++)
            if (case_count(profile) == 128) begin
                write_config(PROFILE + profile, {8'd0, 8'd200, registers[PROFILE + profile][15:0]});
                u_ring.expect_register(PROFILE + profile, mirror[PROFILE + profile], "after writing a count of 200");
                clamped = 1'b1;
            end
        if (!clamped)
            fail("the case has no profile with 128 reserved tones for the clamp check");
        wait_status(CURRENT, 1'b1, "after the clamped writes");

        // a symbol cut short at 4093 by the next map_start, then a tone after a
        // complete symbol, a map_start at index 5 in mid-symbol, a gap in the indices,
        // and a symbol whose profile input changes after its map_start
        post_partial(0, 1, 0, 4093);
        post_symbol(0, 0);
        post_tone(0, 0, 0, 1'b0);
        post_partial(0, 1, 0, 99);
        post_tone(0, 1, 5, 1'b1);
        post_partial(0, 1, 6, 200, 1'b0);
        post_partial(0, 0, 0, 4095, 1'b1, 1000);
        post_symbol(0, 1, 1'b1, 1'b0, 1'b1);
        dropped_count[0] += 4;
        check_counters("after malformed symbols");
    endtask

// Ring node, clock-domain crossings and resets, tested at the top level
`timescale 1ns/1ps

module tb_ring;

    localparam int LANES = 2;
    localparam real CLK_PERIOD = 0.709;
    localparam real RING_PERIOD = 8.0;

    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] ITERATIONS = 12'h001;
    localparam logic [11:0] STEP = 12'h002;
    localparam logic [11:0] PROFILE0 = 12'h008;
    localparam logic [11:0] STATUS = 12'h010;
    localparam logic [11:0] TABLE_DROPS = 12'h011;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLK_PERIOD / 2) clk = !clk;
    always #(RING_PERIOD / 2) ring_clk = !ring_clk;

    logic [LANES-1:0]    map_valid = '0;
    logic [LANES-1:0]    map_ready;
    logic [16*LANES-1:0] map_data_i = '0;
    logic [16*LANES-1:0] map_data_q = '0;
    logic [12*LANES-1:0] map_index = '0;
    logic [LANES-1:0]    map_start = '0;
    logic [2*LANES-1:0]  map_profile = '0;
    logic [LANES-1:0]    cp_valid;
    logic [LANES-1:0]    cp_start;
    logic [32*LANES-1:0] cp_data_i;
    logic [32*LANES-1:0] cp_data_q;
    logic [24*LANES-1:0] cp_index;
    logic                ring_in_valid = 1'b0;
    logic                ring_in_start = 1'b0;
    logic [31:0]         ring_in_data = '0;
    logic                ring_out_valid;
    logic                ring_out_start;
    logic [31:0]         ring_out_data;
    logic [11:0]         scan_out;

    augite_cfr #(
        .LANES (LANES)
    ) dut (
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
        .scan_mode      (1'b0),
        .scan_in        (12'd0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // ring output capture
    logic [32:0] out_beats [$];

    always @(posedge ring_clk) begin
        if (ring_out_valid)
            out_beats.push_back({ring_out_start, ring_out_data});
    end

    // Nothing leaves the node while its reset holds.
    logic ring_reset_before = 1'b1;

    always @(posedge ring_clk) begin
        if (ring_reset_before && dut.ring_reset && ring_out_valid)
            fail("beat forwarded during ring reset");
        ring_reset_before <= dut.ring_reset;
    end

    // Tables may only become writable once every lane is idle and refuses symbols.
    int reset_recent = 0;

    always @(posedge ring_clk) begin
        if (!rst_n || !ring_rst_n)
            reset_recent <= 4;
        else if (reset_recent > 0)
            reset_recent <= reset_recent - 1;
    end

    // At a reset's assertion the ring side learns of it a few cycles late, and a table
    // word it sends then is abandoned and counted.
    always @(posedge ring_clk) begin
        if (dut.u_ring_node.writable && reset_recent == 0 && rst_n && ring_rst_n) begin
            if (!(&dut.lane_idle))
                fail("writable while a lane is busy");
            if (|map_ready)
                fail("writable while a lane accepts a symbol");
            if (dut.tables_valid)
                fail("writable while the core copy has tables valid");
            if (!dut.config_current)
                fail("writable while the core copy is not current");
        end
    end

    // A metastable first stage can take a changed input one cycle late. We let every
    // synchronizer of the crossings do so at random, at most one cycle for each change,
    // so that events launched by one ring edge reach the core in different cycles.
    `define SYNC_JITTER(clock, path, held) \
        logic held = 1'b0; \
        always @(posedge clock) begin \
            if (path.d !== path.meta && !held && $urandom_range(0, 1) == 0) begin \
                automatic logic old = path.meta; \
                held = 1'b1; \
                #0.01; \
                force path.meta = old; \
                @(negedge clock); \
                release path.meta; \
            end else begin \
                held = 1'b0; \
            end \
        end

    `SYNC_JITTER(clk, dut.u_config_cdc.u_request_sync, config_request_held)
    `SYNC_JITTER(ring_clk, dut.u_config_cdc.u_acknowledge_sync, config_acknowledge_held)
    `SYNC_JITTER(ring_clk, dut.u_status_cdc.u_request_sync, status_request_held)
    `SYNC_JITTER(clk, dut.u_status_cdc.u_acknowledge_sync, status_acknowledge_held)
    `SYNC_JITTER(clk, dut.u_table_cdc.u_request_sync, table_request_held)
    `SYNC_JITTER(ring_clk, dut.u_table_cdc.u_acknowledge_sync, table_acknowledge_held)

    // table writes seen on the core side
    logic [74:0] core_tables [$];

    always @(posedge clk) begin
        if (dut.table_write)
            core_tables.push_back({dut.table_space, dut.table_address, dut.table_data});
    end

    // ring driver
    task automatic drive_beat(input logic start, input logic [31:0] data);
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_start = start;
        ring_in_data = data;
    endtask

    task automatic drive_idle();
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data = $urandom;
    endtask

    function automatic logic [31:0] header(input logic response, input logic [6:0] hops,
                                           input logic write, input logic [2:0] space,
                                           input logic [11:0] address);
        return {response, hops, write, space, 8'd0, address};
    endfunction

    // Sends a packet, or several (starts marks their headers), and returns the beats
    // that leave the node.
    task automatic packet(input logic [31:0] beats [$], output logic [32:0] returned [$],
                          input logic [7:0] starts = 8'b1);
        int expected;
        expected = out_beats.size() + beats.size();
        foreach (beats[i])
            drive_beat(starts[i], beats[i]);
        drive_idle();
        repeat (2) @(posedge ring_clk);
        #1;
        if (out_beats.size() != expected)
            fail($sformatf("%0d beats left the node, expected %0d", out_beats.size(), expected));
        returned = {};
        while (out_beats.size() > 0)
            returned.push_back(out_beats.pop_front());
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                  input logic [6:0] hops = 7'd0);
        logic [32:0] returned [$];
        packet('{header(1'b0, hops, 1'b1, 3'd0, address), data}, returned);
        if (returned.size() >= 2) begin
            if (hops == 0 && returned[0] != {1'b1, header(1'b1, 7'd0, 1'b1, 3'd0, address)})
                fail($sformatf("write header returned as %h", returned[0]));
            if (hops != 0 && returned[0] != {1'b1, header(1'b0, hops - 7'd1, 1'b1, 3'd0, address)})
                fail($sformatf("forwarded header %h", returned[0]));
            if (returned[1] != {1'b0, data})
                fail($sformatf("write data returned as %h", returned[1]));
        end
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                                 input logic [6:0] hops = 7'd0);
        logic [32:0] returned [$];
        logic [31:0] filler;
        filler = $urandom;
        packet('{header(1'b0, hops, 1'b0, 3'd0, address), filler}, returned);
        data = 'x;
        if (returned.size() >= 2) begin
            if (hops == 0 && returned[0] != {1'b1, header(1'b1, 7'd0, 1'b0, 3'd0, address)})
                fail($sformatf("read header returned as %h", returned[0]));
            if (hops != 0 && returned[0] != {1'b1, header(1'b0, hops - 7'd1, 1'b0, 3'd0, address)})
                fail($sformatf("forwarded header %h", returned[0]));
            if (hops != 0 && returned[1] != {1'b0, filler})
                fail("data of a forwarded read changed");
            data = returned[1][31:0];
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] data;
        register_read(address, data);
        if (data !== value)
            fail($sformatf("register %h reads %h, expected %h", address, data, value));
    endtask

    task automatic table_write(input logic [2:0] space, input logic [7:0] address,
                               input logic [63:0] data);
        logic [32:0] returned [$];
        packet('{header(1'b0, 7'd0, 1'b1, space, {4'd0, address}), data[31:0], data[63:32]},
               returned);
        if (returned.size() >= 1 && !returned[0][31])
            fail("table write left without its response bit");
        repeat (5) drive_idle();
    endtask

    task automatic wait_status(input int bit_index, input logic value, input int limit = 60);
        logic [31:0] data;
        for (int i = 0; i < limit; i++) begin
            register_read(STATUS, data);
            if (data[bit_index] == value)
                return;
        end
        fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
    endtask

    // The node's configuration and the core copy must agree once current.
    task automatic check_copy();
        if (!dut.config_current)
            fail("core copy not current");
        if (dut.lane_enable != dut.ring_lane_enable || dut.tables_valid != dut.ring_tables_valid
            || dut.iterations != dut.ring_iterations || dut.step != dut.ring_step
            || dut.clip != dut.ring_clip || dut.count != dut.ring_count)
            fail("core copy differs from the ring registers");
    endtask

    task automatic wait_ring_release();
        while (dut.ring_reset)
            @(posedge ring_clk);
    endtask

    // Resets of the minimum length, six ring cycles.
    task automatic core_reset_pulse();
        rst_n = 1'b0;
        #(6 * RING_PERIOD);
        rst_n = 1'b1;
    endtask

    task automatic ring_reset_pulse();
        ring_rst_n = 1'b0;
        #(6 * RING_PERIOD);
        ring_rst_n = 1'b1;
    endtask

    // lane 0 tones
    task automatic send_tone(input int lane, input logic start, input logic [11:0] index);
        @(posedge clk);
        #0.1;
        map_valid[lane] = 1'b1;
        map_start[lane] = start;
        map_index[12*lane +: 12] = index;
        map_data_i[16*lane +: 16] = 16'($urandom);
        map_data_q[16*lane +: 16] = 16'($urandom);
        do
            @(posedge clk);
        while (!map_ready[lane]);
        #0.1;
        map_valid[lane] = 1'b0;
        map_start[lane] = 1'b0;
    endtask

    // tests
    logic [31:0] data;
    logic [32:0] returned [$];
    int drops;
    int tables_before;

    task automatic test_registers();
        $display("registers, hop counts and clamps");
        expect_register(CONTROL, 32'h0);
        expect_register(ITERATIONS, 32'h4);
        expect_register(STEP, 32'h4000);
        for (int p = 0; p < 4; p++)
            expect_register(PROFILE0 + 12'(p), 32'h0000_2000);
        expect_register(TABLE_DROPS, 32'h0);

        // not ours: hop count falls, nothing changes here
        register_write(STEP, 32'h1234, 7'd3);
        register_read(STEP, data, 7'd1);
        expect_register(STEP, 32'h4000);

        // ours
        register_write(STEP, 32'hffff_1234);
        expect_register(STEP, 32'h1234);

        // responses pass unchanged and are not acted on
        packet('{header(1'b1, 7'd0, 1'b1, 3'd0, STEP), 32'h5555}, returned);
        if (returned.size() == 2 && (returned[0] != {1'b1, header(1'b1, 7'd0, 1'b1, 3'd0, STEP)}
                                     || returned[1] != {1'b0, 32'h5555}))
            fail("response packet changed");
        expect_register(STEP, 32'h1234);

        // clamps
        register_write(ITERATIONS, 32'h7);
        expect_register(ITERATIONS, 32'h4);
        register_write(ITERATIONS, 32'h5);
        expect_register(ITERATIONS, 32'h4);
        register_write(ITERATIONS, 32'h3);
        expect_register(ITERATIONS, 32'h3);
        register_write(PROFILE0 + 12'd1, 32'hff81_abcd);
        expect_register(PROFILE0 + 12'd1, 32'h0080_abcd);
        register_write(PROFILE0 + 12'd2, 32'h0080_0123);
        expect_register(PROFILE0 + 12'd2, 32'h0080_0123);
        register_write(PROFILE0 + 12'd3, 32'h007f_0042);
        expect_register(PROFILE0 + 12'd3, 32'h007f_0042);

        // reserved and unknown addresses
        for (int a = 3; a <= 5; a++) begin
            register_write(12'(a), 32'hffff_ffff);
            expect_register(12'(a), 32'h0);
        end
        register_write(12'h7ff, 32'hffff_ffff);
        expect_register(12'h7ff, 32'h0);
        expect_register(12'h040, 32'h0);

        // spaces 5 to 7 are forwarded with the response set
        packet('{header(1'b0, 7'd0, 1'b1, 3'd6, 12'h001), 32'h0}, returned);
        if (returned.size() == 2 && (!returned[0][31] || returned[1] != {1'b0, 32'h0}))
            fail("space 6 packet");
        expect_register(ITERATIONS, 32'h3);

        // a start in mid-packet begins a new packet
        drive_beat(1'b1, header(1'b0, 7'd0, 1'b1, 3'd0, STEP));
        drive_idle();
        repeat (2) @(posedge ring_clk);
        out_beats = {};
        register_write(STEP, 32'h2222);
        expect_register(STEP, 32'h2222);

        // lane counters
        for (int lane = 0; lane < LANES; lane++) begin
            wait_status(5, 1'b1);
            expect_register(12'h021 + 12'(16 * lane), {16'd0, dut.map_overruns[lane]});
            expect_register(12'h022 + 12'(16 * lane), {16'd0, dut.symbols_done[lane]});
            expect_register(12'h020 + 12'(16 * lane), {16'd0, dut.symbols_dropped[lane]});
        end
        check_copy();
    endtask

    task automatic test_ring_reset_mid_packet();
        $display("ring reset in mid-packet");
        drive_beat(1'b1, header(1'b0, 7'd0, 1'b1, 3'd0, STEP));
        fork
            ring_reset_pulse();
            repeat (8) drive_beat(1'b0, 32'h0000_7777);
        join
        drive_idle();
        wait_ring_release();
        repeat (2) @(posedge ring_clk);
        out_beats = {};

        // an orphan data beat is forwarded but not acted on
        drive_beat(1'b0, 32'h0000_7777);
        drive_idle();
        repeat (2) @(posedge ring_clk);
        if (out_beats.size() != 1 || out_beats[0] != {1'b0, 32'h0000_7777})
            fail($sformatf("orphan beat after ring reset: %p", out_beats));
        out_beats = {};
        expect_register(STEP, 32'h4000);

        // read and write in the first cycle after the reset ends
        ring_reset_pulse();
        wait_ring_release();
        #1;
        ring_in_valid = 1'b1;
        ring_in_start = 1'b1;
        ring_in_data = header(1'b0, 7'd0, 1'b0, 3'd0, ITERATIONS);
        @(posedge ring_clk);
        #1;
        ring_in_start = 1'b0;
        ring_in_data = 32'h0;
        drive_idle();
        repeat (2) @(posedge ring_clk);
        if (out_beats.size() != 2 || out_beats[1] != {1'b0, 32'h4})
            fail("read in the first cycle after ring reset");
        out_beats = {};
        ring_reset_pulse();
        wait_ring_release();
        #1;
        ring_in_valid = 1'b1;
        ring_in_start = 1'b1;
        ring_in_data = header(1'b0, 7'd0, 1'b1, 3'd0, ITERATIONS);
        @(posedge ring_clk);
        #1;
        ring_in_start = 1'b0;
        ring_in_data = 32'h2;
        drive_idle();
        repeat (2) @(posedge ring_clk);
        out_beats = {};
        expect_register(ITERATIONS, 32'h2);
        wait_status(5, 1'b1);
        check_copy();
    endtask

    task automatic make_writable();
        register_write(CONTROL, 32'h03);
        wait_status(4, 1'b1);
    endtask

    task automatic test_tables();
        logic [63:0] word;
        $display("table writes");
        make_writable();

        // accepted, one for each space
        for (int space = 1; space <= 4; space++) begin
            word = {$urandom, $urandom};
            tables_before = core_tables.size();
            table_write(3'(space), 8'(space * 3), word);
            if (core_tables.size() != tables_before + 1
                || core_tables[$] != {3'(space), 8'(space * 3), word})
                fail($sformatf("table write to space %0d not delivered", space));
            if (space == 3 && dut.u_kernel_unit.u_kernel.u_macro.mem[9] !== word)
                fail("kernel macro not written");
            if (space == 4 && dut.u_map_unit.u_map.u_macro.mem[12] !== word)
                fail("map macro not written");
        end
        expect_register(TABLE_DROPS, 32'h0);

        // a space 5 write goes nowhere
        tables_before = core_tables.size();
        table_write(3'd5, 8'd1, 64'h1);
        if (core_tables.size() != tables_before)
            fail("space 5 write delivered");

        // channel busy: the second of two close writes is dropped
        tables_before = core_tables.size();
        packet('{header(1'b0, 7'd0, 1'b1, 3'd3, 12'd20), 32'h1, 32'h2,
                 header(1'b0, 7'd0, 1'b1, 3'd3, 12'd21), 32'h3, 32'h4}, returned, 8'b1001);
        repeat (6) drive_idle();
        if (core_tables.size() != tables_before + 1)
            fail("close table writes");
        expect_register(TABLE_DROPS, 32'h1);

        // tables valid: dropped and counted, no reload
        register_write(CONTROL, 32'h13);
        tables_before = core_tables.size();
        table_write(3'd3, 8'd1, 64'h1);
        if (core_tables.size() != tables_before)
            fail("table write with tables valid delivered");
        expect_register(TABLE_DROPS, 32'h2);
        register_read(STATUS, data);
        if (data[8] || data[4])
            fail("reload or writable set with tables valid");

        // a table read is forwarded with the response set
        packet('{header(1'b0, 7'd0, 1'b0, 3'd3, 12'd1), 32'h9, 32'h8}, returned);
        if (returned.size() == 3 && (!returned[0][31] || returned[1] != {1'b0, 32'h9}
                                     || returned[2] != {1'b0, 32'h8}))
            fail("table read changed");
        expect_register(TABLE_DROPS, 32'h2);
    endtask

    task automatic test_reload();
        $display("reload on a core reset");
        make_writable();
        rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        register_read(STATUS, data);
        if (!data[6] || data[4])
            fail("status in core reset");
        tables_before = core_tables.size();
        table_write(3'd1, 8'd1, 64'h1);
        expect_register(TABLE_DROPS, 32'h3);
        register_read(STATUS, data);
        if (!data[8])
            fail("reload not set by a drop in core reset");
        rst_n = 1'b1;
        wait_status(5, 1'b1);
        check_copy();

        // write one to clear
        register_write(STATUS, 32'h0);
        register_read(STATUS, data);
        if (!data[8])
            fail("reload cleared by a zero");
        register_write(STATUS, 32'h100);
        register_read(STATUS, data);
        if (data[8])
            fail("reload not cleared");
        if (core_tables.size() != tables_before)
            fail("table written in core reset");

        // a transfer still pending when the core reset is seen
        wait_status(4, 1'b1);
        tables_before = core_tables.size();
        drive_beat(1'b1, header(1'b0, 7'd0, 1'b1, 3'd1, 12'd2));
        drive_beat(1'b0, 32'h5);
        drive_beat(1'b0, 32'h6);
        @(posedge ring_clk);
        #0.05;
        rst_n = 1'b0;
        drive_idle();
        repeat (6) @(posedge ring_clk);
        rst_n = 1'b1;
        out_beats = {};
        expect_register(TABLE_DROPS, 32'h4);
        register_read(STATUS, data);
        if (!data[8])
            fail("reload not set by an abandoned transfer");
        if (core_tables.size() != tables_before)
            fail("abandoned table word was written");
        register_write(STATUS, 32'h100);
        wait_status(5, 1'b1);
        check_copy();
    endtask

    task automatic test_reset_handshake();
        $display("configuration after each reset");
        register_write(STEP, 32'h0777);
        wait_status(5, 1'b1);
        check_copy();

        core_reset_pulse();
        if (dut.config_current)
            fail("copy current right after core reset");
        wait_status(5, 1'b1);
        check_copy();
        if (dut.step != 16'h0777)
            fail("step lost by a core reset");

        ring_reset_pulse();
        if (dut.config_current)
            fail("copy current right after ring reset");
        wait_ring_release();
        wait_status(5, 1'b1);
        check_copy();
        if (dut.step != 16'h4000)
            fail("defaults not sent after ring reset");

        fork
            core_reset_pulse();
            ring_reset_pulse();
        join
        wait_ring_release();
        wait_status(5, 1'b1);
        check_copy();
    endtask

    task automatic reset_pulse(input int which);
        if (which == 0)
            ring_reset_pulse();
        else if (which == 1)
            core_reset_pulse();
        else
            fork
                ring_reset_pulse();
                core_reset_pulse();
            join
    endtask

    // Reset of either domain or both at every clk cycle of a configuration or table
    // transfer.
    task automatic test_reset_sweep();
        int delay;
        int which;
        int written_and_counted = 0;
        logic [63:0] word;
        $display("reset in each cycle of a transfer");
        for (int kind = 0; kind < 6; kind++) begin
            which = kind % 3;
            for (delay = 0; delay < 72; delay += 1) begin
                if (kind < 3) begin
                    fork
                        register_write(STEP, 32'($urandom));
                        begin
                            @(posedge dut.u_config_cdc.request);
                            repeat (delay) @(posedge clk);
                            #0.05;
                            reset_pulse(which);
                        end
                    join
                end else begin
                    make_writable();
                    word = {$urandom, $urandom};
                    tables_before = core_tables.size();
                    register_read(TABLE_DROPS, data);
                    drops = int'(data);
                    fork
                        table_write(3'd2, 8'(delay), word);
                        begin
                            @(posedge dut.u_table_cdc.request);
                            repeat (delay) @(posedge clk);
                            #0.05;
                            reset_pulse(which);
                        end
                    join
                end
                wait_ring_release();
                wait_status(5, 1'b1);
                check_copy();
                if (kind >= 3) begin
                    if (core_tables.size() > tables_before + 1)
                        fail("table word written twice");
                    if (core_tables.size() == tables_before + 1 && core_tables[$] != {3'd2, 8'(delay), word})
                        fail("table word corrupted by a reset");
                    if (which == 1) begin
                        register_read(TABLE_DROPS, data);
                        if (core_tables.size() == tables_before && int'(data) != drops + 1)
                            fail($sformatf("table word lost and not counted, delay %0d", delay));
                        written_and_counted += int'(core_tables.size() != tables_before && int'(data) != drops);
                        register_write(STATUS, 32'h100);
                    end
                end
            end
        end
        $display("%0d table words written by the core and also counted as abandoned",
                 written_and_counted);
    endtask

    // Tables valid cleared while lane 0 starts a symbol. The start lands in the cycles
    // around the change of the core copy, and the status handshake meets it at a
    // different phase in every round.
    task automatic test_writable_race();
        int late_starts = 0;
        int offset;
        $display("writable race");
        for (int round = 0; round < 200; round++) begin
            register_write(CONTROL, 32'h13);
            wait_status(5, 1'b1);
            repeat ($urandom_range(0, 90)) @(posedge clk);
            offset = $urandom_range(0, 3) == 0 ? $urandom_range(0, 3) : 1;
            fork
                register_write(CONTROL, 32'h03);
                begin
                    @(posedge dut.u_config_cdc.capture);
                    repeat (offset) @(posedge clk);
                    #0.1;
                    if (map_ready[0]) begin
                        late_starts += int'(!dut.tables_valid);
                        map_valid[0] = 1'b1;
                        map_start[0] = 1'b1;
                        map_index[11:0] = 12'd0;
                        @(posedge clk);
                        #0.1;
                        map_valid[0] = 1'b0;
                        map_start[0] = 1'b0;
                    end
                end
            join
            repeat (12) drive_idle();

            // A start tone with a nonzero index drops the symbol and lets the lane drain.
            if (!dut.lane_idle[0]) begin
                register_read(STATUS, data);
                if (data[4])
                    fail("writable while a symbol is being received");
                send_tone(0, 1'b1, 12'd1);
            end
            wait_status(4, 1'b1, 5000);
        end
        $display("%0d symbols started after the copy cleared tables valid", late_starts);
        if (late_starts == 0)
            fail("the race was never exercised");
    endtask

    initial begin
        $display("ring test start");
        #(10 * RING_PERIOD);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_ring_release();
        repeat (2) drive_idle();
        out_beats = {};

        test_registers();
        test_ring_reset_mid_packet();
        test_tables();
        test_reload();
        test_reset_handshake();
        test_reset_sweep();
        test_writable_race();

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule

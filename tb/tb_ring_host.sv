// Ring host: sends packets into ring_in and checks every beat that comes back on ring_out
module tb_ring_host (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    output logic        ring_in_valid,
    output logic        ring_in_start,
    output logic [31:0] ring_in_data,
    input  logic        ring_out_valid,
    input  logic        ring_out_start,
    input  logic [31:0] ring_out_data
);
    import tb_bench_pkg::*;

    localparam int TABLE_SPACING = 8;

    longint ring_cycle = 0;
    bit trace = 0;
    initial trace = $test$plusargs("TRACE_RING");
    bit busy = 1'b0;
    longint last_table_start = -100;

    // the node's packet state as the host expects it
    bit       acting = 1'b0;
    bit       acting_write = 1'b0;
    int       acting_space = 0;
    int       beat_number = 0;

    // register read results
    logic [31:0] read_value = '0;
    int          read_sequence = 0;
    longint      responses = 0;
    longint      beats_forwarded = 0;

    // edges since ring_rst_n was last seen rising
    int edges_since_release = 0;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data = '0;
    end

    // Beats are driven at the falling edge. The node's inputs are taken at the rising
    // edge and its outputs compared at the falling edge, so neither side races the clock.
    logic       captured_valid = 1'b0;
    logic       captured_start = 1'b0;
    logic [31:0] captured_data = '0;
    bit         captured_in_reset = 1'b1;
    bit         captured_uncertain = 1'b0;

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
        if (!ring_rst_n)
            edges_since_release = 0;
        else if (edges_since_release < 1000)
            edges_since_release++;
        captured_valid = ring_in_valid;
        captured_start = ring_in_start;
        captured_data = ring_in_data;
        captured_in_reset = !ring_rst_n;
        captured_uncertain = ring_rst_n && edges_since_release <= 3;
    end

    always @(negedge ring_clk) begin
        logic [31:0] wanted;
        bit          forwarded;
        bit          uncertain;

        if (trace)
            $display("TRACE %0t in %b%b %08h out %b%b %08h rst %b", $time, ring_in_valid, ring_in_start, ring_in_data,
                     ring_out_valid, ring_out_start, ring_out_data, ring_rst_n);

        // A beat arriving in ring reset is lost, and so may be one in the two cycles the
        // synchronizer takes to release the node, or one when the reset falls. The node
        // then waits for a start beat.
        uncertain = captured_uncertain || !ring_rst_n;
        if (!ring_rst_n) begin
            acting = 1'b0;
            beat_number = 0;
        end
        if (captured_in_reset) begin
            if (ring_out_valid)
                fail($sformatf("ring_out_valid high one cycle after a beat that arrived in ring reset (data %08h)", ring_out_data));
        end else if (captured_valid) begin
            forwarded = ring_out_valid;
            if (!forwarded && !uncertain)
                fail($sformatf("beat %08h (start %0b) was not forwarded", captured_data, captured_start));
            if (forwarded) begin
                beats_forwarded++;
                if (ring_out_start !== captured_start)
                    fail($sformatf("ring_out_start %0b for a beat sent with start %0b", ring_out_start, captured_start));
                wanted = captured_data;
                if (captured_start) begin
                    beat_number = 0;
                    acting = 1'b0;
                    if (!captured_data[31] && captured_data[30:24] == 7'd0) begin
                        acting = 1'b1;
                        acting_write = captured_data[23];
                        acting_space = int'(captured_data[22:20]);
                        wanted[31] = 1'b1;
                    end else if (!captured_data[31]) begin
                        wanted[30:24] = captured_data[30:24] - 7'd1;
                    end
                    if (ring_out_data !== wanted)
                        fail($sformatf("header %08h came back as %08h, expected %08h", captured_data, ring_out_data, wanted));
                    if (acting)
                        responses++;
                end else begin
                    beat_number++;
                    if (acting && acting_space == 0 && !acting_write && beat_number == 1) begin
                        read_value = ring_out_data;
                        read_sequence++;
                    end else if (ring_out_data !== wanted) begin
                        fail($sformatf("data beat %08h came back as %08h", captured_data, ring_out_data));
                    end
                end
            end
        end else if (ring_out_valid) begin
            fail($sformatf("ring_out_valid high with no beat sent (data %08h)", ring_out_data));
        end
    end

    // header fields
    function automatic logic [31:0] header(bit write, int space, int address, int hops = 0, bit response = 1'b0);
        logic [31:0] word;
        word = '0;
        word[31] = response;
        word[30:24] = 7'(hops);
        word[23] = write;
        word[22:20] = 3'(space);
        word[11:0] = 12'(address);
        return word;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge ring_clk);
    endtask

    task automatic take_ring();
        while (busy)
            @(posedge ring_clk);
        busy = 1'b1;
    endtask

    // Sends beats back to back, start on the first.
    task automatic send_packet(logic [31:0] beats [$], bit start_first = 1'b1);
        take_ring();
        foreach (beats[number]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_start = start_first && number == 0;
            ring_in_data = beats[number];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data = '0;
        busy = 1'b0;
    endtask

    task automatic write_register(int address, logic [31:0] value);
        send_packet('{header(1'b1, 0, address), value});
    endtask

    // A read that may go unanswered (answered = 0 after wait_limit cycles).
    task automatic try_read(int address, output logic [31:0] value, output bit answered,
                            input logic [31:0] placeholder = 32'h5a5a_5a5a, input int wait_limit = 12);
        int sequence_before;
        sequence_before = read_sequence;
        send_packet('{header(1'b0, 0, address), placeholder});
        answered = 1'b0;
        for (int waited = 0; waited < wait_limit && !answered; waited++) begin
            @(negedge ring_clk);
            answered = read_sequence != sequence_before;
        end
        value = read_value;
    endtask

    task automatic read_register(int address, output logic [31:0] value);
        bit answered;
        try_read(address, value, answered);
        if (!answered) begin
            fail($sformatf("no response to a read of register %03h", address));
            value = '0;
        end
    endtask

    task automatic expect_register(int address, logic [31:0] wanted, string context_text = "");
        logic [31:0] value;
        read_register(address, value);
        if (value !== wanted)
            fail($sformatf("register %03h reads %08h, expected %08h %s", address, value, wanted, context_text));
    endtask

    // Table packets start at least TABLE_SPACING ring cycles apart.
    task automatic write_table(int space, int address, logic [63:0] data);
        while (ring_cycle < last_table_start + TABLE_SPACING)
            @(posedge ring_clk);
        take_ring();
        last_table_start = ring_cycle + 1;
        busy = 1'b0;
        send_packet('{header(1'b1, space, address), data[31:0], data[63:32]});
    endtask

    // The same word twice, the second packet starting distance cycles after the first
    // (4 to 8), which breaks the spacing rule on purpose.
    task automatic write_table_pair(int space, int address, logic [63:0] data, int distance);
        write_table(space, address, data);
        take_ring();
        repeat (distance - 4) @(negedge ring_clk);
        last_table_start = ring_cycle + 1;
        busy = 1'b0;
        send_packet('{header(1'b1, space, address), data[31:0], data[63:32]});
    endtask

endmodule

// Mapper port of a lane: checks each tone against the symbol's own count and
// packs four tones into one frame-buffer word.
//
// A symbol starts with map_start at index 0 and takes one free slot. A tone out
// of sequence drops the symbol, frees its slot and counts one, after which tones
// are ignored until the next map_start at index 0. map_ready is computed one
// cycle ahead from the state that the current transfer leaves behind. Symbol
// events and frame-buffer writes leave through registers, because the port
// inputs arrive late in the cycle.
module cfr_packer (
    input  logic         clk,
    input  logic         reset,
    input  logic         test_enable,

    // mapper
    input  logic         map_valid,
    output logic         map_ready,
    input  logic [15:0]  map_data_i,
    input  logic [15:0]  map_data_q,
    input  logic [11:0]  map_index,
    input  logic         map_start,
    input  logic [1:0]   map_profile,

    // admission
    input  logic         start_permitted,
    input  logic [1:0]   slot_empty,
    input  logic [1:0]   other_pending,

    // symbol events, a cycle after the tone
    output logic         symbol_start,
    output logic         symbol_complete,
    output logic         symbol_drop,
    output logic         symbol_release,
    output logic         event_slot,
    output logic [1:0]   event_profile,
    output logic         receiving,

    // frame-buffer write, a cycle after the word's last tone
    output logic         write_request,
    output logic         write_slot,
    output logic [1:0]   write_quarter,
    output logic [7:0]   write_word,
    output logic [127:0] write_data
);

    logic        ignoring;
    logic        fill_slot;
    logic        fill_free;
    logic [11:0] expected;

    logic        transfer;
    logic        start_tone;
    logic        in_order;
    logic        advance;
    logic        restart;
    logic        first_tone;
    logic        starting;
    logic        completing;
    logic        dropping;
    logic        releasing;
    logic        free_slot;
    logic        new_slot;

    logic        ready_hold;
    logic        ready_advance;
    logic        ready_next;

    logic        data_clk;
    logic        word_clk;
    logic [31:0] tone;
    logic [31:0] tone_2;
    logic [31:0] tone_1;
    logic [31:0] tone_0;

    assign transfer = map_valid && map_ready;
    assign start_tone = map_start && map_index == 12'd0;
    assign in_order = !map_start && map_index == expected;

    // transfer outcome
    assign advance = transfer && receiving && in_order;
    assign restart = transfer && receiving && !in_order && start_tone && start_permitted;
    assign first_tone = transfer && !receiving && start_tone;
    assign starting = first_tone || restart;
    assign completing = advance && expected == 12'd4095;
    assign dropping = transfer && !ignoring && !advance && !first_tone;
    assign releasing = transfer && receiving && !advance;

    // The sequencer shows a slot that we free two cycles late, so we keep
    // using our own freed slot until then.
    assign free_slot = fill_free || slot_empty[0] || slot_empty[1];
    assign new_slot = fill_free ? fill_slot : slot_empty[0] ? 1'b0 : 1'b1;

    // symbol state
    always_ff @(posedge clk) begin
        if (reset) begin
            receiving <= 1'b0;
            ignoring <= 1'b0;
            fill_free <= 1'b0;
            expected <= 12'd0;
            fill_slot <= 1'b0;
        end else if (transfer) begin
            if (first_tone) begin
                receiving <= 1'b1;
                ignoring <= 1'b0;
                fill_free <= 1'b0;
                expected <= 12'd1;
                fill_slot <= new_slot;
            end else if (restart) begin
                expected <= 12'd1;
            end else if (advance) begin
                receiving <= expected != 12'd4095;
                expected <= expected + 12'd1;
            end else begin
                receiving <= 1'b0;
                ignoring <= 1'b1;
                fill_free <= fill_free || receiving;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            symbol_start <= 1'b0;
            symbol_complete <= 1'b0;
            symbol_drop <= 1'b0;
            symbol_release <= 1'b0;
        end else begin
            symbol_start <= starting;
            symbol_complete <= completing;
            symbol_drop <= dropping;
            symbol_release <= releasing;
        end
    end

    always_ff @(posedge clk) begin
        event_slot <= first_tone ? new_slot : fill_slot;
        event_profile <= map_profile;
    end

    // Outcomes that do not depend on the tone now at the port are prepared from
    // the state, so that the port inputs pass few gates on their way to map_ready.
    assign ready_hold = receiving ? !(expected == 12'd4095 && other_pending[fill_slot])
                                  : start_permitted && free_slot;
    assign ready_advance = expected == 12'd4094 ? !other_pending[fill_slot]
                         : expected == 12'd4095 ? start_permitted && slot_empty[!fill_slot]
                         : 1'b1;

    always_comb begin
        if (!transfer)
            ready_next = ready_hold;
        else if (receiving)
            ready_next = in_order ? ready_advance : start_permitted;
        else
            ready_next = start_tone || (start_permitted && free_slot);
    end

    always_ff @(posedge clk) begin
        if (reset)
            map_ready <= 1'b0;
        else
            map_ready <= ready_next;
    end

    // word assembly
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (transfer || reset),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    // The word register loads only with a word's last tone, so that it holds
    // through the write two cycles later.
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((transfer && expected[1:0] == 2'd3) || reset),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    assign tone = {map_data_q, map_data_i};

    always_ff @(posedge data_clk) begin
        tone_2 <= tone;
        tone_1 <= tone_2;
        tone_0 <= tone_1;
    end

    always_ff @(posedge word_clk) begin
        write_data <= {tone, tone_2, tone_1, tone_0};
    end

    always_ff @(posedge clk) begin
        if (reset)
            write_request <= 1'b0;
        else
            write_request <= advance && expected[1:0] == 2'd3;
    end

    always_ff @(posedge clk) begin
        write_slot <= fill_slot;
        write_quarter <= expected[11:10];
        write_word <= expected[9:2];
    end

endmodule

// Builds the reserved-tone list of a symbol from the shared map.
//
// The first phase reads map words 0..count-1 of the symbol's profile on the
// lane's own shared-slot cycles, stores them in map order at value words 128+k
// and writes zero to value words 0..count-1 in the cycles between. The second
// phase merges the four quarter runs of the map-order list by (n, quarter)
// into the list flops. Each run keeps a queue of four entries, refilled from
// the value macro, so that one entry can leave every cycle.
module cfr_list_build #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        start,
    input  logic [1:0]  profile,
    input  logic [7:0]  count,
    output logic        done,

    // shared map
    input  logic        shared_slot,
    output logic        map_read,
    output logic [6:0]  map_word,
    output logic [1:0]  map_read_profile,
    input  logic        map_tone_valid,
    input  logic [11:0] map_tone,

    // values, controls for the next cycle, data registered by the lane
    output logic        value_request,
    output logic        value_write,
    output logic [7:0]  value_address,
    output logic [31:0] value_write_data,
    input  logic [18:0] value_data,

    // list
    output logic        list_write,
    output logic [6:0]  list_index,
    output logic [19:0] list_entry
);

    typedef struct packed {
        logic [6:0]  rank;
        logic [11:0] tone;
    } head_t;

    typedef enum logic [1:0] {
        BUILD_IDLE,
        BUILD_STORE,
        BUILD_MERGE
    } build_state_t;

    build_state_t state;

    // store phase
    logic [7:0]  requested;
    logic [7:0]  stored;
    logic [7:0]  cleared;
    logic        tone_valid;
    logic [11:0] tone;
    logic [3:0][7:0] quarter_count;
    logic        store_done;

    // merge phase
    logic [3:0][7:0] run_read;
    logic [3:0][7:0] run_end;
    logic [3:0][2:0] run_pending;
    logic [3:0][2:0] run_fill;
    head_t [3:0][3:0] run_queue;
    logic [3:0]  run_landing;
    logic [3:0]  run_ready;
    logic [3:0]  wins;
    logic [3:0]  want;
    logic [3:0]  issue;
    logic        emit;
    logic [2:0]  tag_valid;
    logic [2:0][1:0] tag_run;
    logic [7:0]  emitted;
    logic [18:0] emit_head;
    logic [6:0]  emit_index;
    logic        emit_valid;
    logic [9:0]  previous_n;
    logic        last_written;

    // store phase: map reads on the lane's slot cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            map_read <= 1'b0;
        end else begin
            map_read <= state == BUILD_STORE && requested < count && shared_slot != LANE[0];
        end
    end

    always_ff @(posedge clk) begin
        map_word <= requested[6:0];
        map_read_profile <= profile;
        tone <= map_tone;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tone_valid <= 1'b0;
        end else begin
            tone_valid <= map_tone_valid && state == BUILD_STORE;
        end
    end

    assign store_done = requested == count && stored == count && cleared == count
                     && !tone_valid && !map_read;

    always_ff @(posedge clk) begin
        if (reset || state == BUILD_IDLE) begin
            requested <= 8'd0;
            stored <= 8'd0;
            cleared <= 8'd0;
            quarter_count <= '0;
        end else if (state == BUILD_STORE) begin
            if (requested < count && shared_slot != LANE[0])
                requested <= requested + 8'd1;
            if (tone_valid) begin
                stored <= stored + 8'd1;
                quarter_count[tone[11:10]] <= quarter_count[tone[11:10]] + 8'd1;
            end else if (cleared < count) begin
                cleared <= cleared + 8'd1;
            end
        end
    end

    // value macro requests of both phases
    always_comb begin
        value_request = 1'b0;
        value_write = 1'b0;
        value_address = 8'd0;
        value_write_data = 32'd0;
        if (state == BUILD_STORE) begin
            if (tone_valid) begin
                value_request = 1'b1;
                value_write = 1'b1;
                value_address = {1'b1, stored[6:0]};
                value_write_data = {13'd0, stored[6:0], tone};
            end else if (cleared < count) begin
                value_request = 1'b1;
                value_write = 1'b1;
                value_address = {1'b0, cleared[6:0]};
            end
        end else if (state == BUILD_MERGE) begin
            for (int q = 3; q >= 0; q--) begin
                if (issue[q]) begin
                    value_request = 1'b1;
                    value_address = {1'b1, run_read[q][6:0]};
                end
            end
        end
    end

    // phase sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= BUILD_IDLE;
        end else begin
            case (state)
                BUILD_IDLE:
                    if (start)
                        state <= BUILD_STORE;
                BUILD_STORE:
                    if (store_done)
                        state <= count == 8'd0 ? BUILD_IDLE : BUILD_MERGE;
                default:
                    if (last_written)
                        state <= BUILD_IDLE;
            endcase
        end
    end

    // merge phase: runs, their reads and the four-way choice
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            want[q] = run_read[q] != run_end[q] && {1'b0, run_fill[q]} + {1'b0, run_pending[q]} < 4'd4;
            run_ready[q] = run_fill[q] != 3'd0 || (run_read[q] == run_end[q] && run_pending[q] == 3'd0);
            run_landing[q] = tag_valid[2] && tag_run[2] == q[1:0];
        end
        issue = 4'd0;
        if (state == BUILD_MERGE) begin
            if (want[0])
                issue[0] = 1'b1;
            else if (want[1])
                issue[1] = 1'b1;
            else if (want[2])
                issue[2] = 1'b1;
            else if (want[3])
                issue[3] = 1'b1;
        end
    end

    // Ties in n go to the lower quarter.
    always_comb begin
        for (int a = 0; a < 4; a++) begin
            wins[a] = run_fill[a] != 3'd0;
            for (int b = 0; b < 4; b++) begin
                if (b < a && run_fill[b] != 3'd0 && run_queue[b][0].tone[9:0] <= run_queue[a][0].tone[9:0])
                    wins[a] = 1'b0;
                if (b > a && run_fill[b] != 3'd0 && run_queue[b][0].tone[9:0] < run_queue[a][0].tone[9:0])
                    wins[a] = 1'b0;
            end
        end
        emit = state == BUILD_MERGE && run_ready == 4'hf && wins != 4'd0;
    end

    always_ff @(posedge clk) begin
        if (reset || state != BUILD_MERGE) begin
            run_read[0] <= 8'd0;
            run_read[1] <= quarter_count[0];
            run_read[2] <= quarter_count[0] + quarter_count[1];
            run_read[3] <= quarter_count[0] + quarter_count[1] + quarter_count[2];
            run_end[0] <= quarter_count[0];
            run_end[1] <= quarter_count[0] + quarter_count[1];
            run_end[2] <= quarter_count[0] + quarter_count[1] + quarter_count[2];
            run_end[3] <= count;
            run_pending <= '0;
            run_fill <= '0;
            tag_valid <= 3'd0;
            emitted <= 8'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue != 4'd0};
            if (emit)
                emitted <= emitted + 8'd1;
            for (int q = 0; q < 4; q++) begin
                if (issue[q])
                    run_read[q] <= run_read[q] + 8'd1;
                run_pending[q] <= run_pending[q] + {2'd0, issue[q]} - {2'd0, run_landing[q]};
                run_fill[q] <= run_fill[q] - {2'd0, emit && wins[q]} + {2'd0, run_landing[q]};
            end
        end
    end

    // run queues: pop the head, then put the arriving entry behind the rest
    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++) begin
            for (int i = 0; i < 4; i++) begin
                if (run_landing[q] && run_fill[q] - {2'd0, emit && wins[q]} == 3'(i))
                    run_queue[q][i] <= value_data;
                else if (emit && wins[q] && i < 3)
                    run_queue[q][i] <= run_queue[q][i+1];
            end
        end
    end

    always_ff @(posedge clk) begin
        tag_run[0] <= issue[1] ? 2'd1 : issue[2] ? 2'd2 : issue[3] ? 2'd3 : 2'd0;
        tag_run[1] <= tag_run[0];
        tag_run[2] <= tag_run[1];
    end

    // list writes, one stage after the choice
    always_ff @(posedge clk) begin
        if (reset) begin
            emit_valid <= 1'b0;
            list_write <= 1'b0;
        end else begin
            emit_valid <= emit;
            list_write <= emit_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 4; q++)
            if (wins[q])
                emit_head <= run_queue[q][0];
        emit_index <= emitted[6:0];
        if (emit_valid) begin
            previous_n <= emit_head[9:0];
        end
        list_index <= emit_index;
        list_entry <= {emit_index == 7'd0 || emit_head[9:0] != previous_n, emit_head};
    end

    assign last_written = list_write && {1'b0, list_index} + 8'd1 == count;
    assign done = (state == BUILD_STORE && store_done && count == 8'd0)
               || (state == BUILD_MERGE && last_written);

endmodule

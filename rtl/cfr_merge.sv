// Frame-buffer read and reserved-tone merge for one pass.
//
// Each cycle the four quarters of the active slot give tones n, n+1024, n+2048
// and n+3072, and every tone that the list holds is replaced by its value.
// Values are fetched in list order into a queue of 16, following the fetch
// rule exactly, so that a tone whose value would arrive late merges as zero
// in the same cases as in the reference model. The list is read a row of four
// entries at a time and cut into groups of equal n (one group a cycle at
// most), which tell for each cycle which quarters hold reserved tones.
module cfr_merge (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 test_enable,

    // pass control
    input  logic                 start,
    input  logic                 final_pass,
    input  logic                 slot,
    input  logic [7:0]           count,
    output logic                 pass_first_read,
    output logic                 pass_reading,
    output logic                 reads_done,
    output logic                 late,

    // frame buffer, controls for the next cycle
    output logic                 frame_read,
    output logic [7:0]           frame_word,
    input  logic [7:0][127:0]    frame_data,

    // values, controls for the next cycle, data registered by the lane
    output logic                 value_read,
    output logic [6:0]           value_address,
    input  logic [31:0]          value_data,

    // list rows, read data one cycle after the index
    output logic [4:0]           row_index,
    input  logic [3:0][19:0]     row_data,

    // transform input
    output logic                 out_valid,
    output logic                 out_first,
    output logic                 out_final,
    output logic [3:0][31:0]     out_tone
);

    typedef struct packed {
        logic [9:0] n;
        logic [1:0] quarter;
        logic       first;
        logic       exists;
        logic       last;
    } entry_t;

    typedef struct packed {
        logic       half;
        entry_t [3:0] entry;
    } row_t;

    typedef struct packed {
        logic [10:0] cycle;
        logic [3:0]  mask;
        logic [2:0]  size;
    } group_t;

    typedef struct packed {
        logic [10:0]     cycle;
        logic [1:0]      offset;
        logic [2:0]      last;
        logic [7:0][1:0] quarter;
    } group_place_t;

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic [1:0] select;
    } read_stage_t;

    logic        active;
    logic        running;
    logic [4:0]  lead;
    logic [10:0] need_cycle;
    logic        need_window;

    // fetch
    logic [8:0]  total;
    logic [8:0]  issued;
    logic [8:0]  issued_before;
    logic [6:0]  fetch_entry;
    logic        fetch;
    logic [8:0]  consumed;
    logic [8:0]  fetch_limit;

    // rows
    logic [4:0]  last_row;
    logic [4:0]  read_row;
    logic        read_half;
    logic        reading;
    logic        row_pending;
    logic [4:0]  pending_row;
    logic        pending_half;
    logic        row_request;
    row_t [3:0]  row_queue;
    logic [1:0]  row_read;
    logic [1:0]  row_write;
    logic [2:0]  row_count;
    logic        row_pop;
    row_t        current_row;
    entry_t [3:0] next_entries;
    row_t        arriving_row;

    // groups
    logic [1:0]  offset;
    entry_t [7:0] window;
    logic [3:0][2:0] place;
    logic [6:0]  list_end;
    logic [6:0]  boundary;
    logic [3:0][2:0] end_at;
    logic [3:0]  stays;
    logic        group_stall;
    logic        group_skip;
    logic        group_emit;
    logic [2:0]  group_end;
    logic        row_done;
    logic [1:0]  offset_next;
    group_place_t group_new;
    group_t [3:0] group_fifo;
    logic [1:0]  group_read;
    logic [1:0]  group_write;
    logic [2:0]  group_count;
    logic        group_staged_valid;
    group_place_t group_staged;
    group_t      group_written;
    group_t      head;
    logic        group_pop;

    // tracker pipeline
    logic [3:0]  hit;
    logic [3:0][8:0] need_entry;
    logic [3:0]  track1_hit;
    logic [8:0]  track1_consumed;
    logic [8:0]  track1_limit;
    logic [3:0]  track2_hit;
    logic [3:0]  track2_late;
    logic [3:0][3:0] track2_slot;
    logic [3:0]  track3_hit;
    logic [3:0]  track3_late;
    logic [3:0][3:0] track3_slot;
    read_stage_t read0;
    read_stage_t read1;
    read_stage_t read2;
    read_stage_t read3;

    // value queue
    logic [2:0]  value_valid;
    logic [2:0][3:0] value_slot;
    logic [15:0][31:0] queue;

    logic        data_clk;
    logic [1:0]  frame_clk;
    logic [1:0][3:0][127:0] frame_register;
    logic [3:0][31:0] merged;

    assign running = start || active;

    // Pass cycle x (0 at the first frame-buffer read) is decided 16 cycles
    // after start plus x, one cycle ahead of its read, and its merged tones
    // reach the transform 4 cycles after that.
    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            lead <= 5'd0;
            need_cycle <= 11'd0;
            need_window <= 1'b0;
        end else if (!running) begin
            lead <= 5'd0;
            need_cycle <= 11'd0;
            need_window <= 1'b0;
        end else begin
            active <= !reads_done;
            if (lead != 5'd16)
                lead <= lead + 5'd1;
            if (lead == 5'd15)
                need_window <= 1'b1;
            else if (need_window && need_cycle == 11'd2047)
                need_window <= 1'b0;
            if (need_window)
                need_cycle <= need_cycle + 11'd1;
        end
    end

    assign read0.valid = need_window;
    assign read0.first = need_cycle == 11'd0;
    assign read0.last = need_cycle == 11'd2047;
    assign read0.select = need_cycle[1:0];

    assign frame_read = need_window && need_cycle[1:0] == 2'd0;
    assign frame_word = need_cycle[9:2];

    // Fetch r may go out once entry r-16 has been met, one a cycle from 16
    // cycles before the first read. consumed counts the entries met before
    // the cycle now decided, so this is the reference rule as it stands.
    assign total = {count, 1'b0};
    assign fetch_limit = consumed + 9'd16;
    assign fetch = running && issued < total && issued < fetch_limit;
    assign value_read = fetch;
    assign value_address = fetch_entry;

    always_ff @(posedge clk) begin
        if (reset || !running) begin
            issued <= 9'd0;
            issued_before <= 9'd0;
            fetch_entry <= 7'd0;
        end else begin
            issued_before <= issued;
            if (fetch) begin
                issued <= issued + 9'd1;
                fetch_entry <= {1'b0, fetch_entry} + 8'd1 == count ? 7'd0 : fetch_entry + 7'd1;
            end
        end
    end

    // list rows, half 0 then half 1
    assign last_row = count[6:2] - {4'd0, count[1:0] == 2'd0};
    assign row_index = read_row;
    // The updater holds the list port in the start cycle.
    assign row_request = reading && active && {1'b0, row_count} + {3'd0, row_pending} < 4'd4;

    always_ff @(posedge clk) begin
        if (reset || !running) begin
            read_row <= 5'd0;
            read_half <= 1'b0;
            reading <= count != 8'd0;
            row_pending <= 1'b0;
            pending_row <= 5'd0;
            pending_half <= 1'b0;
        end else begin
            row_pending <= row_request;
            pending_row <= read_row;
            pending_half <= read_half;
            if (row_request) begin
                if (read_row == last_row) begin
                    read_row <= 5'd0;
                    read_half <= 1'b1;
                    reading <= !read_half;
                end else begin
                    read_row <= read_row + 5'd1;
                end
            end
        end
    end

    always_comb begin
        arriving_row.half = pending_half;
        for (int i = 0; i < 4; i++) begin
            arriving_row.entry[i].n = row_data[i][9:0];
            arriving_row.entry[i].quarter = row_data[i][11:10];
            arriving_row.entry[i].first = row_data[i][19];
            arriving_row.entry[i].exists = {1'b0, pending_row, i[1:0]} < count;
            arriving_row.entry[i].last = {1'b0, pending_row, i[1:0]} + 8'd1 == count;
        end
    end

    // Rows wait in a ring of four, and the group logic sees the oldest two as
    // one window of eight entries.
    assign current_row = row_queue[row_read];
    assign next_entries = row_queue[row_read + 2'd1].entry;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            window[i] = current_row.entry[i];
            window[i].exists = current_row.entry[i].exists && row_count != 3'd0;
            window[4+i] = next_entries[i];
            window[4+i].exists = next_entries[i].exists && row_count >= 3'd2;
        end
    end

    // A group ends at the first place where the next entry starts a new n,
    // does not exist or lies past the last entry, and after four entries at
    // most. The end is worked out for each of the four offsets from the
    // window alone and then chosen by the offset, which keeps this loop short.
    // A group that ends on the last entry of the following row leaves an empty
    // row behind, which is dropped without a group.
    always_comb begin
        for (int p = 0; p < 7; p++) begin
            list_end[p] = window[p].last || !window[p+1].exists;
            boundary[p] = list_end[p] || window[p+1].first;
        end
        for (int o = 0; o < 4; o++) begin
            end_at[o] = 3'(o + 3);
            for (int p = o + 2; p >= o; p--)
                if (boundary[p])
                    end_at[o] = 3'(p);
            stays[o] = 1'b0;
            for (int p = o; p < 3; p++)
                if (end_at[o] == 3'(p) && !list_end[p])
                    stays[o] = 1'b1;
        end
        group_end = end_at[offset];
        row_done = !stays[offset];
        if (group_end < 3'd3 && list_end[group_end])
            offset_next = 2'd0;
        else
            offset_next = group_end[1:0] + 2'd1;
        group_stall = row_count < 3'd2 && group_end == 3'd3 && !window[3].last;
        group_skip = row_count != 3'd0 && !window[offset].exists;
        group_emit = row_count != 3'd0 && !group_skip && !group_stall
                  && {1'b0, group_count} + {3'd0, group_staged_valid} < 4'd4;
        group_new.cycle = {current_row.half, window[offset].n};
        group_new.offset = offset;
        group_new.last = group_end;
        for (int p = 0; p < 8; p++)
            group_new.quarter[p] = window[p].quarter;
    end

    // The quarters of a group are gathered one stage later.
    always_comb begin
        group_written.cycle = group_staged.cycle;
        group_written.size = group_staged.last - {1'b0, group_staged.offset} + 3'd1;
        group_written.mask = 4'd0;
        for (int j = 0; j < 4; j++) begin
            place[j] = {1'b0, group_staged.offset} + 3'(j);
            if (place[j] <= group_staged.last)
                group_written.mask[group_staged.quarter[place[j]]] = 1'b1;
        end
    end

    assign row_pop = group_skip || (group_emit && row_done);

    always_ff @(posedge clk) begin
        if (reset || !running) begin
            offset <= 2'd0;
            row_read <= 2'd0;
            row_write <= 2'd0;
            row_count <= 3'd0;
        end else begin
            if (group_skip)
                offset <= 2'd0;
            else if (group_emit)
                offset <= offset_next;
            if (row_pop)
                row_read <= row_read + 2'd1;
            if (row_pending)
                row_write <= row_write + 2'd1;
            if (row_pending && !row_pop)
                row_count <= row_count + 3'd1;
            else if (row_pop && !row_pending)
                row_count <= row_count - 3'd1;
        end
    end

    always_ff @(posedge data_clk) begin
        if (row_pending)
            row_queue[row_write] <= arriving_row;
    end

    // group queue and the tracker
    assign head = group_fifo[group_read];
    assign group_pop = need_window && group_count != 3'd0 && head.cycle == need_cycle;
    assign hit = group_pop ? head.mask : 4'd0;


    always_ff @(posedge clk) begin
        if (reset || !running) begin
            group_read <= 2'd0;
            group_write <= 2'd0;
            group_count <= 3'd0;
            group_staged_valid <= 1'b0;
            consumed <= 9'd0;
        end else begin
            group_staged_valid <= group_emit;
            if (group_staged_valid)
                group_write <= group_write + 2'd1;
            if (group_pop) begin
                group_read <= group_read + 2'd1;
                consumed <= consumed + {6'd0, head.size};
            end
            if (group_staged_valid && !group_pop)
                group_count <= group_count + 3'd1;
            else if (group_pop && !group_staged_valid)
                group_count <= group_count - 3'd1;
        end
    end

    // one register stage ahead of the queue
    always_ff @(posedge data_clk) begin
        group_staged <= group_new;
        if (group_staged_valid)
            group_fifo[group_write] <= group_written;
    end

    // control pipeline to the merge stage
    always_ff @(posedge clk) begin
        if (reset || !running) begin
            read1.valid <= 1'b0;
            read2.valid <= 1'b0;
            read3.valid <= 1'b0;
            track1_hit <= 4'd0;
            track2_hit <= 4'd0;
            track2_late <= 4'd0;
            track3_hit <= 4'd0;
            track3_late <= 4'd0;
            value_valid <= 3'd0;
        end else begin
            read1 <= read0;
            read2 <= read1;
            read3 <= read2;
            track1_hit <= hit;
            track2_hit <= track1_hit;
            for (int q = 0; q < 4; q++)
                track2_late[q] <= track1_hit[q] && need_entry[q] >= track1_limit;
            track3_hit <= track2_hit;
            track3_late <= track2_late;
            value_valid <= {value_valid[1:0], fetch};
        end
    end

    // entry number of each hit, from the count met before the cycle
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            need_entry[q] = track1_consumed;
            for (int p = 0; p < q; p++)
                need_entry[q] = need_entry[q] + {8'd0, track1_hit[p]};
        end
    end

    always_ff @(posedge clk) begin
        track1_consumed <= consumed;
        track1_limit <= issued_before;
        for (int q = 0; q < 4; q++) begin
            track2_slot[q] <= need_entry[q][3:0];
            track3_slot[q] <= track2_slot[q];
        end
        value_slot <= {value_slot[1:0], issued[3:0]};
    end

    // merge data path
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (running || reset),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    for (genvar s = 0; s < 2; s++) begin : gen_frame_gate
        clock_gate u_frame_gate (
            .clk         (clk),
            .enable      ((running && slot == s[0]) || reset),
            .test_enable (test_enable),
            .gated_clk   (frame_clk[s])
        );

        logic [3:0][127:0] held;

        always_ff @(posedge frame_clk[s]) begin
            held <= frame_data[4*s+3:4*s];
        end

        assign frame_register[s] = held;
    end

    always_ff @(posedge data_clk) begin
        if (value_valid[2])
            queue[value_slot[2]] <= value_data;
    end

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            if (track3_late[q])
                merged[q] = 32'd0;
            else if (track3_hit[q])
                merged[q] = queue[track3_slot[q]];
            else
                merged[q] = frame_register[slot][q][32*read3.select +: 32];
        end
    end

    always_ff @(posedge data_clk) begin
        out_tone <= merged;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_final <= 1'b0;
            pass_first_read <= 1'b0;
            late <= 1'b0;
        end else begin
            out_valid <= read3.valid;
            out_first <= read3.valid && read3.first;
            out_final <= read3.valid && final_pass;
            pass_first_read <= read0.valid && read0.first;
            late <= track3_late != 4'd0;
        end
    end

    assign pass_reading = read1.valid;
    assign reads_done = read3.valid && read3.last;

endmodule

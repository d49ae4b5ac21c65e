// Symbol sequencer of a lane: slot states, configuration snapshots and the
// order of build, passes and updates.
//
// The packer fills a slot and marks it ready. When the front of the lane is
// free, the sequencer takes the ready slot, builds its list and runs the
// iteration passes, each followed by the updater, and then the final pass. The
// front is free again once the final pass has read the frame buffer, so the
// next symbol can be built while the final pass is still in the transform.
module cfr_sequencer (
    input  logic            clk,
    input  logic            reset,

    // configuration
    input  logic            config_current,
    input  logic            lane_enable,
    input  logic            tables_valid,
    input  logic [2:0]      iterations,
    input  logic [15:0]     step,
    input  logic [3:0][15:0] clip,
    input  logic [3:0][7:0] count,

    // packer
    input  logic            symbol_start,
    input  logic            symbol_complete,
    input  logic            symbol_release,
    input  logic            event_slot,
    input  logic [1:0]      event_profile,
    output logic            start_permitted,
    output logic [1:0]      slot_empty,
    output logic [1:0]      other_pending,

    // list build
    output logic            build_start,
    input  logic            build_done,

    // merge
    output logic            pass_start,
    output logic            pass_final,
    input  logic            pass_first_read,
    input  logic            pass_reading,
    input  logic            reads_done,
    input  logic            late,

    // updater
    input  logic            search_done,
    input  logic            update_done,
    output logic            update_owner,

    // active symbol
    output logic            active_slot,
    output logic [1:0]      active_profile,
    output logic [15:0]     active_step,
    output logic [15:0]     active_clip,
    output logic [7:0]      active_count,

    // status
    output logic            final_pass,
    output logic            overrun,
    output logic            front_busy
);

    typedef enum logic [1:0] {
        SLOT_EMPTY,
        SLOT_FILLING,
        SLOT_READY,
        SLOT_ACTIVE
    } slot_state_t;

    typedef enum logic [1:0] {
        FRONT_IDLE,
        FRONT_BUILD,
        FRONT_PASSES
    } front_state_t;

    slot_state_t  slot_state [2];
    logic [1:0]   final_started;
    front_state_t front;

    logic [1:0]   snapshot_profile [2];
    logic [2:0]   snapshot_iterations [2];
    logic [15:0]  snapshot_step [2];
    logic [15:0]  snapshot_clip [2];
    logic [7:0]   snapshot_count [2];

    logic [2:0]   pass_index;
    logic         overrun_seen;

    logic [1:0]   slot_ready;
    logic         take;
    logic         take_slot;
    logic [2:0]   active_iterations;

    assign start_permitted = config_current && lane_enable && tables_valid;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            slot_empty[s] = slot_state[s] == SLOT_EMPTY;
            slot_ready[s] = slot_state[s] == SLOT_READY;
        end
        for (int s = 0; s < 2; s++)
            other_pending[s] = slot_ready[1-s]
                            || (slot_state[1-s] == SLOT_ACTIVE && !final_started[1-s]);
    end

    // slot states
    assign take = front == FRONT_IDLE && slot_ready != 2'b00;
    assign take_slot = slot_ready[0] ? 1'b0 : 1'b1;

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < 2; s++) begin
                slot_state[s] <= SLOT_EMPTY;
                final_started[s] <= 1'b0;
            end
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (symbol_start && event_slot == s[0])
                    slot_state[s] <= SLOT_FILLING;
                else if (symbol_release && event_slot == s[0])
                    slot_state[s] <= SLOT_EMPTY;
                else if (symbol_complete && event_slot == s[0])
                    slot_state[s] <= SLOT_READY;
                else if (take && take_slot == s[0])
                    slot_state[s] <= SLOT_ACTIVE;
                else if (reads_done && pass_final && active_slot == s[0])
                    slot_state[s] <= SLOT_EMPTY;

                if (reads_done && pass_final && active_slot == s[0])
                    final_started[s] <= 1'b0;
                else if (pass_first_read && pass_final && active_slot == s[0])
                    final_started[s] <= 1'b1;
            end
        end
    end

    // snapshot at map_start
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (symbol_start && event_slot == s[0]) begin
                snapshot_profile[s] <= event_profile;
                snapshot_iterations[s] <= iterations;
                snapshot_step[s] <= step;
                snapshot_clip[s] <= clip[event_profile];
                snapshot_count[s] <= count[event_profile];
            end
        end
    end

    // The taken slot's snapshot is copied, so that the units read it from
    // registers. It does not change before the slot is taken again.
    always_ff @(posedge clk) begin
        if (take) begin
            active_profile <= snapshot_profile[take_slot];
            active_iterations <= snapshot_iterations[take_slot];
            active_step <= snapshot_step[take_slot];
            active_clip <= snapshot_clip[take_slot];
            active_count <= snapshot_count[take_slot];
        end
    end

    // front
    assign pass_start = (front == FRONT_BUILD && build_done)
                     || (front == FRONT_PASSES && update_done);

    always_ff @(posedge clk) begin
        if (reset) begin
            front <= FRONT_IDLE;
            active_slot <= 1'b0;
            build_start <= 1'b0;
            pass_index <= 3'd0;
            pass_final <= 1'b0;
            update_owner <= 1'b0;
        end else begin
            build_start <= take;

            if (take)
                active_slot <= take_slot;

            case (front)
                FRONT_IDLE:
                    if (take)
                        front <= FRONT_BUILD;
                FRONT_BUILD:
                    if (build_done)
                        front <= FRONT_PASSES;
                default:
                    if (reads_done && pass_final)
                        front <= FRONT_IDLE;
            endcase

            if (take)
                pass_index <= 3'd0;
            else if (front == FRONT_PASSES && update_done)
                pass_index <= pass_index + 3'd1;

            if (front == FRONT_BUILD && build_done)
                pass_final <= active_iterations == 3'd0;
            else if (front == FRONT_PASSES && update_done)
                pass_final <= pass_index + 3'd1 == active_iterations;

            if (search_done)
                update_owner <= 1'b1;
            else if (update_done)
                update_owner <= 1'b0;
        end
    end

    // status
    assign final_pass = pass_reading && pass_final;

    always_ff @(posedge clk) begin
        if (reset) begin
            overrun_seen <= 1'b0;
        end else begin
            if (take)
                overrun_seen <= 1'b0;
            else if (late)
                overrun_seen <= 1'b1;
        end
    end

    assign overrun = late && !overrun_seen && !take;
    assign front_busy = front != FRONT_IDLE;

endmodule

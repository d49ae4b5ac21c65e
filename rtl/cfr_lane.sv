// One lane: packer, frame buffer, list, merge, transform, peak search and updater
// under the symbol sequencer.
//
// The mapper fills one slot of the frame buffer while the lane iterates on the
// other. The frame-buffer and value macros are driven from registers here,
// shared in time between their users: the packer writes the filling slot while
// the merge reads the active one, and the value macro belongs to the list
// build, the merge or the updater, one at a time.
module cfr_lane #(
    parameter int LANE = 0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,

    // mapper
    input  logic             map_valid,
    output logic             map_ready,
    input  logic [15:0]      map_data_i,
    input  logic [15:0]      map_data_q,
    input  logic [11:0]      map_index,
    input  logic             map_start,
    input  logic [1:0]       map_profile,

    // cyclic-prefix inserter
    output logic             cp_valid,
    output logic             cp_start,
    output logic [31:0]      cp_data_i,
    output logic [31:0]      cp_data_q,
    output logic [23:0]      cp_index,

    // configuration
    input  logic             config_current,
    input  logic             lane_enable,
    input  logic             tables_valid,
    input  logic [2:0]       iterations,
    input  logic [15:0]      step,
    input  logic [3:0][15:0] clip,
    input  logic [3:0][7:0]  count,

    // shared units
    input  logic             shared_slot,
    output logic             kernel_request,
    output logic [7:0]       kernel_address,
    output logic [15:0]      kernel_step,
    output logic             kernel_half,
    input  logic             kernel_weight_valid,
    input  logic [31:0]      kernel_weight,
    output logic             map_read,
    output logic [6:0]       map_word,
    output logic [1:0]       map_read_profile,
    input  logic             map_tone_valid,
    input  logic [11:0]      map_tone,

    // table writes
    input  logic             table_write,
    input  logic [2:0]       table_space,
    input  logic [7:0]       table_address,
    input  logic [63:0]      table_data,

    // status
    output logic             idle,
    output logic [15:0]      symbols_dropped,
    output logic [15:0]      map_overruns,
    output logic [15:0]      symbols_done
);

    localparam logic [2:0] SPACE_TWIDDLE = 3'd1;
    localparam logic [2:0] SPACE_PHASE = 3'd2;

    // probes for the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    logic             pass_first_read;
    logic             search_last_sample;
    logic             final_pass;
    /* verilator lint_on UNUSEDSIGNAL */

    // packer
    logic             start_permitted;
    logic [1:0]       slot_empty;
    logic [1:0]       other_pending;
    logic             symbol_start;
    logic             symbol_complete;
    logic             symbol_drop;
    logic             symbol_release;
    logic             event_slot;
    logic [1:0]       event_profile;
    logic             receiving;
    logic             write_request;
    logic             write_slot;
    logic [1:0]       write_quarter;
    logic [7:0]       write_word;
    logic [127:0]     write_data;

    // sequencer
    logic             build_start;
    logic             build_done;
    logic             pass_start;
    logic             pass_final;
    logic             pass_reading;
    logic             reads_done;
    logic             late;
    logic             update_owner;
    logic             active_slot;
    logic [1:0]       active_profile;
    logic [15:0]      active_step;
    logic [15:0]      active_clip;
    logic [7:0]       active_count;
    logic             overrun;
    logic             front_busy;

    // frame buffer
    logic             frame_read;
    logic [7:0]       frame_word;
    logic [7:0]       frame_enable;
    logic [7:0]       frame_write;
    logic [7:0][7:0]  frame_address;
    logic [7:0][127:0] frame_data;

    // values
    logic             build_value_request;
    logic             build_value_write;
    logic [7:0]       build_value_address;
    logic [31:0]      build_value_write_data;
    logic             merge_value_read;
    logic [6:0]       merge_value_address;
    logic             value_enable;
    logic             value_write;
    logic [7:0]       value_address;
    logic [31:0]      value_write_data;
    logic [31:0]      value_read_data;
    logic [31:0]      value_data;
    logic             update_value_request;
    logic             update_value_write;
    logic [7:0]       update_value_address;
    logic [31:0]      update_value_write_data;

    // list
    logic             list_write;
    logic [6:0]       list_write_index;
    logic [19:0]      list_entry;
    logic [4:0]       row_index;
    logic [3:0][19:0] row_data;
    logic [6:0]       list_index;
    logic [11:0]      list_tone;
    logic [6:0]       list_rank;

    // transform
    logic             transform_in_valid;
    logic             transform_in_first;
    logic             transform_in_final;
    logic [3:0][31:0] transform_in_tone;
    logic             transform_out_valid;
    logic             transform_out_first;
    logic             transform_out_last;
    logic             transform_out_final;
    logic [31:0]      transform_sample_a;
    logic [31:0]      transform_sample_b;
    logic [11:0]      transform_position_a;
    logic [11:0]      transform_position_b;
    logic             transform_busy;

    // peak search
    logic             search_done;
    logic [7:0]       peak_valid;
    /* verilator lint_off ASCRANGE */
    logic [0:7][11:0] peak_position;
    logic [0:7][31:0] peak_sample;
    /* verilator lint_on ASCRANGE */
    logic             update_done;

    // mapper port
    cfr_packer u_packer (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .map_valid       (map_valid),
        .map_ready       (map_ready),
        .map_data_i      (map_data_i),
        .map_data_q      (map_data_q),
        .map_index       (map_index),
        .map_start       (map_start),
        .map_profile     (map_profile),
        .start_permitted (start_permitted),
        .slot_empty      (slot_empty),
        .other_pending   (other_pending),
        .symbol_start    (symbol_start),
        .symbol_complete (symbol_complete),
        .symbol_drop     (symbol_drop),
        .symbol_release  (symbol_release),
        .event_slot      (event_slot),
        .event_profile   (event_profile),
        .receiving       (receiving),
        .write_request   (write_request),
        .write_slot      (write_slot),
        .write_quarter   (write_quarter),
        .write_word      (write_word),
        .write_data      (write_data)
    );

    cfr_sequencer u_sequencer (
        .clk             (clk),
        .reset           (reset),
        .config_current  (config_current),
        .lane_enable     (lane_enable),
        .tables_valid    (tables_valid),
        .iterations      (iterations),
        .step            (step),
        .clip            (clip),
        .count           (count),
        .symbol_start    (symbol_start),
        .symbol_complete (symbol_complete),
        .symbol_release  (symbol_release),
        .event_slot      (event_slot),
        .event_profile   (event_profile),
        .start_permitted (start_permitted),
        .slot_empty      (slot_empty),
        .other_pending   (other_pending),
        .build_start     (build_start),
        .build_done      (build_done),
        .pass_start      (pass_start),
        .pass_final      (pass_final),
        .pass_first_read (pass_first_read),
        .pass_reading    (pass_reading),
        .reads_done      (reads_done),
        .late            (late),
        .search_done     (search_done),
        .update_done     (update_done),
        .update_owner    (update_owner),
        .active_slot     (active_slot),
        .active_profile  (active_profile),
        .active_step     (active_step),
        .active_clip     (active_clip),
        .active_count    (active_count),
        .final_pass      (final_pass),
        .overrun         (overrun),
        .front_busy      (front_busy)
    );

    // Frame buffer, slot s quarter q in macro 4s+q. The filling slot is never
    // the active one, so a write and a read never meet in one macro.
    always_ff @(posedge clk) begin
        if (reset) begin
            frame_enable <= 8'd0;
        end else begin
            for (int f = 0; f < 8; f++)
                frame_enable[f] <= (write_request && {write_slot, write_quarter} == f[2:0])
                                || (frame_read && active_slot == f[2]);
        end
    end

    always_ff @(posedge clk) begin
        for (int f = 0; f < 8; f++) begin
            frame_write[f] <= write_request && {write_slot, write_quarter} == f[2:0];
            frame_address[f] <= write_request && write_slot == f[2] ? write_word : frame_word;
        end
    end

    for (genvar f = 0; f < 8; f++) begin : gen_frame
        sram_256x128 u_frame (
            .clk   (clk),
            .ce    (frame_enable[f]),
            .we    (frame_write[f]),
            .addr  (frame_address[f]),
            .wdata (write_data),
            .rdata (frame_data[f])
        );
    end

    // list
    cfr_list_build #(
        .LANE (LANE)
    ) u_list_build (
        .clk              (clk),
        .reset            (reset),
        .start            (build_start),
        .profile          (active_profile),
        .count            (active_count),
        .done             (build_done),
        .shared_slot      (shared_slot),
        .map_read         (map_read),
        .map_word         (map_word),
        .map_read_profile (map_read_profile),
        .map_tone_valid   (map_tone_valid),
        .map_tone         (map_tone),
        .value_request    (build_value_request),
        .value_write      (build_value_write),
        .value_address    (build_value_address),
        .value_write_data (build_value_write_data),
        .value_data       (value_data[18:0]),
        .list_write       (list_write),
        .list_index       (list_write_index),
        .list_entry       (list_entry)
    );

    cfr_lane_list u_list (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .write        (list_write),
        .write_index  (list_write_index),
        .write_entry  (list_entry),
        .row_index    (row_index),
        .row_data     (row_data),
        .update_owner (update_owner),
        .list_index   (list_index),
        .list_tone    (list_tone),
        .list_rank    (list_rank)
    );

    // Value macro. The updater expects read data in the cycle after its
    // request, so its controls pass one select after its own registers.
    always_ff @(posedge clk) begin
        if (reset) begin
            value_enable <= 1'b0;
        end else begin
            value_enable <= build_value_request || merge_value_read;
        end
    end

    always_ff @(posedge clk) begin
        value_write <= build_value_write;
        value_address <= build_value_request ? build_value_address : {1'b0, merge_value_address};
        value_write_data <= build_value_write_data;
        value_data <= value_read_data;
    end

    sram_256x32 u_values (
        .clk   (clk),
        .ce    (update_owner ? update_value_request : value_enable),
        .we    (update_owner ? update_value_write : value_write),
        .addr  (update_owner ? update_value_address : value_address),
        .wdata (update_owner ? update_value_write_data : value_write_data),
        .rdata (value_read_data)
    );

    cfr_merge u_merge (
        .clk             (clk),
        .reset           (reset),
        .test_enable     (test_enable),
        .start           (pass_start),
        .final_pass      (pass_final),
        .slot            (active_slot),
        .count           (active_count),
        .pass_first_read (pass_first_read),
        .pass_reading    (pass_reading),
        .reads_done      (reads_done),
        .late            (late),
        .frame_read      (frame_read),
        .frame_word      (frame_word),
        .frame_data      (frame_data),
        .value_read      (merge_value_read),
        .value_address   (merge_value_address),
        .value_data      (value_data),
        .row_index       (row_index),
        .row_data        (row_data),
        .out_valid       (transform_in_valid),
        .out_first       (transform_in_first),
        .out_final       (transform_in_final),
        .out_tone        (transform_in_tone)
    );

    cfr_transform u_transform (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (test_enable),
        .in_valid       (transform_in_valid),
        .in_first       (transform_in_first),
        .in_final       (transform_in_final),
        .in_tone0       (transform_in_tone[0]),
        .in_tone1       (transform_in_tone[1]),
        .in_tone2       (transform_in_tone[2]),
        .in_tone3       (transform_in_tone[3]),
        .tw_write       (table_write && table_space == SPACE_TWIDDLE),
        .tw_address     (table_address),
        .tw_data        (table_data),
        .out_valid      (transform_out_valid),
        .out_first      (transform_out_first),
        .out_last       (transform_out_last),
        .out_final      (transform_out_final),
        .out_sample_a   (transform_sample_a),
        .out_sample_b   (transform_sample_b),
        .out_position_a (transform_position_a),
        .out_position_b (transform_position_b),
        .busy           (transform_busy)
    );

    cfr_peak_search u_peak_search (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .in_valid      (transform_out_valid && !transform_out_final),
        .in_first      (transform_out_first),
        .in_last       (transform_out_last),
        .in_sample_a   (transform_sample_a),
        .in_sample_b   (transform_sample_b),
        .in_position_a (transform_position_a),
        .in_position_b (transform_position_b),
        .clip          (active_clip),
        .done          (search_done),
        .peak_valid    (peak_valid),
        .peak_position (peak_position),
        .peak_sample   (peak_sample)
    );

    assign search_last_sample = search_done;

    cfr_updater #(
        .LANE (LANE)
    ) u_updater (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (test_enable),
        .start               (search_done),
        .peak_valid          (peak_valid),
        .peak_position       (peak_position),
        .peak_sample         (peak_sample),
        .clip                (active_clip),
        .count               (active_count),
        .profile             (active_profile),
        .step                (active_step),
        .list_index          (list_index),
        .list_tone           (list_tone),
        .list_rank           (list_rank),
        .shared_slot         (shared_slot),
        .kernel_request      (kernel_request),
        .kernel_address      (kernel_address),
        .kernel_step         (kernel_step),
        .kernel_half         (kernel_half),
        .kernel_weight_valid (kernel_weight_valid),
        .kernel_weight       (kernel_weight),
        .value_request       (update_value_request),
        .value_write         (update_value_write),
        .value_address       (update_value_address),
        .value_write_data    (update_value_write_data),
        .value_read_data     (value_read_data),
        .ph_write            (table_write && table_space == SPACE_PHASE),
        .ph_address          (table_address),
        .ph_data             (table_data),
        .done                (update_done)
    );

    cfr_lane_output u_output (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .in_valid      (transform_out_valid),
        .in_first      (transform_out_first),
        .in_final      (transform_out_final),
        .in_sample_a   (transform_sample_a),
        .in_sample_b   (transform_sample_b),
        .in_position_a (transform_position_a),
        .in_position_b (transform_position_b),
        .cp_valid      (cp_valid),
        .cp_start      (cp_start),
        .cp_data_i     (cp_data_i),
        .cp_data_q     (cp_data_q),
        .cp_index      (cp_index)
    );

    cfr_lane_counters u_counters (
        .clk             (clk),
        .reset           (reset),
        .dropped         (symbol_drop),
        .overrun         (overrun),
        .done            (transform_out_valid && transform_out_last && transform_out_final),
        .symbols_dropped (symbols_dropped),
        .map_overruns    (map_overruns),
        .symbols_done    (symbols_done)
    );

    // Idle once nothing is received, both slots are empty and the last
    // symbol has left the transform and the output register.
    always_ff @(posedge clk) begin
        if (reset)
            idle <= 1'b0;
        else
            idle <= !receiving && slot_empty == 2'b11 && !front_busy
                 && !transform_in_valid && !transform_busy && !cp_valid;
    end

endmodule

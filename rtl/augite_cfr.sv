// augite-CFR top: lanes, shared kernel and map units, register ring node and the
// crossings between clk and ring_clk
module augite_cfr #(
    parameter int LANES = 1
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                ring_clk,
    input  logic                ring_rst_n,

    // mapper
    input  logic [LANES-1:0]    map_valid,
    output logic [LANES-1:0]    map_ready,
    input  logic [16*LANES-1:0] map_data_i,
    input  logic [16*LANES-1:0] map_data_q,
    input  logic [12*LANES-1:0] map_index,
    input  logic [LANES-1:0]    map_start,
    input  logic [2*LANES-1:0]  map_profile,

    // cyclic-prefix inserter
    output logic [LANES-1:0]    cp_valid,
    output logic [LANES-1:0]    cp_start,
    output logic [32*LANES-1:0] cp_data_i,
    output logic [32*LANES-1:0] cp_data_q,
    output logic [24*LANES-1:0] cp_index,

    // register ring
    input  logic                ring_in_valid,
    input  logic                ring_in_start,
    input  logic [31:0]         ring_in_data,
    output logic                ring_out_valid,
    output logic                ring_out_start,
    output logic [31:0]         ring_out_data,

    // scan
    input  logic                scan_en,
    input  logic                scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]         scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [11:0]         scan_out
);

    // Scan insertion connects the chains after synthesis.
    assign scan_out = '0;

    // resets
    logic core_reset_sync;
    logic core_reset;
    logic ring_reset;
    logic core_in_reset;
    logic ring_in_reset;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (scan_mode),
        .reset_out  (core_reset_sync)
    );

    // The core logic and its clock gates take the reset one edge after the
    // synchronizer. The asynchronous assertion then reaches flops only, never a
    // clock gate's enable, and a gate opens one cycle into the reset.
    always_ff @(posedge clk)
        core_reset <= core_reset_sync;

    reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .test_mode  (scan_mode),
        .reset_out  (ring_reset)
    );

    // Each domain watches the other's reset pin through its own synchronizer. These
    // synchronizers have no reset of their own, so that they never report a wrong
    // state in the cycles after their own domain leaves reset.
    sync_bit u_core_reset_seen (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (!rst_n),
        .q     (core_in_reset)
    );

    sync_bit u_ring_reset_seen (
        .clk   (clk),
        .reset (1'b0),
        .d     (!ring_rst_n),
        .q     (ring_in_reset)
    );

    // shared slots, lane 0 in even cycles
    logic shared_slot;

    always_ff @(posedge clk) begin
        if (core_reset)
            shared_slot <= 1'b0;
        else
            shared_slot <= !shared_slot;
    end

    // ring node
    logic [1:0]             ring_lane_enable;
    logic                   ring_tables_valid;
    logic [2:0]             ring_iterations;
    logic [15:0]            ring_step;
    logic [3:0][15:0]       ring_clip;
    logic [3:0][7:0]        ring_count;
    logic                   config_changed;
    logic                   config_waiting;
    logic [1:0]             config_generation;
    logic                   ring_status_current;
    logic [1:0]             ring_status_generation;
    logic                   ring_status_tables_valid;
    logic [LANES-1:0]       ring_status_idle;
    logic [LANES-1:0][15:0] ring_symbols_dropped;
    logic [LANES-1:0][15:0] ring_map_overruns;
    logic [LANES-1:0][15:0] ring_symbols_done;
    logic                   ring_table_request;
    logic [2:0]             ring_table_space;
    logic [7:0]             ring_table_address;
    logic [63:0]            ring_table_data;
    logic                   table_busy;
    logic                   table_abandoned;

    cfr_ring_node #(
        .LANES (LANES)
    ) u_ring_node (
        .clk                    (ring_clk),
        .reset                  (ring_reset),
        .ring_in_valid          (ring_in_valid),
        .ring_in_start          (ring_in_start),
        .ring_in_data           (ring_in_data),
        .ring_out_valid         (ring_out_valid),
        .ring_out_start         (ring_out_start),
        .ring_out_data          (ring_out_data),
        .lane_enable            (ring_lane_enable),
        .tables_valid           (ring_tables_valid),
        .iterations             (ring_iterations),
        .step                   (ring_step),
        .clip                   (ring_clip),
        .count                  (ring_count),
        .config_changed         (config_changed),
        .config_waiting         (config_waiting),
        .config_generation      (config_generation),
        .core_in_reset          (core_in_reset),
        .status_current         (ring_status_current),
        .status_generation      (ring_status_generation),
        .status_tables_valid    (ring_status_tables_valid),
        .status_idle            (ring_status_idle),
        .status_symbols_dropped (ring_symbols_dropped),
        .status_map_overruns    (ring_map_overruns),
        .status_symbols_done    (ring_symbols_done),
        .table_request          (ring_table_request),
        .table_space            (ring_table_space),
        .table_address          (ring_table_address),
        .table_data             (ring_table_data),
        .table_busy             (table_busy),
        .table_abandoned        (table_abandoned)
    );

    // configuration crossing
    logic             config_current;
    logic [1:0]       lane_enable;
    logic             tables_valid;
    logic [2:0]       iterations;
    logic [15:0]      step;
    logic [3:0][15:0] clip;
    logic [3:0][7:0]  count;
    logic             status_current;
    logic [1:0]       status_generation;

    cfr_config_cdc u_config_cdc (
        .ring_clk          (ring_clk),
        .ring_reset        (ring_reset),
        .core_in_reset     (core_in_reset),
        .config_changed    (config_changed),
        .ring_lane_enable  (ring_lane_enable),
        .ring_tables_valid (ring_tables_valid),
        .ring_iterations   (ring_iterations),
        .ring_step         (ring_step),
        .ring_clip         (ring_clip),
        .ring_count        (ring_count),
        .config_waiting    (config_waiting),
        .config_generation (config_generation),
        .clk               (clk),
        .core_reset        (core_reset),
        .ring_in_reset     (ring_in_reset),
        .config_current    (config_current),
        .lane_enable       (lane_enable),
        .tables_valid      (tables_valid),
        .iterations        (iterations),
        .step              (step),
        .clip              (clip),
        .count             (count),
        .status_current    (status_current),
        .status_generation (status_generation)
    );

    // table crossing
    logic        table_write;
    logic [2:0]  table_space;
    logic [7:0]  table_address;
    logic [63:0] table_data;

    cfr_table_cdc u_table_cdc (
        .ring_clk      (ring_clk),
        .ring_reset    (ring_reset),
        .core_in_reset (core_in_reset),
        .ring_request  (ring_table_request),
        .ring_space    (ring_table_space),
        .ring_address  (ring_table_address),
        .ring_data     (ring_table_data),
        .busy          (table_busy),
        .abandoned     (table_abandoned),
        .clk           (clk),
        .core_reset    (core_reset),
        .ring_in_reset (ring_in_reset),
        .table_write   (table_write),
        .table_space   (table_space),
        .table_address (table_address),
        .table_data    (table_data)
    );

    // lanes
    logic [LANES-1:0]       lane_idle;
    logic [LANES-1:0][15:0] symbols_dropped;
    logic [LANES-1:0][15:0] map_overruns;
    logic [LANES-1:0][15:0] symbols_done;
    logic [LANES-1:0]       kernel_request;
    logic [LANES-1:0][7:0]  kernel_address;
    logic [LANES-1:0]       kernel_half;
    logic [LANES-1:0][15:0] kernel_step;
    logic [LANES-1:0]       kernel_weight_valid;
    logic [31:0]            kernel_weight;
    logic [LANES-1:0]       map_read;
    logic [LANES-1:0][6:0]  map_word;
    logic [LANES-1:0][1:0]  map_read_profile;
    logic [LANES-1:0]       map_tone_valid;
    logic [11:0]            map_tone;

    // The ready flop clears only on the second clock edge of a reset. We hold the
    // port low from the first edge with the registered reset, so that it changes
    // on clk edges only. A tone taken at that edge is dropped with its symbol.
    logic [LANES-1:0] lane_ready;

    assign map_ready = lane_ready & {LANES{!core_reset}};

    for (genvar L = 0; L < LANES; L++) begin : gen_lane
        cfr_lane #(
            .LANE (L)
        ) u_lane (
            .clk                 (clk),
            .reset               (core_reset),
            .test_enable         (scan_en),
            .map_valid           (map_valid[L]),
            .map_ready           (lane_ready[L]),
            .map_data_i          (map_data_i[16*L +: 16]),
            .map_data_q          (map_data_q[16*L +: 16]),
            .map_index           (map_index[12*L +: 12]),
            .map_start           (map_start[L]),
            .map_profile         (map_profile[2*L +: 2]),
            .cp_valid            (cp_valid[L]),
            .cp_start            (cp_start[L]),
            .cp_data_i           (cp_data_i[32*L +: 32]),
            .cp_data_q           (cp_data_q[32*L +: 32]),
            .cp_index            (cp_index[24*L +: 24]),
            .config_current      (config_current),
            .lane_enable         (lane_enable[L]),
            .tables_valid        (tables_valid),
            .iterations          (iterations),
            .step                (step),
            .clip                (clip),
            .count               (count),
            .shared_slot         (shared_slot),
            .kernel_request      (kernel_request[L]),
            .kernel_address      (kernel_address[L]),
            .kernel_half         (kernel_half[L]),
            .kernel_step         (kernel_step[L]),
            .kernel_weight_valid (kernel_weight_valid[L]),
            .kernel_weight       (kernel_weight),
            .map_read            (map_read[L]),
            .map_word            (map_word[L]),
            .map_read_profile    (map_read_profile[L]),
            .map_tone_valid      (map_tone_valid[L]),
            .map_tone            (map_tone),
            .table_write         (table_write),
            .table_space         (table_space),
            .table_address       (table_address),
            .table_data          (table_data),
            .idle                (lane_idle[L]),
            .symbols_dropped     (symbols_dropped[L]),
            .map_overruns        (map_overruns[L]),
            .symbols_done        (symbols_done[L])
        );
    end

    // shared units
    cfr_kernel_unit #(
        .LANES (LANES)
    ) u_kernel_unit (
        .clk                 (clk),
        .reset               (core_reset),
        .test_enable         (scan_en),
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

    cfr_map_unit #(
        .LANES (LANES)
    ) u_map_unit (
        .clk              (clk),
        .reset            (core_reset),
        .test_enable      (scan_en),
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

    // status crossing
    cfr_status_cdc #(
        .LANES (LANES)
    ) u_status_cdc (
        .clk                  (clk),
        .core_reset           (core_reset),
        .ring_in_reset        (ring_in_reset),
        .current              (status_current),
        .generation           (status_generation),
        .tables_valid         (tables_valid),
        .idle                 (lane_idle),
        .symbols_dropped      (symbols_dropped),
        .map_overruns         (map_overruns),
        .symbols_done         (symbols_done),
        .ring_clk             (ring_clk),
        .ring_reset           (ring_reset),
        .core_in_reset        (core_in_reset),
        .ring_current         (ring_status_current),
        .ring_generation      (ring_status_generation),
        .ring_tables_valid    (ring_status_tables_valid),
        .ring_idle            (ring_status_idle),
        .ring_symbols_dropped (ring_symbols_dropped),
        .ring_map_overruns    (ring_map_overruns),
        .ring_symbols_done    (ring_symbols_done)
    );

endmodule

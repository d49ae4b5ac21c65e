// Configuration crossing from ring_clk to clk. The ring side copies the whole
// configuration and a new 2-bit generation into a holding register and raises a
// four-phase request; the core side loads its copy when it sees the request. The
// ring side sends again after either reset and after every configuration write, and
// the core copy counts as current only after a complete transfer since the last
// reset of either domain.
module cfr_config_cdc (
    // ring side
    input  logic             ring_clk,
    input  logic             ring_reset,
    input  logic             core_in_reset,
    input  logic             config_changed,
    input  logic [1:0]       ring_lane_enable,
    input  logic             ring_tables_valid,
    input  logic [2:0]       ring_iterations,
    input  logic [15:0]      ring_step,
    input  logic [3:0][15:0] ring_clip,
    input  logic [3:0][7:0]  ring_count,
    output logic             config_waiting,
    output logic [1:0]       config_generation,

    // core side
    input  logic             clk,
    input  logic             core_reset,
    input  logic             ring_in_reset,
    output logic             config_current,
    output logic [1:0]       lane_enable,
    output logic             tables_valid,
    output logic [2:0]       iterations,
    output logic [15:0]      step,
    output logic [3:0][15:0] clip,
    output logic [3:0][7:0]  count,
    output logic             status_current,
    output logic [1:0]       status_generation
);

    // The status reports the generation this many cycles late, so that a symbol
    // admitted under the previous copy already shows in the lane idle bits that
    // travel with it.
    localparam int STATUS_DELAY = 4;

    localparam int WIDTH = 2 + 2 + 1 + 3 + 16 + 64 + 32;

    // ring side
    logic             ring_hold_reset;
    logic             request;
    logic             acknowledge_seen;
    logic             send;
    logic [WIDTH-1:0] hold;

    assign ring_hold_reset = ring_reset || core_in_reset;
    assign send = config_waiting && !request && !acknowledge_seen && !ring_hold_reset;

    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            config_generation <= 2'd0;
        else if (send)
            config_generation <= config_generation + 2'd1;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_hold_reset) begin
            config_waiting <= 1'b1;
            request <= 1'b0;
        end else begin
            if (config_changed)
                config_waiting <= 1'b1;
            else if (send)
                config_waiting <= 1'b0;
            if (send)
                request <= 1'b1;
            else if (acknowledge_seen)
                request <= 1'b0;
        end
    end

    // held while the request is high
    always_ff @(posedge ring_clk) begin
        if (send)
            hold <= {config_generation + 2'd1, ring_lane_enable, ring_tables_valid, ring_iterations,
                     ring_step, ring_clip, ring_count};
    end

    // core side
    logic core_hold_reset;
    logic request_seen;
    logic acknowledge;
    logic capture;
    logic [1:0] generation;

    assign core_hold_reset = core_reset || ring_in_reset;
    assign capture = request_seen && !acknowledge;

    sync_bit u_request_sync (
        .clk   (clk),
        .reset (core_hold_reset),
        .d     (request),
        .q     (request_seen)
    );

    sync_bit u_acknowledge_sync (
        .clk   (ring_clk),
        .reset (ring_hold_reset),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    always_ff @(posedge clk) begin
        if (core_hold_reset) begin
            acknowledge <= 1'b0;
            config_current <= 1'b0;
        end else if (capture) begin
            acknowledge <= 1'b1;
            config_current <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (capture)
            {generation, lane_enable, tables_valid, iterations, step, clip, count} <= hold;
    end

    // generation as the status reports it
    logic [STATUS_DELAY-1:0]      current_delay;
    logic [STATUS_DELAY-1:0][1:0] generation_delay;

    always_ff @(posedge clk) begin
        if (core_hold_reset)
            current_delay <= '0;
        else
            current_delay <= {current_delay[STATUS_DELAY-2:0], config_current};
    end

    always_ff @(posedge clk) begin
        generation_delay <= {generation_delay[STATUS_DELAY-2:0], generation};
    end

    assign status_current = current_delay[STATUS_DELAY-1];
    assign status_generation = generation_delay[STATUS_DELAY-1];

endmodule

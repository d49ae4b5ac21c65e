// Status crossing from clk to ring_clk. The core side samples the status into a
// holding register whenever the previous four-phase handshake has finished, so the
// ring side sees a fresh copy every few ring cycles. Both ends return to idle while
// either domain is in reset, and the ring copy then reads as zero.
module cfr_status_cdc #(
    parameter int LANES = 2
) (
    // core side
    input  logic                   clk,
    input  logic                   core_reset,
    input  logic                   ring_in_reset,
    input  logic                   current,
    input  logic [1:0]             generation,
    input  logic                   tables_valid,
    input  logic [LANES-1:0]       idle,
    input  logic [LANES-1:0][15:0] symbols_dropped,
    input  logic [LANES-1:0][15:0] map_overruns,
    input  logic [LANES-1:0][15:0] symbols_done,

    // ring side
    input  logic                   ring_clk,
    input  logic                   ring_reset,
    input  logic                   core_in_reset,
    output logic                   ring_current,
    output logic [1:0]             ring_generation,
    output logic                   ring_tables_valid,
    output logic [LANES-1:0]       ring_idle,
    output logic [LANES-1:0][15:0] ring_symbols_dropped,
    output logic [LANES-1:0][15:0] ring_map_overruns,
    output logic [LANES-1:0][15:0] ring_symbols_done
);

    localparam int WIDTH = 1 + 2 + 1 + LANES * (1 + 48);

    // core side
    logic             core_hold_reset;
    logic             request;
    logic             acknowledge_seen;
    logic             sample;
    logic [WIDTH-1:0] hold;

    assign core_hold_reset = core_reset || ring_in_reset;
    assign sample = !request && !acknowledge_seen && !core_hold_reset;

    always_ff @(posedge clk) begin
        if (core_hold_reset)
            request <= 1'b0;
        else if (sample)
            request <= 1'b1;
        else if (acknowledge_seen)
            request <= 1'b0;
    end

    // held while the request is high
    always_ff @(posedge clk) begin
        if (sample)
            hold <= {current, generation, tables_valid, idle, symbols_dropped, map_overruns, symbols_done};
    end

    // ring side
    logic ring_hold_reset;
    logic request_seen;
    logic acknowledge;
    logic capture;

    assign ring_hold_reset = ring_reset || core_in_reset;
    assign capture = request_seen && !acknowledge;

    sync_bit u_request_sync (
        .clk   (ring_clk),
        .reset (ring_hold_reset),
        .d     (request),
        .q     (request_seen)
    );

    sync_bit u_acknowledge_sync (
        .clk   (clk),
        .reset (core_hold_reset),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    always_ff @(posedge ring_clk) begin
        if (ring_hold_reset)
            acknowledge <= 1'b0;
        else if (capture)
            acknowledge <= 1'b1;
        else if (!request_seen)
            acknowledge <= 1'b0;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_hold_reset)
            {ring_current, ring_generation, ring_tables_valid, ring_idle, ring_symbols_dropped,
             ring_map_overruns, ring_symbols_done} <= '0;
        else if (capture)
            {ring_current, ring_generation, ring_tables_valid, ring_idle, ring_symbols_dropped,
             ring_map_overruns, ring_symbols_done} <= hold;
    end

endmodule

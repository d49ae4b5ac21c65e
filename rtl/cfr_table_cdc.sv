// Table word crossing from ring_clk to clk, one word for each four-phase handshake.
// The core side writes the word out as a one-cycle table_write. When the ring side
// sees the core in reset while its request is still unanswered, it drops the word
// and reports it as abandoned.
module cfr_table_cdc (
    // ring side
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        core_in_reset,
    input  logic        ring_request,
    input  logic [2:0]  ring_space,
    input  logic [7:0]  ring_address,
    input  logic [63:0] ring_data,
    output logic        busy,
    output logic        abandoned,

    // core side
    input  logic        clk,
    input  logic        core_reset,
    input  logic        ring_in_reset,
    output logic        table_write,
    output logic [2:0]  table_space,
    output logic [7:0]  table_address,
    output logic [63:0] table_data
);

    // ring side
    logic        ring_hold_reset;
    logic        request;
    logic        acknowledge_seen;
    logic [74:0] hold;

    assign ring_hold_reset = ring_reset || core_in_reset;
    assign busy = request || acknowledge_seen;
    assign abandoned = request && core_in_reset && !ring_reset;

    always_ff @(posedge ring_clk) begin
        if (ring_hold_reset)
            request <= 1'b0;
        else if (ring_request)
            request <= 1'b1;
        else if (acknowledge_seen)
            request <= 1'b0;
    end

    // held while the request is high
    always_ff @(posedge ring_clk) begin
        if (ring_request)
            hold <= {ring_space, ring_address, ring_data};
    end

    // core side
    logic core_hold_reset;
    logic request_seen;
    logic acknowledge;
    logic capture;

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
            table_write <= 1'b0;
        end else begin
            table_write <= capture;
            if (capture)
                acknowledge <= 1'b1;
            else if (!request_seen)
                acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (capture)
            {table_space, table_address, table_data} <= hold;
    end

endmodule

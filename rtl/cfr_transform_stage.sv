// One radix-2 stage of the delay commutator. Path B is delayed by DELAY outside this module,
// then the switch passes the paths straight for DELAY cycles and crossed for the next DELAY,
// and path A is delayed by DELAY after it, so the butterfly meets samples DELAY apart. The
// phase counter is cleared by start, one cycle before the pass's first sample arrives.
// While rotate is high the butterfly's difference is turned by +j.
module cfr_transform_stage #(
    parameter int DELAY = 512
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic        rotate,
    input  logic [31:0] in_a,
    input  logic [31:0] delayed_b,
    output logic [31:0] line_a,
    input  logic [31:0] delayed_a,
    output logic [31:0] out_a,
    output logic [31:0] out_b
);

    localparam int WIDTH = $clog2(2 * DELAY);

    logic [WIDTH-1:0] phase;
    logic [WIDTH-1:0] next_phase;
    logic             crossed;
    logic             upper_crossed;

    // The butterfly's side of the switch has a select of its own, to keep it off the
    // fan-out of the other side.
    assign next_phase = phase + 1'b1;

    always_ff @(posedge clk) begin
        if (reset || start) begin
            phase <= '0;
            upper_crossed <= 1'b0;
        end else begin
            phase <= next_phase;
            upper_crossed <= next_phase[WIDTH-1];
        end
    end

    assign crossed = phase[WIDTH-1];

    // Switch
    logic [31:0] upper;

    assign line_a = crossed ? delayed_b : in_a;
    assign upper = upper_crossed ? in_a : delayed_b;

    // Butterfly
    logic [31:0] sum;
    logic [31:0] difference;

    cfr_transform_butterfly u_butterfly (
        .lower      (delayed_a),
        .upper      (upper),
        .rotate     (rotate),
        .sum        (sum),
        .difference (difference)
    );

    always_ff @(posedge clk) begin
        out_a <= sum;
        out_b <= difference;
    end

endmodule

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
    logic             crossed;

    always_ff @(posedge clk) begin
        if (reset || start) begin
            phase <= '0;
        end else begin
            phase <= phase + 1'b1;
        end
    end

    assign crossed = phase[WIDTH-1];

    // Switch
    logic [31:0] upper;

    assign line_a = crossed ? delayed_b : in_a;
    assign upper = crossed ? in_a : delayed_b;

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

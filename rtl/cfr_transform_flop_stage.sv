// Commutator stage whose two delay lines are flip-flops
module cfr_transform_flop_stage #(
    parameter int DELAY = 64
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic        rotate,
    input  logic [31:0] in_a,
    input  logic [31:0] in_b,
    output logic [31:0] out_a,
    output logic [31:0] out_b
);

    logic [31:0] delayed_b;
    logic [31:0] line_a;
    logic [31:0] delayed_a;

    cfr_transform_delay_flops #(
        .DELAY (DELAY)
    ) u_line_b (
        .clk        (clk),
        .in_sample  (in_b),
        .out_sample (delayed_b)
    );

    cfr_transform_stage #(
        .DELAY (DELAY)
    ) u_stage (
        .clk       (clk),
        .reset     (reset),
        .start     (start),
        .rotate    (rotate),
        .in_a      (in_a),
        .delayed_b (delayed_b),
        .line_a    (line_a),
        .delayed_a (delayed_a),
        .out_a     (out_a),
        .out_b     (out_b)
    );

    cfr_transform_delay_flops #(
        .DELAY (DELAY)
    ) u_line_a (
        .clk        (clk),
        .in_sample  (line_a),
        .out_sample (delayed_a)
    );

endmodule

// First radix-2^2 stage pair, fed with tones n, n+1024, n+2048 and n+3072 in one cycle.
// In the first half of a pass path A carries v0 and path B v1, in the second half v2 and v3,
// so each half forms only the two outputs it needs. The outputs are held back by ALIGN
// cycles so that they meet their twiddles from the macro.
module cfr_transform_first_pair #(
    parameter int ALIGN = 7
) (
    input  logic        clk,
    input  logic        half,
    input  logic [31:0] tone0,
    input  logic [31:0] tone1,
    input  logic [31:0] tone2,
    input  logic [31:0] tone3,
    output logic [31:0] out_a,
    output logic [31:0] out_b
);

    // Input registers
    logic        half_q;
    logic [31:0] tone0_q;
    logic [31:0] tone1_q;
    logic [31:0] tone2_q;
    logic [31:0] tone3_q;

    always_ff @(posedge clk) begin
        half_q <= half;
        tone0_q <= tone0;
        tone1_q <= tone1;
        tone2_q <= tone2;
        tone3_q <= tone3;
    end

    // First stage, span 2048
    logic [31:0] even_sum;
    logic [31:0] even_difference;
    logic [31:0] odd_sum;
    logic [31:0] odd_difference;
    logic [31:0] lower;
    logic [31:0] upper;

    cfr_transform_butterfly u_even (
        .lower      (tone0_q),
        .upper      (tone2_q),
        .rotate     (1'b0),
        .sum        (even_sum),
        .difference (even_difference)
    );

    cfr_transform_butterfly u_odd (
        .lower      (tone1_q),
        .upper      (tone3_q),
        .rotate     (1'b1),
        .sum        (odd_sum),
        .difference (odd_difference)
    );

    always_ff @(posedge clk) begin
        lower <= half_q ? even_difference : even_sum;
        upper <= half_q ? odd_difference : odd_sum;
    end

    // Second stage, span 1024
    logic [31:0] sum;
    logic [31:0] difference;

    cfr_transform_butterfly u_second (
        .lower      (lower),
        .upper      (upper),
        .rotate     (1'b0),
        .sum        (sum),
        .difference (difference)
    );

    // Alignment with the twiddles
    logic [31:0] second_a;
    logic [31:0] second_b;

    always_ff @(posedge clk) begin
        second_a <= sum;
        second_b <= difference;
    end

    cfr_transform_delay_flops #(
        .DELAY (ALIGN)
    ) u_align_a (
        .clk        (clk),
        .in_sample  (second_a),
        .out_sample (out_a)
    );

    cfr_transform_delay_flops #(
        .DELAY (ALIGN)
    ) u_align_b (
        .clk        (clk),
        .in_sample  (second_b),
        .out_sample (out_b)
    );

endmodule

// Radix-2 butterfly with halving, round half up and saturation, combinational
module cfr_transform_butterfly (
    input  logic [31:0] lower,
    input  logic [31:0] upper,
    input  logic        rotate,
    output logic [31:0] sum,
    output logic [31:0] difference
);

    logic signed [15:0] lower_i;
    logic signed [15:0] lower_q;
    logic signed [15:0] upper_i;
    logic signed [15:0] upper_q;

    assign lower_i = lower[15:0];
    assign lower_q = lower[31:16];
    assign upper_i = upper[15:0];
    assign upper_q = upper[31:16];

    // Sum
    // A halved sum of two 16-bit values never leaves the 16-bit range.
    logic [15:0] sum_i;
    logic [15:0] sum_q;

    assign sum_i = 16'((17'(lower_i) + 17'(upper_i) + 17'sd1) >>> 1);
    assign sum_q = 16'((17'(lower_q) + 17'(upper_q) + 17'sd1) >>> 1);
    assign sum = {sum_q, sum_i};

    // Difference
    // Only 32767 - (-32768) overflows, to +32768.
    logic signed [16:0] halved_i;
    logic signed [16:0] halved_q;
    logic [15:0]        negated_q;
    logic [15:0]        plain_i;
    logic [15:0]        plain_q;
    logic [15:0]        turned_i;

    assign halved_i = 17'((18'(lower_i) - 18'(upper_i) + 18'sd1) >>> 1);
    assign halved_q = 17'((18'(lower_q) - 18'(upper_q) + 18'sd1) >>> 1);
    assign negated_q = 16'((17'(upper_q) - 17'(lower_q)) >>> 1);

    assign plain_i = (halved_i[16:15] == 2'b01) ? 16'h7fff : halved_i[15:0];
    assign plain_q = (halved_q[16:15] == 2'b01) ? 16'h7fff : halved_q[15:0];

    // Times +j
    // The imaginary part is negated from the raw difference: -rnd(y, 1) equals (-y) >> 1, and
    // the saturated difference never reaches -32768, so its negation is clamped to -32767.
    assign turned_i = (negated_q == 16'h8000) ? 16'h8001 : negated_q;

    assign difference = rotate ? {plain_i, turned_i} : {plain_q, plain_i};

endmodule

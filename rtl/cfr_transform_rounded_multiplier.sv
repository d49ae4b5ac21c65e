// Complex product rounded by 14 bits and cut to 16 bits, which is exact for products of
// table twiddles (magnitude about 16384). The twiddle is split into a signed high and an
// unsigned low byte, the eight 16x8 partial products are registered, and each output then
// joins its four with the rounding constant.
module cfr_transform_rounded_multiplier (
    input  logic        clk,
    input  logic [31:0] sample,
    input  logic [31:0] twiddle,
    output logic [31:0] product
);

    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic signed [8:0]  low_i;
    logic signed [8:0]  low_q;

    assign sample_i = sample[15:0];
    assign sample_q = sample[31:16];
    assign high_i = twiddle[15:8];
    assign high_q = twiddle[31:24];
    assign low_i = {1'b0, twiddle[7:0]};
    assign low_q = {1'b0, twiddle[23:16]};

    // Partial products of the high and low twiddle bytes
    logic signed [23:0] high_ii;
    logic signed [23:0] high_qq;
    logic signed [23:0] high_iq;
    logic signed [23:0] high_qi;
    logic signed [23:0] low_ii;
    logic signed [23:0] low_qq;
    logic signed [23:0] low_iq;
    logic signed [23:0] low_qi;

    always_ff @(posedge clk) begin
        high_ii <= 24'(sample_i) * 24'(high_i);
        high_qq <= 24'(sample_q) * 24'(high_q);
        high_iq <= 24'(sample_i) * 24'(high_q);
        high_qi <= 24'(sample_q) * 24'(high_i);
        low_ii <= 24'(sample_i) * 24'(low_i);
        low_qq <= 24'(sample_q) * 24'(low_q);
        low_iq <= 24'(sample_i) * 24'(low_q);
        low_qi <= 24'(sample_q) * 24'(low_i);
    end

    // Rounded sums
    logic signed [15:0] rounded_i;
    logic signed [15:0] rounded_q;

    always_ff @(posedge clk) begin
        rounded_i <= 16'((34'(high_ii) * 34'sd256 + 34'(low_ii) - 34'(high_qq) * 34'sd256 - 34'(low_qq)
                         + 34'sd8192) >>> 14);
        rounded_q <= 16'((34'(high_iq) * 34'sd256 + 34'(low_iq) + 34'(high_qi) * 34'sd256 + 34'(low_qi)
                         + 34'sd8192) >>> 14);
    end

    assign product = {rounded_q, rounded_i};

endmodule

// Complex product rounded by 14 bits and saturated to 16, with three real multiplications:
// re = c*(a + b) - b*(c + s) and im = c*(a + b) + a*(s - c). The first stage registers the
// data and twiddle sums, the second the partial products (each twiddle factor split into a
// signed high byte and an unsigned low part), and the third joins, rounds and saturates.
// The integer result equals that of the four-product form. TWIDDLE_WIDTH is 16 where
// |c| + |s| stays below 32768 (the constant tables) and 17 for any loaded twiddle.
module cfr_transform_complex_multiplier #(
    parameter int TWIDDLE_WIDTH = 17
) (
    input  logic        clk,
    input  logic [31:0] sample,
    input  logic [31:0] twiddle,
    output logic [31:0] product
);

    localparam int TW = TWIDDLE_WIDTH;
    localparam int LOW = TW - 8;

    // Sums
    logic signed [15:0]   sample_i;
    logic signed [15:0]   sample_q;
    logic signed [16:0]   sample_sum;
    logic signed [15:0]   cosine;
    logic signed [TW-1:0] twiddle_sum;
    logic signed [TW-1:0] twiddle_difference;

    always_ff @(posedge clk) begin
        sample_i <= sample[15:0];
        sample_q <= sample[31:16];
        sample_sum <= 17'($signed(sample[15:0])) + 17'($signed(sample[31:16]));
        cosine <= twiddle[15:0];
        twiddle_sum <= TW'($signed(twiddle[31:16])) + TW'($signed(twiddle[15:0]));
        twiddle_difference <= TW'($signed(twiddle[31:16])) - TW'($signed(twiddle[15:0]));
    end

    // Partial products of the high and low twiddle bytes
    logic signed [24:0]   common_high;
    logic signed [24:0]   common_low;
    logic signed [23:0]   real_high;
    logic signed [TW+7:0] real_low;
    logic signed [23:0]   imag_high;
    logic signed [TW+7:0] imag_low;

    always_ff @(posedge clk) begin
        common_high <= 25'(sample_sum) * 25'($signed(cosine[15:8]));
        common_low <= 25'(sample_sum) * 25'($signed({1'b0, cosine[7:0]}));
        real_high <= 24'(sample_q) * 24'($signed(twiddle_sum[TW-1:LOW]));
        real_low <= (TW + 8)'(sample_q) * (TW + 8)'($signed({1'b0, twiddle_sum[LOW-1:0]}));
        imag_high <= 24'(sample_i) * 24'($signed(twiddle_difference[TW-1:LOW]));
        imag_low <= (TW + 8)'(sample_i) * (TW + 8)'($signed({1'b0, twiddle_difference[LOW-1:0]}));
    end

    // Rounded sums and saturation
    logic signed [34:0] common;
    logic signed [20:0] rounded_i;
    logic signed [20:0] rounded_q;

    assign common = 35'(common_high) * 35'sd256 + 35'(common_low);
    assign rounded_i = 21'((common - 35'(real_high) * 35'(1 << LOW) - 35'(real_low) + 35'sd8192) >>> 14);
    assign rounded_q = 21'((common + 35'(imag_high) * 35'(1 << LOW) + 35'(imag_low) + 35'sd8192) >>> 14);

    always_ff @(posedge clk) begin
        if (rounded_i > 21'sd32767) begin
            product[15:0] <= 16'h7fff;
        end else if (rounded_i < -21'sd32768) begin
            product[15:0] <= 16'h8000;
        end else begin
            product[15:0] <= rounded_i[15:0];
        end
        if (rounded_q > 21'sd32767) begin
            product[31:16] <= 16'h7fff;
        end else if (rounded_q < -21'sd32768) begin
            product[31:16] <= 16'h8000;
        end else begin
            product[31:16] <= rounded_q[15:0];
        end
    end

endmodule

// Complex product rounded by 14 bits. Each real product is built from two 16x8 partial
// products (registered), which are then joined, summed with the rounding constant and
// finally saturated. Without SATURATE the result is the rounded sum cut to 16 bits, which
// is exact for products of table twiddles (magnitude about 16384).
module cfr_transform_complex_multiplier #(
    parameter bit SATURATE = 1'b1
) (
    input  logic        clk,
    input  logic [31:0] sample,
    input  logic [31:0] twiddle,
    output logic [31:0] product
);

    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [15:0] twiddle_i;
    logic signed [15:0] twiddle_q;

    assign sample_i = sample[15:0];
    assign sample_q = sample[31:16];
    assign twiddle_i = twiddle[15:0];
    assign twiddle_q = twiddle[31:16];

    // Partial products, twiddle split into a signed high and an unsigned low byte
    logic signed [23:0] high_ii;
    logic signed [23:0] high_qq;
    logic signed [23:0] high_iq;
    logic signed [23:0] high_qi;
    logic signed [23:0] low_ii;
    logic signed [23:0] low_qq;
    logic signed [23:0] low_iq;
    logic signed [23:0] low_qi;

    always_ff @(posedge clk) begin
        high_ii <= 24'(sample_i) * 24'($signed(twiddle_i[15:8]));
        high_qq <= 24'(sample_q) * 24'($signed(twiddle_q[15:8]));
        high_iq <= 24'(sample_i) * 24'($signed(twiddle_q[15:8]));
        high_qi <= 24'(sample_q) * 24'($signed(twiddle_i[15:8]));
        low_ii <= 24'(sample_i) * 24'($signed({1'b0, twiddle_i[7:0]}));
        low_qq <= 24'(sample_q) * 24'($signed({1'b0, twiddle_q[7:0]}));
        low_iq <= 24'(sample_i) * 24'($signed({1'b0, twiddle_q[7:0]}));
        low_qi <= 24'(sample_q) * 24'($signed({1'b0, twiddle_i[7:0]}));
    end

    // Full products
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;

    always_ff @(posedge clk) begin
        product_ii <= 32'(high_ii) * 32'sd256 + 32'(low_ii);
        product_qq <= 32'(high_qq) * 32'sd256 + 32'(low_qq);
        product_iq <= 32'(high_iq) * 32'sd256 + 32'(low_iq);
        product_qi <= 32'(high_qi) * 32'sd256 + 32'(low_qi);
    end

    // Rounded sums
    // Only the saturating form needs the bits above 16.
    localparam int KEEP = SATURATE ? 19 : 16;

    logic signed [KEEP-1:0] rounded_i;
    logic signed [KEEP-1:0] rounded_q;

    always_ff @(posedge clk) begin
        rounded_i <= KEEP'((33'(product_ii) - 33'(product_qq) + 33'sd8192) >>> 14);
        rounded_q <= KEEP'((33'(product_iq) + 33'(product_qi) + 33'sd8192) >>> 14);
    end

    // Saturation
    if (SATURATE) begin : gen_saturate
        logic [15:0] saturated_i;
        logic [15:0] saturated_q;

        always_ff @(posedge clk) begin
            if (rounded_i > KEEP'(32767)) begin
                saturated_i <= 16'h7fff;
            end else if (rounded_i < -KEEP'(32768)) begin
                saturated_i <= 16'h8000;
            end else begin
                saturated_i <= rounded_i[15:0];
            end
            if (rounded_q > KEEP'(32767)) begin
                saturated_q <= 16'h7fff;
            end else if (rounded_q < -KEEP'(32768)) begin
                saturated_q <= 16'h8000;
            end else begin
                saturated_q <= rounded_q[15:0];
            end
        end

        assign product = {saturated_q, saturated_i};
    end else begin : gen_plain
        assign product = {rounded_q, rounded_i};
    end

endmodule

// Complex product rounded by 14 bits. The twiddle is split into a signed high byte and an
// unsigned low byte, and each output's two products are formed as a high and a low dot
// product (registered), then joined with the rounding constant. With SATURATE a third stage
// saturates to 16 bits. Without it the result is cut to 16 bits, which is exact for products
// of table twiddles (magnitude about 16384).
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

    // Dot products of the high and low twiddle bytes
    logic signed [24:0] upper_i;
    logic signed [24:0] lower_i;
    logic signed [24:0] upper_q;
    logic signed [24:0] lower_q;

    always_ff @(posedge clk) begin
        upper_i <= 25'(sample_i) * 25'(high_i) - 25'(sample_q) * 25'(high_q);
        lower_i <= 25'(sample_i) * 25'(low_i) - 25'(sample_q) * 25'(low_q);
        upper_q <= 25'(sample_i) * 25'(high_q) + 25'(sample_q) * 25'(high_i);
        lower_q <= 25'(sample_i) * 25'(low_q) + 25'(sample_q) * 25'(low_i);
    end

    // Rounded sums
    // Only the saturating form needs the bits above 16.
    localparam int KEEP = SATURATE ? 19 : 16;

    logic signed [KEEP-1:0] rounded_i;
    logic signed [KEEP-1:0] rounded_q;

    always_ff @(posedge clk) begin
        rounded_i <= KEEP'((34'(upper_i) * 34'sd256 + 34'(lower_i) + 34'sd8192) >>> 14);
        rounded_q <= KEEP'((34'(upper_q) * 34'sd256 + 34'(lower_q) + 34'sd8192) >>> 14);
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

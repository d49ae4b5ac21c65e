// Final-pass output of a lane to the cyclic-prefix inserter
module cfr_lane_output (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,

    // transform output
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_final,
    input  logic [31:0] in_sample_a,
    input  logic [31:0] in_sample_b,
    input  logic [11:0] in_position_a,
    input  logic [11:0] in_position_b,

    // cyclic-prefix port
    output logic        cp_valid,
    output logic        cp_start,
    output logic [31:0] cp_data_i,
    output logic [31:0] cp_data_q,
    output logic [23:0] cp_index
);

    logic take;
    logic data_clk;

    assign take = in_valid && in_final;

    // port controls stay on the free-running clock
    always_ff @(posedge clk) begin
        if (reset) begin
            cp_valid <= 1'b0;
            cp_start <= 1'b0;
        end else begin
            cp_valid <= take;
            cp_start <= take && in_first;
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (take || reset),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        cp_data_i <= {in_sample_b[15:0], in_sample_a[15:0]};
        cp_data_q <= {in_sample_b[31:16], in_sample_a[31:16]};
        cp_index <= {in_position_b, in_position_a};
    end

endmodule

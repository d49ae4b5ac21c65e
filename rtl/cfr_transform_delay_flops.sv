// Delay line of DELAY samples in flip-flops
module cfr_transform_delay_flops #(
    parameter int DELAY = 64
) (
    input  logic        clk,
    input  logic [31:0] in_sample,
    output logic [31:0] out_sample
);

    // Every flop stores the complement of the one before it. The library's flops have an
    // inverted output only, so a chain of plain copies would need an inverter per flop.
    logic [31:0] line [DELAY];

    always_ff @(posedge clk) begin
        line[0] <= ~in_sample;
        for (int i = 1; i < DELAY; i++) begin
            line[i] <= ~line[i - 1];
        end
    end

    assign out_sample = (DELAY % 2 == 1) ? ~line[DELAY - 1] : line[DELAY - 1];

endmodule

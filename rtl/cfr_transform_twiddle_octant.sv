// Swap and signs of a first-octant entry for octants 0 to 7, registered
module cfr_transform_twiddle_octant (
    input  logic        clk,
    input  logic [2:0]  octant,
    input  logic [31:0] entry,
    output logic [31:0] twiddle
);

    logic        swap;
    logic [15:0] real_part;
    logic [15:0] imaginary_part;

    assign swap = octant[0] ^ octant[1];
    assign real_part = swap ? entry[31:16] : entry[15:0];
    assign imaginary_part = swap ? entry[15:0] : entry[31:16];

    always_ff @(posedge clk) begin
        twiddle[15:0] <= (octant[1] ^ octant[2]) ? -real_part : real_part;
        twiddle[31:16] <= octant[2] ? -imaginary_part : imaginary_part;
    end

endmodule

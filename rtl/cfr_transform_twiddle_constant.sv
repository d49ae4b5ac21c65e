// Twiddles between two later stage pairs, from the constant table. Within each pair of
// windows of WINDOW samples, the first window passes path A unchanged (W = 1) and turns path
// B by W(2*n*STEP), the second turns A by W(n*STEP) and B by W(3*n*STEP). The phase counter
// is cleared by start three cycles before the first twiddle is needed, to cover the
// exponent, fold and sign registers.
module cfr_transform_twiddle_constant #(
    parameter int STEP = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    output logic [31:0] twiddle_a,
    output logic [31:0] twiddle_b
);

    localparam int WINDOW = 1024 / STEP;
    localparam int WIDTH = $clog2(WINDOW);
    localparam int SHIFT = $clog2(STEP);

    // Exponents count in units of STEP, and the table index only in the end gains the
    // constant low zeros, so that synthesis can see which table entries are used.
    localparam int FOLD = 9 - SHIFT;
    localparam int EXPONENT = FOLD + 3;

    // Phase counter
    logic [WIDTH:0] phase;

    always_ff @(posedge clk) begin
        if (reset || start) begin
            phase <= '0;
        end else begin
            phase <= phase + 1'b1;
        end
    end

    // Exponents
    logic [EXPONENT-1:0] single;
    logic [EXPONENT-1:0] exponent_a;
    logic [EXPONENT-1:0] exponent_b;

    assign single = EXPONENT'(phase[WIDTH-1:0]);

    always_ff @(posedge clk) begin
        exponent_a <= phase[WIDTH] ? single : '0;
        exponent_b <= phase[WIDTH] ? single + (single << 1) : single << 1;
    end

    // Octant folding, odd octants read entry 512 - r
    logic [2:0]    octant_a;
    logic [2:0]    octant_b;
    logic [FOLD:0] fold_a;
    logic [FOLD:0] fold_b;
    logic [7:0]    index_a;
    logic [7:0]    index_b;

    always_ff @(posedge clk) begin
        octant_a <= exponent_a[EXPONENT-1:FOLD];
        octant_b <= exponent_b[EXPONENT-1:FOLD];
        fold_a <= exponent_a[FOLD] ? (FOLD + 1)'(1 << FOLD) - (FOLD + 1)'(exponent_a[FOLD-1:0])
                                   : (FOLD + 1)'(exponent_a[FOLD-1:0]);
        fold_b <= exponent_b[FOLD] ? (FOLD + 1)'(1 << FOLD) - (FOLD + 1)'(exponent_b[FOLD-1:0])
                                   : (FOLD + 1)'(exponent_b[FOLD-1:0]);
    end

    assign index_a = 8'(fold_a) << (SHIFT - 2);
    assign index_b = 8'(fold_b) << (SHIFT - 2);

    // Table
    logic [31:0] entry_a;
    logic [31:0] entry_b;

    cfr_transform_twiddle_rom u_table_a (
        .index (index_a),
        .entry (entry_a)
    );

    cfr_transform_twiddle_rom u_table_b (
        .index (index_b),
        .entry (entry_b)
    );

    // Octant swap and signs
    cfr_transform_twiddle_octant u_octant_a (
        .clk     (clk),
        .octant  (octant_a),
        .entry   (entry_a),
        .twiddle (twiddle_a)
    );

    cfr_transform_twiddle_octant u_octant_b (
        .clk     (clk),
        .octant  (octant_b),
        .entry   (entry_b),
        .twiddle (twiddle_b)
    );

endmodule

// Twiddles of the first stage pair. The macro is read once a cycle at the folded entry of n,
// with the address set up in the cycle before the input, and W1 = W(n) is formed after the
// read register. A squarer gives W2 = W1*W1 and a multiplier W3 = W2*W1, or W2*1 in the
// first half, so path B gets W2 and then W3, and path A 1 and then W1, seven cycles after the
// input. The following count is the pass cycle after the current one, if the current one
// is an input cycle other than the first.
module cfr_transform_twiddle_memory (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [10:0] following,
    input  logic        tw_write,
    input  logic [7:0]  tw_address,
    input  logic [63:0] tw_data,
    output logic        macro_enable,
    output logic        macro_write,
    output logic [7:0]  macro_address,
    output logic [63:0] macro_write_data,
    input  logic [63:0] macro_read_data,
    output logic [31:0] twiddle_a,
    output logic [31:0] twiddle_b
);

    localparam logic [31:0] ONE = {16'd0, 16'd16384};
    localparam logic [31:0] DIAGONAL = {16'd11585, 16'd11585};

    // Octant folding of the next cycle's n
    // Octant 1 reads entry 512 - r, and entry 512 (r = 0) is replaced by the constant. The
    // fold works on the following count, and the input controls only pick the result: n = 0
    // when no input comes (the next one can only start a pass), and n = 1 after a first one.
    logic       following_octant;
    logic [8:0] following_entry;
    logic       following_diagonal;
    logic       octant;
    logic [8:0] entry;
    logic       diagonal_entry;
    logic       half;

    assign following_octant = following[9];
    assign following_entry = following_octant ? 9'd0 - following[8:0] : following[8:0];
    assign following_diagonal = following_octant && following[8:0] == 9'd0;

    always_comb begin
        if (!in_valid) begin
            octant = 1'b0;
            entry = 9'd0;
            diagonal_entry = 1'b0;
            half = 1'b0;
        end else if (in_first) begin
            octant = 1'b0;
            entry = 9'd1;
            diagonal_entry = 1'b0;
            half = 1'b0;
        end else begin
            octant = following_octant;
            entry = following_entry;
            diagonal_entry = following_diagonal;
            half = following[10];
        end
    end

    // Macro port
    // Between passes the address rests on word 0 (n = 0 of the next pass), and the macro is
    // read until its read data is that word, so a pass can start in any cycle. Parked tracks
    // the read data across clock gating: it is set only by a read of word 0 that took place,
    // and a write to word 0 clears it. The enable comes out of reset high for the same reason.
    logic parked;
    logic parked_next;

    always_comb begin
        if (macro_enable && !macro_write) begin
            parked_next = macro_address == 8'd0;
        end else if (macro_enable && macro_address == 8'd0) begin
            parked_next = 1'b0;
        end else begin
            parked_next = parked;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            macro_enable <= 1'b1;
            macro_write <= 1'b0;
            parked <= 1'b0;
        end else begin
            macro_enable <= in_valid || tw_write || !parked_next;
            macro_write <= tw_write;
            parked <= parked_next;
        end
    end

    always_ff @(posedge clk) begin
        macro_address <= tw_write ? tw_address : entry[8:1];
    end

    always_ff @(posedge clk) begin
        macro_write_data <= tw_data;
    end

    // Entry selection, carried along with the read
    logic [2:0] upper_entry;
    logic [2:0] swap;
    logic [2:0] diagonal;
    logic [4:0] second_half;

    always_ff @(posedge clk) begin
        upper_entry <= {upper_entry[1:0], entry[0]};
        swap <= {swap[1:0], octant};
        diagonal <= {diagonal[1:0], diagonal_entry};
        second_half <= {second_half[3:0], half};
    end

    // Read register and W1
    // The sum and difference of the W1 parts are formed here for the square below.
    logic [63:0]        read_word;
    logic [31:0]        table_entry;
    logic [31:0]        folded;
    logic [31:0]        w1;
    logic signed [16:0] w1_sum;
    logic signed [16:0] w1_difference;

    always_ff @(posedge clk) begin
        read_word <= macro_read_data;
    end

    assign table_entry = upper_entry[2] ? read_word[63:32] : read_word[31:0];

    always_comb begin
        if (diagonal[2]) begin
            folded = DIAGONAL;
        end else if (swap[2]) begin
            folded = {table_entry[15:0], table_entry[31:16]};
        end else begin
            folded = table_entry;
        end
    end

    always_ff @(posedge clk) begin
        w1 <= folded;
        w1_sum <= 17'($signed(folded[15:0])) + 17'($signed(folded[31:16]));
        w1_difference <= 17'($signed(folded[15:0])) - 17'($signed(folded[31:16]));
    end

    // W2 = W1 * W1, as (c + s)(c - s) and 2cs
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [25:0] square_upper_i;
    logic signed [25:0] square_lower_i;
    logic signed [23:0] square_upper_q;
    logic signed [23:0] square_lower_q;
    logic [15:0]        w2_i;
    logic [15:0]        w2_q;

    assign cosine = w1[15:0];
    assign sine = w1[31:16];

    always_ff @(posedge clk) begin
        square_upper_i <= 26'(w1_sum) * 26'($signed(w1_difference[16:8]));
        square_lower_i <= 26'(w1_sum) * 26'($signed({1'b0, w1_difference[7:0]}));
        square_upper_q <= 24'(cosine) * 24'($signed(sine[15:8]));
        square_lower_q <= 24'(cosine) * 24'($signed({1'b0, sine[7:0]}));
    end

    always_ff @(posedge clk) begin
        w2_i <= 16'((35'(square_upper_i) * 35'sd256 + 35'(square_lower_i) + 35'sd8192) >>> 14);
        w2_q <= 16'((35'(square_upper_q) * 35'sd512 + 35'(square_lower_q) * 35'sd2 + 35'sd8192) >>> 14);
    end

    // W1 delayed to meet W2 and then the data
    logic [31:0] w1_line [4];

    always_ff @(posedge clk) begin
        w1_line[0] <= w1;
        w1_line[1] <= second_half[4] ? w1_line[0] : ONE;
        w1_line[2] <= w1_line[1];
        w1_line[3] <= w1_line[2];
    end

    // W3 in the second half, W2 in the first
    cfr_transform_rounded_multiplier u_cube (
        .clk     (clk),
        .sample  ({w2_q, w2_i}),
        .twiddle (w1_line[1]),
        .product (twiddle_b)
    );

    assign twiddle_a = w1_line[3];

endmodule

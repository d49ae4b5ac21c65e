// Twiddles of the first stage pair. The macro is read once a cycle at the folded entry of n,
// in step with the input, and W1 = W(n) is formed after the read register. Two multipliers
// give W2 = W1*W1 and then W3 = W2*W1, or W2*1 in the first half, so path B gets W2 and then
// W3, and path A gets 1 and then W1, ten cycles after the input. Table writes share the port.
module cfr_transform_twiddle_memory (
    input  logic        clk,
    input  logic        reset,
    input  logic        in_valid,
    input  logic [9:0]  index,
    input  logic        half,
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

    // Octant folding
    // Octant 1 reads entry 512 - r, and entry 512 (r = 0) is replaced by the constant.
    logic       octant;
    logic [8:0] offset;
    logic [8:0] entry;

    assign octant = index[9];
    assign offset = index[8:0];
    assign entry = octant ? 9'd0 - offset : offset;

    // Macro port
    always_ff @(posedge clk) begin
        if (reset) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
        end else begin
            macro_enable <= in_valid || tw_write;
            macro_write <= tw_write;
        end
    end

    always_ff @(posedge clk) begin
        macro_address <= tw_write ? tw_address : entry[8:1];
    end

    always_ff @(posedge clk) begin
        if (tw_write) begin
            macro_write_data <= tw_data;
        end
    end

    // Entry selection, carried along with the read
    logic [2:0] upper_entry;
    logic [2:0] swap;
    logic [2:0] diagonal;
    logic [5:0] second_half;

    always_ff @(posedge clk) begin
        upper_entry <= {upper_entry[1:0], entry[0]};
        swap <= {swap[1:0], octant};
        diagonal <= {diagonal[1:0], octant && offset == 9'd0};
        second_half <= {second_half[4:0], half};
    end

    // Read register and W1
    logic [63:0] read_word;
    logic [31:0] table_entry;
    logic [31:0] w1;

    always_ff @(posedge clk) begin
        read_word <= macro_read_data;
    end

    assign table_entry = upper_entry[2] ? read_word[63:32] : read_word[31:0];

    always_ff @(posedge clk) begin
        if (diagonal[2]) begin
            w1 <= DIAGONAL;
        end else if (swap[2]) begin
            w1 <= {table_entry[15:0], table_entry[31:16]};
        end else begin
            w1 <= table_entry;
        end
    end

    // W2
    logic [31:0] w2;

    cfr_transform_complex_multiplier #(
        .SATURATE (1'b0)
    ) u_square (
        .clk     (clk),
        .sample  (w1),
        .twiddle (w1),
        .product (w2)
    );

    // W1 delayed to meet W2 and then the data
    logic [31:0] w1_line [6];

    always_ff @(posedge clk) begin
        w1_line[0] <= w1;
        w1_line[1] <= w1_line[0];
        w1_line[2] <= second_half[5] ? w1_line[1] : ONE;
        w1_line[3] <= w1_line[2];
        w1_line[4] <= w1_line[3];
        w1_line[5] <= w1_line[4];
    end

    // W3 in the second half, W2 in the first
    cfr_transform_complex_multiplier #(
        .SATURATE (1'b0)
    ) u_cube (
        .clk     (clk),
        .sample  (w2),
        .twiddle (w1_line[2]),
        .product (twiddle_b)
    );

    assign twiddle_a = w1_line[5];

endmodule

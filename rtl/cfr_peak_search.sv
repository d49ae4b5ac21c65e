// Peak search: the eight largest samples above the clip level in one pass.
//
// Each sample's squared magnitude is formed in two stages and compared with
// the squared clip level. The pair of a cycle is then sorted, so that the list
// of eight can take both samples in one step: every entry moves down by the
// number of new samples that beat it. A new sample only beats an entry of
// strictly smaller magnitude, and samples arrive in output order, so on equal
// magnitudes the earlier sample stays ahead.
module cfr_peak_search (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,
    input  logic             in_valid,
    input  logic             in_first,
    input  logic             in_last,
    input  logic [31:0]      in_sample_a,
    input  logic [31:0]      in_sample_b,
    input  logic [11:0]      in_position_a,
    input  logic [11:0]      in_position_b,
    input  logic [15:0]      clip,
    output logic             done,
    output logic [7:0]       peak_valid,
    // verilator lint_off ASCRANGE
    output logic [0:7][11:0] peak_position,
    output logic [0:7][31:0] peak_sample
    // verilator lint_on ASCRANGE
);

    logic gated_clk;

    logic            input_valid;
    logic            input_first;
    logic            input_last;
    logic [1:0][31:0] input_sample;
    logic [1:0][11:0] input_position;

    logic            square_valid;
    logic            square_first;
    logic            square_last;
    logic [1:0][23:0] real_high;
    logic [1:0][23:0] real_low;
    logic [1:0][23:0] imag_high;
    logic [1:0][23:0] imag_low;
    logic [1:0][31:0] square_sample;
    logic [1:0][11:0] square_position;

    logic            magnitude_valid;
    logic            magnitude_first;
    logic            magnitude_last;
    logic [1:0][31:0] magnitude;
    logic [1:0][31:0] magnitude_sample;
    logic [1:0][11:0] magnitude_position;

    logic [15:0]     clip_held;
    logic [23:0]     clip_by_high;
    logic [23:0]     clip_by_low;
    logic [23:0]     clip_high;
    logic [23:0]     clip_low;
    logic [31:0]     clip_square;

    logic [1:0]      above;
    logic            b_larger;
    logic            b_ahead;

    logic            pair_valid;
    logic            pair_last;
    logic [1:0]      pair_peak;
    logic [1:0][31:0] pair_magnitude;
    logic [1:0][31:0] pair_sample;
    logic [1:0][11:0] pair_position;

    logic [7:0]      ahead_of_first;
    logic [6:0]      ahead_of_second;
    logic [7:0][31:0] list_magnitude;
    logic [7:0][76:0] entry;
    logic [7:0][76:0] entry_by_one;
    logic [7:0][76:0] entry_by_two;
    logic [7:0][76:0] next_entry;
    logic [76:0]     first_entry;
    logic [76:0]     second_entry;
    logic [7:0]      first_before;
    logic [7:0]      second_before;
    logic [7:0]      second_before_two;
    logic [7:0][31:0] next_magnitude;
    logic [7:0]      next_valid;
    logic [7:0][11:0] next_position;
    logic [7:0][31:0] next_sample;

    // Clock gate
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reset | in_valid | input_valid | square_valid | magnitude_valid | pair_valid | done),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Input registers
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
            input_last <= 1'b0;
        end else begin
            input_valid <= in_valid;
            input_first <= in_valid & in_first;
            input_last <= in_valid & in_last;
        end
    end

    always_ff @(posedge gated_clk) begin
        input_sample[0] <= in_sample_a;
        input_sample[1] <= in_sample_b;
        input_position[0] <= in_position_a;
        input_position[1] <= in_position_b;
    end

    // Squares, partial products
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            square_valid <= 1'b0;
            square_first <= 1'b0;
            square_last <= 1'b0;
        end else begin
            square_valid <= input_valid;
            square_first <= input_first;
            square_last <= input_last;
        end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_square
        logic signed [15:0] real_part;
        logic signed [15:0] imag_part;
        logic signed [23:0] real_by_high;
        logic signed [23:0] real_by_low;
        logic signed [23:0] imag_by_high;
        logic signed [23:0] imag_by_low;

        assign real_part = input_sample[k][15:0];
        assign imag_part = input_sample[k][31:16];
        assign real_by_high = real_part * $signed(real_part[15:8]);
        assign real_by_low = real_part * $signed({1'b0, real_part[7:0]});
        assign imag_by_high = imag_part * $signed(imag_part[15:8]);
        assign imag_by_low = imag_part * $signed({1'b0, imag_part[7:0]});

        always_ff @(posedge gated_clk) begin
            real_high[k] <= real_by_high;
            real_low[k] <= real_by_low;
            imag_high[k] <= imag_by_high;
            imag_low[k] <= imag_by_low;
            square_sample[k] <= input_sample[k];
            square_position[k] <= input_position[k];
        end
    end

    // Magnitudes
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            magnitude_valid <= 1'b0;
            magnitude_first <= 1'b0;
            magnitude_last <= 1'b0;
        end else begin
            magnitude_valid <= square_valid;
            magnitude_first <= square_first;
            magnitude_last <= square_last;
        end
    end

    // The sum can reach 2**31, which is exact as an unsigned 32-bit result.
    for (genvar k = 0; k < 2; k++) begin : gen_magnitude
        logic signed [31:0] real_by_high;
        logic signed [31:0] real_by_low;
        logic signed [31:0] imag_by_high;
        logic signed [31:0] imag_by_low;

        assign real_by_high = {{8{real_high[k][23]}}, real_high[k]};
        assign real_by_low = {{8{real_low[k][23]}}, real_low[k]};
        assign imag_by_high = {{8{imag_high[k][23]}}, imag_high[k]};
        assign imag_by_low = {{8{imag_low[k][23]}}, imag_low[k]};

        always_ff @(posedge gated_clk) begin
            magnitude[k] <= (real_by_high <<< 8) + real_by_low + (imag_by_high <<< 8) + imag_by_low;
            magnitude_sample[k] <= square_sample[k];
            magnitude_position[k] <= square_position[k];
        end
    end

    // Squared clip level. The clip level is held for the symbol, and the
    // square is ready in the third cycle of a pass, when the first
    // magnitudes are compared.
    assign clip_by_high = clip_held * clip_held[15:8];
    assign clip_by_low = clip_held * clip_held[7:0];

    always_ff @(posedge gated_clk) begin
        clip_held <= clip;
        clip_high <= clip_by_high;
        clip_low <= clip_by_low;
        clip_square <= {clip_high, 8'd0} + {8'd0, clip_low};
    end

    // Pair order
    assign above[0] = magnitude_valid & (magnitude[0] > clip_square);
    assign above[1] = magnitude_valid & (magnitude[1] > clip_square);
    assign b_larger = magnitude[1] > magnitude[0];
    assign b_ahead = above[1] & (~above[0] | b_larger);

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            pair_valid <= 1'b0;
            pair_last <= 1'b0;
            pair_peak <= 2'b00;
        end else begin
            pair_valid <= magnitude_valid;
            pair_last <= magnitude_last;
            if (b_ahead)
                pair_peak <= {above[0], 1'b1};
            else
                pair_peak <= {above[1], above[0]};
        end
    end

    // A sample at or below the clip level gets magnitude zero, which never
    // beats an entry, so it needs no separate check in the list.
    always_ff @(posedge gated_clk) begin
        if (b_ahead) begin
            pair_magnitude[0] <= magnitude[1];
            pair_magnitude[1] <= above[0] ? magnitude[0] : 32'd0;
            pair_sample[0] <= magnitude_sample[1];
            pair_sample[1] <= magnitude_sample[0];
            pair_position[0] <= magnitude_position[1];
            pair_position[1] <= magnitude_position[0];
        end else begin
            pair_magnitude[0] <= above[0] ? magnitude[0] : 32'd0;
            pair_magnitude[1] <= above[1] ? magnitude[1] : 32'd0;
            pair_sample[0] <= magnitude_sample[0];
            pair_sample[1] <= magnitude_sample[1];
            pair_position[0] <= magnitude_position[0];
            pair_position[1] <= magnitude_position[1];
        end
    end

    // List insertion
    for (genvar i = 0; i < 8; i++) begin : gen_compare
        assign ahead_of_first[i] = ~(pair_magnitude[0] > list_magnitude[i]);
        assign entry[i] = {list_magnitude[i], peak_valid[i], peak_position[i], peak_sample[i]};
    end

    // The second sample lands at slot 1 or later, so the last entry never
    // needs its comparison.
    for (genvar i = 0; i < 7; i++) begin : gen_compare_second
        assign ahead_of_second[i] = ~(pair_magnitude[1] > list_magnitude[i]);
    end

    assign first_entry = {pair_magnitude[0], pair_peak[0], pair_position[0], pair_sample[0]};
    assign second_entry = {pair_magnitude[1], pair_peak[1], pair_position[1], pair_sample[1]};
    assign entry_by_one = {entry[6:0], entry[0]};
    assign entry_by_two = {entry[5:0], entry[1:0]};
    assign first_before = {ahead_of_first[6:0], 1'b1};
    assign second_before = {ahead_of_second[6:0], 1'b1};
    assign second_before_two = {ahead_of_second[5:0], 2'b11};

    // Both masks are thermometer codes because the list is sorted, and the
    // second sample never goes ahead of the first.
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            if (ahead_of_first[j])
                next_entry[j] = entry[j];
            else if (first_before[j])
                next_entry[j] = first_entry;
            else if (second_before[j])
                next_entry[j] = entry_by_one[j];
            else if (second_before_two[j])
                next_entry[j] = second_entry;
            else
                next_entry[j] = entry_by_two[j];
        end
    end

    for (genvar i = 0; i < 8; i++) begin : gen_next
        assign {next_magnitude[i], next_valid[i], next_position[i], next_sample[i]} = next_entry[i];
    end

    // The list is emptied as the first pair of a pass enters the sort stage,
    // one cycle before that pair reaches the list.
    always_ff @(posedge gated_clk) begin
        if (reset)
            peak_valid <= 8'd0;
        else if (magnitude_first)
            peak_valid <= 8'd0;
        else if (pair_valid)
            peak_valid <= next_valid;
    end

    always_ff @(posedge gated_clk) begin
        if (magnitude_first) begin
            list_magnitude <= '0;
        end else if (pair_valid) begin
            list_magnitude <= next_magnitude;
            for (int i = 0; i < 8; i++) begin
                peak_position[i] <= next_position[i];
                peak_sample[i] <= next_sample[i];
            end
        end
    end

    // Done
    always_ff @(posedge gated_clk) begin
        if (reset)
            done <= 1'b0;
        else
            done <= pair_valid & pair_last;
    end

endmodule

// Reserved-tone updater: subtracts each tone's weighted peak correction from
// its value.
//
// For every list entry j and every peak slot i (empty slots give zero) we read
// the phase table at (t_j * n_i) mod 4096, one read a cycle, and multiply the
// folded twiddle's conjugate with the peak's excess. The excess unit delivers
// the eight excesses one a cycle, timed so that they meet the first tone's
// reads at the multiplier. After the eighth peak of a tone the sum is scaled
// by the kernel weight, and the value word is read, updated and written back.
// The peaks, the list and the settings must hold from start until done.
module cfr_updater #(
    parameter bit LANE = 1'b0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,
    input  logic             start,
    input  logic [7:0]       peak_valid,
    // verilator lint_off ASCRANGE
    input  logic [0:7][11:0] peak_position,
    input  logic [0:7][31:0] peak_sample,
    // verilator lint_on ASCRANGE
    input  logic [15:0]      clip,
    input  logic [7:0]       count,
    input  logic [1:0]       profile,
    input  logic [15:0]      step,
    output logic [6:0]       list_index,
    input  logic [11:0]      list_tone,
    input  logic [6:0]       list_rank,
    input  logic             shared_slot,
    output logic             kernel_request,
    output logic [7:0]       kernel_address,
    output logic             kernel_half,
    output logic [15:0]      kernel_step,
    input  logic             kernel_weight_valid,
    input  logic [31:0]      kernel_weight,
    output logic             value_request,
    output logic             value_write,
    output logic [7:0]       value_address,
    output logic [31:0]      value_write_data,
    input  logic [31:0]      value_read_data,
    input  logic             ph_write,
    input  logic [7:0]       ph_address,
    input  logic [63:0]      ph_data,
    output logic             done
);

    // The first read reaches the list 18 cycles after start, so that its
    // operands meet the first excess, which leaves the excess unit at cycle
    // 25, at the multiplier input in cycle 26.
    localparam int unsigned LEAD = 17;

    localparam logic signed [15:0] DIAGONAL = 16'sd11585;

    logic        gated_clk;
    logic        accept;
    logic        launch;
    logic        busy;
    logic [4:0]  lead;
    logic [6:0]  last_entry;

    logic        excess_valid;
    logic [2:0]  excess_index;
    logic [31:0] excess_result;
    logic [7:0][31:0] excess;

    logic        read_valid;
    logic [9:0]  read_count;
    logic        read_final;

    logic        fetch_valid;
    logic [2:0]  fetch_peak;

    logic        tone_valid;
    logic [2:0]  tone_peak;
    logic [11:0] tone;
    logic [6:0]  rank;
    logic [11:0] position;

    logic        partial_valid;
    logic [2:0]  partial_peak;
    logic [11:0] partial_low;
    logic [5:0]  partial_high;
    logic [11:0] tone_by_low;
    logic [5:0]  tone_by_high;

    logic        phase_valid;
    logic [2:0]  phase_peak;
    logic [11:0] phase;
    logic [8:0]  entry;

    logic        phase_enable;
    logic        phase_write;
    logic [7:0]  phase_address;
    logic [63:0] phase_write_data;
    logic [63:0] phase_read_data;

    logic [2:0]  fold_valid;
    logic [2:0]  fold_diagonal;
    logic [2:0]  fold_half;
    logic [2:0][2:0] fold_octant;
    logic [2:0][2:0] fold_peak;
    logic [63:0] phase_word;
    logic [31:0] twiddle;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic        swap;

    logic        operand_valid;
    logic [2:0]  operand_peak;
    logic signed [15:0] operand_x;
    logic signed [15:0] operand_y;
    logic        negate_real;
    logic        negate_imag;
    logic [31:0] excess_operand;

    logic [3:0][15:0] multiplicand;
    logic [3:0][15:0] multiplier;
    logic        partial_product_valid;
    logic [2:0]  partial_product_peak;
    logic        partial_negate_real;
    logic        partial_negate_imag;
    logic [3:0][23:0] product_high;
    logic [3:0][23:0] product_low;

    logic        product_valid;
    logic [2:0]  product_peak;
    logic        product_negate_real;
    logic        product_negate_imag;
    logic [3:0][31:0] product;
    logic signed [33:0] product_wide [4];
    logic signed [33:0] real_first;
    logic signed [33:0] real_second;
    logic signed [33:0] imag_first;
    logic signed [33:0] imag_second;
    logic signed [18:0] term_real_next;
    logic signed [18:0] term_imag_next;

    logic        term_valid;
    logic [2:0]  term_peak;
    logic signed [18:0] term_real;
    logic signed [18:0] term_imag;

    logic        sum_ready;
    logic signed [21:0] sum_real;
    logic signed [21:0] sum_imag;

    logic [31:0] weight;

    logic signed [21:0] held_real;
    logic signed [21:0] held_imag;
    logic [31:0] held_weight;
    logic signed [21:0] scale_multiplicand;
    logic signed [15:0] scale_multiplier;
    logic [3:0]  scale_valid;
    logic signed [29:0] scale_high;
    logic signed [29:0] scale_low;
    logic signed [39:0] scale_wide;

    logic        delta_valid;
    logic signed [39:0] delta_real;
    logic signed [39:0] delta_imag;
    logic [31:0] value_old;

    logic [6:0]  value_index;
    logic [31:0] value_new;

    // Clock gate
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reset | start | busy | done | ph_write | phase_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Control
    assign accept = start && !busy;
    assign launch = accept && count != 8'd0;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            busy <= 1'b0;
            lead <= 5'd0;
        end else if (launch) begin
            busy <= 1'b1;
            lead <= 5'(LEAD);
        end else begin
            if (value_write && value_index == last_entry)
                busy <= 1'b0;
            if (lead != 5'd0)
                lead <= lead - 5'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (accept)
            last_entry <= 7'(count - 8'd1);
    end

    always_ff @(posedge gated_clk) begin
        if (reset)
            done <= 1'b0;
        else
            done <= (accept && count == 8'd0) || (busy && value_write && value_index == last_entry);
    end

    // Excess unit
    cfr_excess u_excess (
        .clk          (gated_clk),
        .reset        (reset),
        .start        (launch),
        .clip         (clip),
        .peak_valid   (peak_valid),
        .peak_sample  (peak_sample),
        .result_valid (excess_valid),
        .result_index (excess_index),
        .result       (excess_result)
    );

    always_ff @(posedge gated_clk) begin
        if (excess_valid)
            excess[excess_index] <= excess_result;
    end

    // Read sequence: list entry j = read_count[9:3], peak slot i = read_count[2:0]
    assign read_final = read_count == {last_entry, 3'd7};

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_count <= 10'd0;
        end else if (lead == 5'd1) begin
            read_valid <= 1'b1;
            read_count <= 10'd0;
        end else if (read_valid) begin
            read_valid <= !read_final;
            read_count <= read_final ? 10'd0 : read_count + 10'd1;
        end
    end

    assign list_index = read_count[9:3];

    // List data arrives the cycle after its index
    always_ff @(posedge gated_clk) begin
        if (reset)
            fetch_valid <= 1'b0;
        else
            fetch_valid <= read_valid;
    end

    always_ff @(posedge gated_clk) begin
        fetch_peak <= read_count[2:0];
    end

    always_ff @(posedge gated_clk) begin
        if (reset)
            tone_valid <= 1'b0;
        else
            tone_valid <= fetch_valid;
    end

    always_ff @(posedge gated_clk) begin
        tone_peak <= fetch_peak;
        tone <= list_tone;
        rank <= list_rank;
        position <= peak_position[fetch_peak];
    end

    // Phase t * n mod 4096 in two stages
    assign tone_by_low = 12'(tone * position[5:0]);
    assign tone_by_high = 6'(tone[5:0] * position[11:6]);

    always_ff @(posedge gated_clk) begin
        if (reset)
            partial_valid <= 1'b0;
        else
            partial_valid <= tone_valid;
    end

    always_ff @(posedge gated_clk) begin
        partial_peak <= tone_peak;
        partial_low <= tone_by_low;
        partial_high <= tone_by_high;
    end

    always_ff @(posedge gated_clk) begin
        if (reset)
            phase_valid <= 1'b0;
        else
            phase_valid <= partial_valid;
    end

    always_ff @(posedge gated_clk) begin
        phase_peak <= partial_peak;
        phase <= partial_low + {partial_high, 6'd0};
    end

    // Octant fold. Odd octants read entry 512 - r, and r = 0 there is the
    // 45-degree point, which the table lacks and the operand stage supplies.
    assign entry = phase[9] ? 9'd0 - phase[8:0] : phase[8:0];

    // Phase table
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            phase_enable <= 1'b0;
            phase_write <= 1'b0;
        end else begin
            phase_enable <= phase_valid | ph_write;
            phase_write <= ph_write;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (ph_write)
            phase_address <= ph_address;
        else
            phase_address <= entry[8:1];
    end

    always_ff @(posedge gated_clk) begin
        if (ph_write)
            phase_write_data <= ph_data;
    end

    sram_256x64 u_phase (
        .clk   (gated_clk),
        .ce    (phase_enable),
        .we    (phase_write),
        .addr  (phase_address),
        .wdata (phase_write_data),
        .rdata (phase_read_data)
    );

    // Fold control follows the read
    always_ff @(posedge gated_clk) begin
        if (reset)
            fold_valid <= 3'd0;
        else
            fold_valid <= {fold_valid[1:0], phase_valid};
    end

    always_ff @(posedge gated_clk) begin
        fold_diagonal <= {fold_diagonal[1:0], phase[9] && phase[8:0] == 9'd0};
        fold_half <= {fold_half[1:0], entry[0]};
        fold_octant <= {fold_octant[1:0], phase[11:9]};
        fold_peak <= {fold_peak[1:0], phase_peak};
    end

    // Read data register, fed by the macro with no logic between
    always_ff @(posedge gated_clk) begin
        phase_word <= phase_read_data;
    end

    // Operands. W.re is +-x and W.im is +-y, where x and y are the entry's
    // cosine and sine, swapped in octants 1, 2, 5 and 6.
    assign twiddle = fold_half[2] ? phase_word[63:32] : phase_word[31:0];
    assign cosine = fold_diagonal[2] ? DIAGONAL : twiddle[15:0];
    assign sine = fold_diagonal[2] ? DIAGONAL : twiddle[31:16];
    assign swap = fold_octant[2][0] ^ fold_octant[2][1];

    always_ff @(posedge gated_clk) begin
        if (reset)
            operand_valid <= 1'b0;
        else
            operand_valid <= fold_valid[2];
    end

    always_ff @(posedge gated_clk) begin
        operand_peak <= fold_peak[2];
        operand_x <= swap ? sine : cosine;
        operand_y <= swap ? cosine : sine;
        negate_real <= fold_octant[2][2] ^ fold_octant[2][1];
        negate_imag <= fold_octant[2][2];
        if (excess_valid)
            excess_operand <= excess_result;
        else
            excess_operand <= excess[fold_peak[2]];
    end

    // Partial products of e.re*x, e.im*y, e.im*x and e.re*y
    assign multiplicand[0] = excess_operand[15:0];
    assign multiplicand[1] = excess_operand[31:16];
    assign multiplicand[2] = excess_operand[31:16];
    assign multiplicand[3] = excess_operand[15:0];
    assign multiplier[0] = operand_x;
    assign multiplier[1] = operand_y;
    assign multiplier[2] = operand_x;
    assign multiplier[3] = operand_y;

    for (genvar p = 0; p < 4; p++) begin : gen_product
        logic signed [15:0] left;
        logic signed [15:0] right;
        logic signed [23:0] by_high;
        logic signed [23:0] by_low;
        logic signed [31:0] high_wide;
        logic signed [31:0] low_wide;

        assign left = multiplicand[p];
        assign right = multiplier[p];
        assign by_high = left * $signed(right[15:8]);
        assign by_low = left * $signed({1'b0, right[7:0]});

        always_ff @(posedge gated_clk) begin
            product_high[p] <= by_high;
            product_low[p] <= by_low;
        end

        assign high_wide = {{8{product_high[p][23]}}, product_high[p]};
        assign low_wide = {{8{product_low[p][23]}}, product_low[p]};

        always_ff @(posedge gated_clk) begin
            product[p] <= (high_wide <<< 8) + low_wide;
        end

        assign product_wide[p] = {{2{product[p][31]}}, product[p]};
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            partial_product_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            partial_product_valid <= operand_valid;
            product_valid <= partial_product_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        partial_product_peak <= operand_peak;
        partial_negate_real <= negate_real;
        partial_negate_imag <= negate_imag;
        product_peak <= partial_product_peak;
        product_negate_real <= partial_negate_real;
        product_negate_imag <= partial_negate_imag;
    end

    // Terms re = sr*P0 + si*P1 and im = sr*P2 - si*P3, rounded by 14 bits
    assign real_first = product_negate_real ? -product_wide[0] : product_wide[0];
    assign real_second = product_negate_imag ? -product_wide[1] : product_wide[1];
    assign imag_first = product_negate_real ? -product_wide[2] : product_wide[2];
    assign imag_second = product_negate_imag ? product_wide[3] : -product_wide[3];
    assign term_real_next = 19'((real_first + real_second + 34'sd8192) >>> 14);
    assign term_imag_next = 19'((imag_first + imag_second + 34'sd8192) >>> 14);

    always_ff @(posedge gated_clk) begin
        if (reset)
            term_valid <= 1'b0;
        else
            term_valid <= product_valid;
    end

    always_ff @(posedge gated_clk) begin
        term_peak <= product_peak;
        term_real <= term_real_next;
        term_imag <= term_imag_next;
    end

    // Sum over the eight peak slots
    always_ff @(posedge gated_clk) begin
        if (reset)
            sum_ready <= 1'b0;
        else
            sum_ready <= term_valid && term_peak == 3'd7;
    end

    always_ff @(posedge gated_clk) begin
        if (term_valid) begin
            if (term_peak == 3'd0) begin
                sum_real <= 22'(term_real);
                sum_imag <= 22'(term_imag);
            end else begin
                sum_real <= sum_real + 22'(term_real);
                sum_imag <= sum_imag + 22'(term_imag);
            end
        end
    end

    // Kernel weight. The request goes out while the tone stage holds peak
    // slot 4 or 5 of the entry, in whichever of the two cycles is the lane's
    // slot, so the weight arrives after the previous entry's sum was scaled
    // and before this entry's sum is ready.
    assign kernel_step = step;

    always_ff @(posedge gated_clk) begin
        if (reset)
            kernel_request <= 1'b0;
        else
            kernel_request <= tone_valid && (tone_peak == 3'd4 || tone_peak == 3'd5) && shared_slot != LANE;
    end

    always_ff @(posedge gated_clk) begin
        kernel_address <= {profile, rank[6:1]};
        kernel_half <= rank[0];
    end

    always_ff @(posedge gated_clk) begin
        if (kernel_weight_valid)
            weight <= kernel_weight;
    end

    // Scaling by the weight, one real product a cycle
    // The sum and the weight are live in the first step only: the next entry's first term
    // replaces the sum a cycle later, and its weight can arrive a cycle after that. The
    // other three steps take the copies held in the first.
    always_ff @(posedge gated_clk) begin
        if (reset)
            scale_valid <= 4'd0;
        else
            scale_valid <= {scale_valid[2:0], sum_ready};
    end

    always_ff @(posedge gated_clk) begin
        if (sum_ready) begin
            held_real <= sum_real;
            held_imag <= sum_imag;
            held_weight <= weight;
        end
    end

    always_comb begin
        if (scale_valid[0]) begin
            scale_multiplicand = held_imag;
            scale_multiplier = held_weight[31:16];
        end else if (scale_valid[1]) begin
            scale_multiplicand = held_real;
            scale_multiplier = held_weight[31:16];
        end else if (scale_valid[2]) begin
            scale_multiplicand = held_imag;
            scale_multiplier = held_weight[15:0];
        end else begin
            scale_multiplicand = sum_real;
            scale_multiplier = weight[15:0];
        end
    end

    always_ff @(posedge gated_clk) begin
        scale_high <= scale_multiplicand * $signed(scale_multiplier[15:8]);
        scale_low <= scale_multiplicand * $signed({1'b0, scale_multiplier[7:0]});
    end

    assign scale_wide = ({{10{scale_high[29]}}, scale_high} <<< 8) + {{10{scale_low[29]}}, scale_low};

    // Delta before its rounding shift of 9, re = sr*Kr - si*Ki and im = sr*Ki + si*Kr
    always_ff @(posedge gated_clk) begin
        if (reset)
            delta_valid <= 1'b0;
        else
            delta_valid <= scale_valid[3];
    end

    always_ff @(posedge gated_clk) begin
        if (scale_valid[0])
            delta_real <= scale_wide + 40'sd256;
        else if (scale_valid[1])
            delta_real <= delta_real - scale_wide;
        if (scale_valid[2])
            delta_imag <= scale_wide + 40'sd256;
        else if (scale_valid[3])
            delta_imag <= delta_imag + scale_wide;
    end

    // Value read data is registered before use
    always_ff @(posedge gated_clk) begin
        value_old <= value_read_data;
    end

    // New value, sat16(value - sat16(delta)). The three cases of the inner
    // saturation are subtracted in parallel to keep one stage.
    function automatic logic [15:0] updated(input logic signed [15:0] value, input logic signed [39:0] delta);
        logic signed [30:0] shifted;
        logic               over_high;
        logic               over_low;
        logic signed [16:0] difference;
        shifted = 31'(delta >>> 9);
        over_high = !shifted[30] && shifted[29:15] != 15'd0;
        over_low = shifted[30] && shifted[29:15] != 15'h7fff;
        if (over_high)
            difference = 17'(value) - 17'sd32767;
        else if (over_low)
            difference = 17'(value) + 17'sd32768;
        else
            difference = 17'(value) - 17'(signed'(shifted[15:0]));
        if (difference > 17'sd32767)
            return 16'h7fff;
        else if (difference < -17'sd32768)
            return 16'h8000;
        else
            return difference[15:0];
    endfunction

    assign value_new = {updated(value_old[31:16], delta_imag), updated(value_old[15:0], delta_real)};

    // Value port: read while the second product is scaled, write three cycles later
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            value_request <= 1'b0;
            value_write <= 1'b0;
            value_index <= 7'd0;
        end else begin
            value_request <= scale_valid[1] || delta_valid;
            value_write <= delta_valid;
            if (accept)
                value_index <= 7'd0;
            else if (value_write)
                value_index <= value_index + 7'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        value_address <= {1'b0, value_index};
        if (delta_valid)
            value_write_data <= value_new;
    end

endmodule

// Excess of each peak beyond the clip radius, one peak a cycle.
//
// After start the eight peak slots enter the pipeline in order, one a cycle.
// Each sample is squared again, its square root is taken one bit a stage
// (the first four bits in one stage, where the words are narrow), and the
// fraction ((r - clip) << 16) // r is divided out two bits a stage with the
// divisor's multiples 1, 2 and 3 compared in parallel. The result multiplies
// the sample, and an empty slot gives zero. The result is combinational from
// the last register stage, 25 cycles after the slot was launched.
module cfr_excess (
    input  logic             clk,
    input  logic             reset,
    input  logic             start,
    input  logic [15:0]      clip,
    input  logic [7:0]       peak_valid,
    // verilator lint_off ASCRANGE
    input  logic [0:7][31:0] peak_sample,
    // verilator lint_on ASCRANGE
    output logic             result_valid,
    output logic [2:0]       result_index,
    output logic [31:0]      result
);

    logic [2:0]  launch_index;
    logic        launch;

    logic        select_valid;
    logic [2:0]  select_index;
    logic        select_peak;
    logic [31:0] select_sample;

    logic        square_valid;
    logic [2:0]  square_index;
    logic        square_peak;
    logic [23:0] real_high;
    logic [23:0] real_low;
    logic [23:0] imag_high;
    logic [23:0] imag_low;

    logic        magnitude_valid;
    logic [2:0]  magnitude_index;
    logic        magnitude_peak;
    logic [31:0] magnitude;

    logic        head_valid;
    logic [2:0]  head_index;
    logic        head_peak;
    logic [3:0]  head_root;
    logic [4:0]  head_remainder;
    logic [23:0] head_rest;

    logic        root_valid;
    logic [2:0]  root_index;
    logic        root_peak;
    logic [15:0] root;
    logic [15:0] root_excess;
    logic [17:0] root_triple;

    logic        product_valid;
    logic [2:0]  product_index;
    logic        product_peak;
    logic [23:0] real_by_high;
    logic [23:0] real_by_low;
    logic [23:0] imag_by_high;
    logic [23:0] imag_by_low;

    logic signed [15:0] select_real;
    logic signed [15:0] select_imag;
    logic signed [23:0] real_by_top;
    logic signed [23:0] real_by_bottom;
    logic signed [23:0] imag_by_top;
    logic signed [23:0] imag_by_bottom;
    logic [3:0]  head_root_next;
    logic [4:0]  head_remainder_next;

    logic [17:0] last_shifted;
    logic        last_bit;
    logic [15:0] even_excess;
    logic [15:0] odd_excess;
    logic [17:0] even_triple;
    logic [17:0] odd_triple;

    logic [17:0] last_shifted_remainder;
    logic        last_at_least_one;
    logic        last_at_least_two;
    logic        last_at_least_three;
    logic        fraction_valid;
    logic [2:0]  fraction_index;
    logic        fraction_peak;
    logic [15:0] fraction;

    logic [31:0] product_sample;
    logic signed [15:0] product_real;
    logic signed [15:0] product_imag;
    logic signed [23:0] real_by_scale_high;
    logic signed [23:0] real_by_scale_low;
    logic signed [23:0] imag_by_scale_high;
    logic signed [23:0] imag_by_scale_low;
    logic [15:0] real_excess;
    logic [15:0] imag_excess;

    // Launch
    assign launch = start | (launch_index != 3'd0);

    always_ff @(posedge clk) begin
        if (reset)
            launch_index <= 3'd0;
        else if (launch)
            launch_index <= launch_index + 3'd1;
    end

    // Slot select
    always_ff @(posedge clk) begin
        if (reset)
            select_valid <= 1'b0;
        else
            select_valid <= launch;
    end

    always_ff @(posedge clk) begin
        select_index <= launch_index;
        select_peak <= peak_valid[launch_index];
        select_sample <= peak_sample[launch_index];
    end

    // Squares, partial products
    always_ff @(posedge clk) begin
        if (reset)
            square_valid <= 1'b0;
        else
            square_valid <= select_valid;
    end

    assign select_real = select_sample[15:0];
    assign select_imag = select_sample[31:16];
    assign real_by_top = select_real * $signed(select_real[15:8]);
    assign real_by_bottom = select_real * $signed({1'b0, select_real[7:0]});
    assign imag_by_top = select_imag * $signed(select_imag[15:8]);
    assign imag_by_bottom = select_imag * $signed({1'b0, select_imag[7:0]});

    always_ff @(posedge clk) begin
        square_index <= select_index;
        square_peak <= select_peak;
        real_high <= real_by_top;
        real_low <= real_by_bottom;
        imag_high <= imag_by_top;
        imag_low <= imag_by_bottom;
    end

    // Magnitude
    always_ff @(posedge clk) begin
        if (reset)
            magnitude_valid <= 1'b0;
        else
            magnitude_valid <= square_valid;
    end

    always_ff @(posedge clk) begin
        magnitude_index <= square_index;
        magnitude_peak <= square_peak;
        magnitude <= ({{8{real_high[23]}}, real_high} <<< 8) + {{8{real_low[23]}}, real_low}
                   + ({{8{imag_high[23]}}, imag_high} <<< 8) + {{8{imag_low[23]}}, imag_low};
    end

    // Square root, first four bits
    always_comb begin
        logic [7:0] remainder;
        logic [7:0] trial;
        logic [3:0] bits;
        remainder = 8'd0;
        bits = 4'd0;
        for (int step = 0; step < 4; step++) begin
            remainder = {remainder[5:0], magnitude[31 - 2 * step -: 2]};
            trial = {2'b00, bits, 2'b01};
            bits = {bits[2:0], 1'b0};
            if (remainder >= trial) begin
                remainder = remainder - trial;
                bits[0] = 1'b1;
            end
        end
        head_root_next = bits;
        head_remainder_next = remainder[4:0];
    end

    always_ff @(posedge clk) begin
        if (reset)
            head_valid <= 1'b0;
        else
            head_valid <= magnitude_valid;
    end

    always_ff @(posedge clk) begin
        head_index <= magnitude_index;
        head_peak <= magnitude_peak;
        head_root <= head_root_next;
        head_remainder <= head_remainder_next;
        head_rest <= magnitude[23:0];
    end

    // Square root, one bit a stage. Stage m takes a root of m bits and a
    // remainder of m + 1 bits, which never exceeds twice the root.
    for (genvar m = 4; m < 15; m++) begin : gen_root
        logic            valid;
        logic [2:0]      index;
        logic            peak;
        logic [m:0]      root_bits;
        logic [m+1:0]    remainder;
        logic [29-2*m:0] rest;

        logic            valid_in;
        logic [2:0]      index_in;
        logic            peak_in;
        logic [m-1:0]    root_in;
        logic [m:0]      remainder_in;
        logic [31-2*m:0] rest_in;
        logic [m+2:0]    shifted;
        // A remainder that is kept fits in m + 2 bits, so bit m + 2 is zero.
        // verilator lint_off UNUSEDSIGNAL
        logic [m+3:0]    difference;
        // verilator lint_on UNUSEDSIGNAL

        if (m == 4) begin : gen_from_head
            assign valid_in = head_valid;
            assign index_in = head_index;
            assign peak_in = head_peak;
            assign root_in = head_root;
            assign remainder_in = head_remainder;
            assign rest_in = head_rest;
        end else begin : gen_from_previous
            assign valid_in = gen_root[m-1].valid;
            assign index_in = gen_root[m-1].index;
            assign peak_in = gen_root[m-1].peak;
            assign root_in = gen_root[m-1].root_bits;
            assign remainder_in = gen_root[m-1].remainder;
            assign rest_in = gen_root[m-1].rest;
        end

        assign shifted = {remainder_in, rest_in[31-2*m -: 2]};
        assign difference = {1'b0, shifted} - {2'b00, root_in, 2'b01};

        always_ff @(posedge clk) begin
            if (reset)
                valid <= 1'b0;
            else
                valid <= valid_in;
        end

        always_ff @(posedge clk) begin
            index <= index_in;
            peak <= peak_in;
            root_bits <= {root_in, ~difference[m+3]};
            remainder <= difference[m+3] ? shifted[m+1:0] : difference[m+1:0];
            rest <= rest_in[29-2*m:0];
        end
    end

    // Last root bit, with the excess r - clip and the multiple 3r formed for
    // both values of that bit so that the division can start at once
    assign last_shifted = {gen_root[14].remainder, gen_root[14].rest};
    assign last_bit = last_shifted >= {1'b0, gen_root[14].root_bits, 2'b01};
    assign even_excess = {gen_root[14].root_bits, 1'b0} - clip;
    assign odd_excess = {gen_root[14].root_bits, 1'b1} - clip;
    assign even_triple = {1'b0, gen_root[14].root_bits, 2'b00} + {2'b00, gen_root[14].root_bits, 1'b0};
    assign odd_triple = {1'b0, gen_root[14].root_bits, 2'b11} + {2'b00, gen_root[14].root_bits, 1'b0};

    always_ff @(posedge clk) begin
        if (reset)
            root_valid <= 1'b0;
        else
            root_valid <= gen_root[14].valid;
    end

    always_ff @(posedge clk) begin
        root_index <= gen_root[14].index;
        root_peak <= gen_root[14].peak;
        root <= {gen_root[14].root_bits, last_bit};
        root_excess <= last_bit ? odd_excess : even_excess;
        root_triple <= last_bit ? odd_triple : even_triple;
    end

    // Division, two quotient bits a stage. The remainder stays below the
    // divisor, except for clip 0 where it equals it. Every digit is then 3,
    // which gives the fraction 65535 that the model also takes for clip 0.
    for (genvar k = 0; k < 7; k++) begin : gen_divide
        logic           valid;
        logic [2:0]     index;
        logic           peak;
        logic [15:0]    divisor;
        logic [17:0]    triple;
        logic [15:0]    remainder;
        logic [2*k+1:0] quotient;

        logic           valid_in;
        logic [2:0]     index_in;
        logic           peak_in;
        logic [15:0]    divisor_in;
        logic [17:0]    triple_in;
        logic [15:0]    remainder_in;
        logic [17:0]    shifted;
        // A remainder that is kept fits in 16 bits, so bits 17:16 are zero.
        // verilator lint_off UNUSEDSIGNAL
        logic [18:0]    minus_one;
        logic [18:0]    minus_two;
        logic [18:0]    minus_three;
        // verilator lint_on UNUSEDSIGNAL
        logic [1:0]     digit;

        if (k == 0) begin : gen_from_root
            assign valid_in = root_valid;
            assign index_in = root_index;
            assign peak_in = root_peak;
            assign divisor_in = root;
            assign triple_in = root_triple;
            assign remainder_in = root_excess;
        end else begin : gen_from_previous
            assign valid_in = gen_divide[k-1].valid;
            assign index_in = gen_divide[k-1].index;
            assign peak_in = gen_divide[k-1].peak;
            assign divisor_in = gen_divide[k-1].divisor;
            assign triple_in = gen_divide[k-1].triple;
            assign remainder_in = gen_divide[k-1].remainder;
        end

        assign shifted = {remainder_in, 2'b00};
        assign minus_one = {1'b0, shifted} - {3'b000, divisor_in};
        assign minus_two = {1'b0, shifted} - {2'b00, divisor_in, 1'b0};
        assign minus_three = {1'b0, shifted} - {1'b0, triple_in};
        assign digit = {~minus_two[18], ~minus_three[18] | (~minus_one[18] & minus_two[18])};

        always_ff @(posedge clk) begin
            if (reset)
                valid <= 1'b0;
            else
                valid <= valid_in;
        end

        always_ff @(posedge clk) begin
            index <= index_in;
            peak <= peak_in;
            divisor <= divisor_in;
            triple <= triple_in;
            if (!minus_three[18])
                remainder <= minus_three[15:0];
            else if (!minus_two[18])
                remainder <= minus_two[15:0];
            else if (!minus_one[18])
                remainder <= minus_one[15:0];
            else
                remainder <= shifted[15:0];
        end

        if (k == 0) begin : gen_first_digit
            always_ff @(posedge clk)
                quotient <= digit;
        end else begin : gen_next_digit
            always_ff @(posedge clk)
                quotient <= {gen_divide[k-1].quotient, digit};
        end
    end

    // Last two quotient bits
    assign last_shifted_remainder = {gen_divide[6].remainder, 2'b00};
    assign last_at_least_one = last_shifted_remainder >= {2'b00, gen_divide[6].divisor};
    assign last_at_least_two = last_shifted_remainder >= {1'b0, gen_divide[6].divisor, 1'b0};
    assign last_at_least_three = last_shifted_remainder >= gen_divide[6].triple;

    always_ff @(posedge clk) begin
        if (reset)
            fraction_valid <= 1'b0;
        else
            fraction_valid <= gen_divide[6].valid;
    end

    always_ff @(posedge clk) begin
        fraction_index <= gen_divide[6].index;
        fraction_peak <= gen_divide[6].peak;
        fraction <= {gen_divide[6].quotient, last_at_least_two, last_at_least_three | (last_at_least_one & ~last_at_least_two)};
    end

    // The sample is fetched again here rather than carried down the pipeline.
    always_ff @(posedge clk) begin
        product_sample <= peak_sample[gen_divide[6].index];
    end

    // Product, partial products
    always_ff @(posedge clk) begin
        if (reset)
            product_valid <= 1'b0;
        else
            product_valid <= fraction_valid;
    end

    assign product_real = product_sample[15:0];
    assign product_imag = product_sample[31:16];
    assign real_by_scale_high = product_real * $signed({1'b0, fraction[15:8]});
    assign real_by_scale_low = product_real * $signed({1'b0, fraction[7:0]});
    assign imag_by_scale_high = product_imag * $signed({1'b0, fraction[15:8]});
    assign imag_by_scale_low = product_imag * $signed({1'b0, fraction[7:0]});

    always_ff @(posedge clk) begin
        product_index <= fraction_index;
        product_peak <= fraction_peak;
        real_by_high <= real_by_scale_high;
        real_by_low <= real_by_scale_low;
        imag_by_high <= imag_by_scale_high;
        imag_by_low <= imag_by_scale_low;
    end

    // Rounded excess
    assign real_excess = 16'((({{8{real_by_high[23]}}, real_by_high} <<< 8) + {{8{real_by_low[23]}}, real_by_low} + 32'd32768) >>> 16);
    assign imag_excess = 16'((({{8{imag_by_high[23]}}, imag_by_high} <<< 8) + {{8{imag_by_low[23]}}, imag_by_low} + 32'd32768) >>> 16);

    assign result_valid = product_valid;
    assign result_index = product_index;
    assign result = product_peak ? {imag_excess, real_excess} : 32'd0;

endmodule

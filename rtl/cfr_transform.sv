// Inverse transform of one lane, 4,096 points at two samples a cycle. The frame buffer's
// read order feeds the first radix-2^2 stage pair, and ten radix-2 delay-commutator stages
// (512 down to 1 samples a path) follow, with twiddle multipliers after each stage pair.
// Every stage has a fixed latency, and its phase counter is aligned by a start pulse counted
// from the pass's first input, so passes may follow each other with any gap or none. The
// datapath runs on a gated clock, and the pass sequencing and output framing on clk.
module cfr_transform (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_final,
    input  logic [31:0] in_tone0,
    input  logic [31:0] in_tone1,
    input  logic [31:0] in_tone2,
    input  logic [31:0] in_tone3,
    input  logic        tw_write,
    input  logic [7:0]  tw_address,
    input  logic [63:0] tw_data,
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic        out_final,
    output logic [31:0] out_sample_a,
    output logic [31:0] out_sample_b,
    output logic [11:0] out_position_a,
    output logic [11:0] out_position_b,
    output logic        busy
);

    // Cycle of each stage's first input, counted from in_first
    localparam int ALIGN = 4;
    localparam int MULTIPLY = 3;
    localparam int LEAD = 3;
    localparam int STAGE3 = 3 + ALIGN + MULTIPLY;
    localparam int STAGE4 = STAGE3 + 512 + 1;
    localparam int TWIDDLE2 = STAGE4 + 256 + 1;
    localparam int STAGE5 = TWIDDLE2 + MULTIPLY;
    localparam int STAGE6 = STAGE5 + 128 + 1;
    localparam int TWIDDLE3 = STAGE6 + 64 + 1;
    localparam int STAGE7 = TWIDDLE3 + MULTIPLY;
    localparam int STAGE8 = STAGE7 + 32 + 1;
    localparam int TWIDDLE4 = STAGE8 + 16 + 1;
    localparam int STAGE9 = TWIDDLE4 + MULTIPLY;
    localparam int STAGE10 = STAGE9 + 8 + 1;
    localparam int TWIDDLE5 = STAGE10 + 4 + 1;
    localparam int STAGE11 = TWIDDLE5 + MULTIPLY;
    localparam int STAGE12 = STAGE11 + 2 + 1;
    localparam int LATENCY = STAGE12 + 1 + 1;

    localparam logic [10:0] IDLE = 11'h7ff;

    // Pass age
    logic [10:0] age;
    logic        pass_start;

    assign pass_start = in_valid && in_first;

    always_ff @(posedge clk) begin
        if (reset) begin
            age <= IDLE;
        end else if (pass_start) begin
            age <= 11'd1;
        end else if (age != IDLE) begin
            age <= age + 1'b1;
        end
    end

    // Start pulses, each one cycle before its stage's first sample
    logic [12:3] start_stage;
    logic [5:2]  start_twiddle;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_stage <= '0;
            start_twiddle <= '0;
        end else begin
            start_stage[3] <= age == 11'(STAGE3 - 2);
            start_stage[4] <= age == 11'(STAGE4 - 2);
            start_stage[5] <= age == 11'(STAGE5 - 2);
            start_stage[6] <= age == 11'(STAGE6 - 2);
            start_stage[7] <= age == 11'(STAGE7 - 2);
            start_stage[8] <= age == 11'(STAGE8 - 2);
            start_stage[9] <= age == 11'(STAGE9 - 2);
            start_stage[10] <= age == 11'(STAGE10 - 2);
            start_stage[11] <= age == 11'(STAGE11 - 2);
            start_stage[12] <= age == 11'(STAGE12 - 2);
            start_twiddle[2] <= age == 11'(TWIDDLE2 - LEAD - 2);
            start_twiddle[3] <= age == 11'(TWIDDLE3 - LEAD - 2);
            start_twiddle[4] <= age == 11'(TWIDDLE4 - LEAD - 2);
            start_twiddle[5] <= age == 11'(TWIDDLE5 - LEAD - 2);
        end
    end

    // Rotation by +j in the first stage of each pair, for the second half of each butterfly
    // window. These windows start DELAY cycles after the stage's switch phase, and they are
    // counted apart from it because a pass that follows after a short gap realigns the switch
    // while the butterfly still works on the pass before.
    logic [8:0] window3;
    logic [6:0] window5;
    logic [4:0] window7;
    logic [2:0] window9;
    logic       window11;

    always_ff @(posedge clk) begin
        if (reset || age == 11'(STAGE3 + 512 - 1)) begin
            window3 <= '0;
        end else begin
            window3 <= window3 + 1'b1;
        end
        if (reset || age == 11'(STAGE5 + 128 - 1)) begin
            window5 <= '0;
        end else begin
            window5 <= window5 + 1'b1;
        end
        if (reset || age == 11'(STAGE7 + 32 - 1)) begin
            window7 <= '0;
        end else begin
            window7 <= window7 + 1'b1;
        end
        if (reset || age == 11'(STAGE9 + 8 - 1)) begin
            window9 <= '0;
        end else begin
            window9 <= window9 + 1'b1;
        end
        if (reset || age == 11'(STAGE11 + 2 - 1)) begin
            window11 <= 1'b0;
        end else begin
            window11 <= ~window11;
        end
    end

    // Output framing
    logic        final_pending;
    logic [10:0] output_count;

    always_ff @(posedge clk) begin
        if (pass_start) begin
            final_pending <= in_final;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_final <= 1'b0;
            output_count <= '0;
        end else begin
            out_first <= age == 11'(LATENCY - 1);
            out_last <= out_valid && output_count == 11'd2046;
            if (age == 11'(LATENCY - 1)) begin
                out_valid <= 1'b1;
                out_final <= final_pending;
                output_count <= '0;
            end else if (out_valid) begin
                output_count <= output_count + 1'b1;
                if (output_count == 11'd2047) begin
                    out_valid <= 1'b0;
                    out_final <= 1'b0;
                end
            end
        end
    end

    // Output cycle c carries in-place positions 2c and 2c + 1.
    logic [10:0] reversed_count;

    always_comb begin
        for (int i = 0; i < 11; i++) begin
            reversed_count[i] = output_count[10 - i];
        end
    end

    assign out_position_a = {1'b0, reversed_count};
    assign out_position_b = {1'b1, reversed_count};

    assign busy = age != IDLE || out_valid;

    // Clock gate
    // The gate also opens for a table write and for the macro write one cycle later.
    logic write_pending;
    logic gated_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= tw_write;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy || in_valid || reset || tw_write || write_pending),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Input cycle of the pass
    // After the first cycle of a pass, the following count holds the next cycle's number and
    // the half flag the current cycle's half.
    logic [10:0] following_count;
    logic        second_half;
    logic        input_half;

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            following_count <= 11'd1;
            second_half <= 1'b0;
        end else if (in_valid) begin
            following_count <= in_first ? 11'd2 : following_count + 1'b1;
            second_half <= !in_first && following_count[10];
        end
    end

    assign input_half = !in_first && second_half;

    // First stage pair
    logic [31:0] pair_a;
    logic [31:0] pair_b;

    cfr_transform_first_pair #(
        .ALIGN (ALIGN)
    ) u_first_pair (
        .clk   (gated_clk),
        .half  (input_half),
        .tone0 (in_tone0),
        .tone1 (in_tone1),
        .tone2 (in_tone2),
        .tone3 (in_tone3),
        .out_a  (pair_a),
        .out_b  (pair_b)
    );

    // Twiddles of the first stage pair
    logic        twiddle_enable;
    logic        twiddle_write;
    logic [7:0]  twiddle_address;
    logic [63:0] twiddle_write_data;
    logic [63:0] twiddle_read_data;
    logic [31:0] twiddle1_a;
    logic [31:0] twiddle1_b;

    cfr_transform_twiddle_memory u_twiddle1 (
        .clk              (gated_clk),
        .reset            (reset),
        .in_valid         (in_valid),
        .in_first         (in_first),
        .following        (following_count),
        .tw_write         (tw_write),
        .tw_address       (tw_address),
        .tw_data          (tw_data),
        .macro_enable     (twiddle_enable),
        .macro_write      (twiddle_write),
        .macro_address    (twiddle_address),
        .macro_write_data (twiddle_write_data),
        .macro_read_data  (twiddle_read_data),
        .twiddle_a        (twiddle1_a),
        .twiddle_b        (twiddle1_b)
    );

    sram_256x64 u_twiddles (
        .clk   (gated_clk),
        .ce    (twiddle_enable),
        .we    (twiddle_write),
        .addr  (twiddle_address),
        .wdata (twiddle_write_data),
        .rdata (twiddle_read_data)
    );

    logic [31:0] stage3_a;
    logic [31:0] stage3_b;

    cfr_transform_complex_multiplier u_multiply1_a (
        .clk     (gated_clk),
        .sample  (pair_a),
        .twiddle (twiddle1_a),
        .product (stage3_a)
    );

    cfr_transform_complex_multiplier u_multiply1_b (
        .clk     (gated_clk),
        .sample  (pair_b),
        .twiddle (twiddle1_b),
        .product (stage3_b)
    );

    // Stage 3, 512 samples
    logic [31:0] delayed3_a;
    logic [31:0] delayed3_b;
    logic [31:0] line3_a;
    logic [31:0] stage4_a;
    logic [31:0] stage4_b;

    logic        line512_a_enable;
    logic        line512_a_write;
    logic [7:0]  line512_a_address;
    logic [63:0] line512_a_write_data;
    logic [63:0] line512_a_read_data;
    logic        line512_b_enable;
    logic        line512_b_write;
    logic [7:0]  line512_b_address;
    logic [63:0] line512_b_write_data;
    logic [63:0] line512_b_read_data;

    cfr_transform_delay_memory #(
        .DELAY         (512),
        .ADDRESS_WIDTH (8)
    ) u_line512_b (
        .clk              (gated_clk),
        .reset            (reset),
        .in_sample        (stage3_b),
        .out_sample       (delayed3_b),
        .macro_enable     (line512_b_enable),
        .macro_write      (line512_b_write),
        .macro_address    (line512_b_address),
        .macro_write_data (line512_b_write_data),
        .macro_read_data  (line512_b_read_data)
    );

    sram_256x64 u_delay512_b (
        .clk   (gated_clk),
        .ce    (line512_b_enable),
        .we    (line512_b_write),
        .addr  (line512_b_address),
        .wdata (line512_b_write_data),
        .rdata (line512_b_read_data)
    );

    cfr_transform_stage #(
        .DELAY (512)
    ) u_stage3 (
        .clk       (gated_clk),
        .reset     (reset),
        .start     (start_stage[3]),
        .rotate    (window3[8]),
        .in_a      (stage3_a),
        .delayed_b (delayed3_b),
        .line_a    (line3_a),
        .delayed_a (delayed3_a),
        .out_a     (stage4_a),
        .out_b     (stage4_b)
    );

    cfr_transform_delay_memory #(
        .DELAY         (512),
        .ADDRESS_WIDTH (8)
    ) u_line512_a (
        .clk              (gated_clk),
        .reset            (reset),
        .in_sample        (line3_a),
        .out_sample       (delayed3_a),
        .macro_enable     (line512_a_enable),
        .macro_write      (line512_a_write),
        .macro_address    (line512_a_address),
        .macro_write_data (line512_a_write_data),
        .macro_read_data  (line512_a_read_data)
    );

    sram_256x64 u_delay512_a (
        .clk   (gated_clk),
        .ce    (line512_a_enable),
        .we    (line512_a_write),
        .addr  (line512_a_address),
        .wdata (line512_a_write_data),
        .rdata (line512_a_read_data)
    );

    // Stage 4, 256 samples
    logic [31:0] delayed4_a;
    logic [31:0] delayed4_b;
    logic [31:0] line4_a;
    logic [31:0] twiddle2_in_a;
    logic [31:0] twiddle2_in_b;

    logic        line256_a_enable;
    logic        line256_a_write;
    logic [7:0]  line256_a_address;
    logic [63:0] line256_a_write_data;
    logic [63:0] line256_a_read_data;
    logic        line256_b_read;
    logic        line256_b_write;
    logic [6:0]  line256_b_address;
    logic [63:0] line256_b_write_data;
    logic [63:0] line256_b_read_data;

    cfr_transform_delay_memory #(
        .DELAY         (256),
        .ADDRESS_WIDTH (7),
        .TWO_PORT      (1'b1)
    ) u_line256_b (
        .clk              (gated_clk),
        .reset            (reset),
        .in_sample        (stage4_b),
        .out_sample       (delayed4_b),
        .macro_enable     (line256_b_read),
        .macro_write      (line256_b_write),
        .macro_address    (line256_b_address),
        .macro_write_data (line256_b_write_data),
        .macro_read_data  (line256_b_read_data)
    );

    regfile_128x64 u_delay256_b (
        .clk        (gated_clk),
        .write      (line256_b_write),
        .write_addr (line256_b_address),
        .write_data (line256_b_write_data),
        .read       (line256_b_read),
        .read_addr  (line256_b_address),
        .read_data  (line256_b_read_data)
    );

    cfr_transform_stage #(
        .DELAY (256)
    ) u_stage4 (
        .clk       (gated_clk),
        .reset     (reset),
        .start     (start_stage[4]),
        .rotate    (1'b0),
        .in_a      (stage4_a),
        .delayed_b (delayed4_b),
        .line_a    (line4_a),
        .delayed_a (delayed4_a),
        .out_a     (twiddle2_in_a),
        .out_b     (twiddle2_in_b)
    );

    cfr_transform_delay_memory #(
        .DELAY         (256),
        .ADDRESS_WIDTH (8)
    ) u_line256_a (
        .clk              (gated_clk),
        .reset            (reset),
        .in_sample        (line4_a),
        .out_sample       (delayed4_a),
        .macro_enable     (line256_a_enable),
        .macro_write      (line256_a_write),
        .macro_address    (line256_a_address),
        .macro_write_data (line256_a_write_data),
        .macro_read_data  (line256_a_read_data)
    );

    sram_256x64 u_delay256_a (
        .clk   (gated_clk),
        .ce    (line256_a_enable),
        .we    (line256_a_write),
        .addr  (line256_a_address),
        .wdata (line256_a_write_data),
        .rdata (line256_a_read_data)
    );

    // Twiddles after stage pair 2
    logic [31:0] twiddle2_a;
    logic [31:0] twiddle2_b;
    logic [31:0] stage5_a;
    logic [31:0] stage5_b;

    cfr_transform_twiddle_constant #(
        .STEP (4)
    ) u_twiddle2 (
        .clk       (gated_clk),
        .reset     (reset),
        .start     (start_twiddle[2]),
        .twiddle_a (twiddle2_a),
        .twiddle_b (twiddle2_b)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply2_a (
        .clk     (gated_clk),
        .sample  (twiddle2_in_a),
        .twiddle (twiddle2_a),
        .product (stage5_a)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply2_b (
        .clk     (gated_clk),
        .sample  (twiddle2_in_b),
        .twiddle (twiddle2_b),
        .product (stage5_b)
    );

    // Stage 5, 128 samples
    logic [31:0] delayed5_a;
    logic [31:0] delayed5_b;
    logic [31:0] line5_a;
    logic [31:0] stage6_a;
    logic [31:0] stage6_b;

    logic        line128_a_read;
    logic        line128_a_write;
    logic [5:0]  line128_a_address;
    logic [63:0] line128_a_write_data;
    logic [63:0] line128_a_read_data;
    logic        line128_b_read;
    logic        line128_b_write;
    logic [5:0]  line128_b_address;
    logic [63:0] line128_b_write_data;
    logic [63:0] line128_b_read_data;

    cfr_transform_delay_memory #(
        .DELAY         (128),
        .ADDRESS_WIDTH (6),
        .TWO_PORT      (1'b1)
    ) u_line128_b (
        .clk              (gated_clk),
        .reset            (reset),
        .in_sample        (stage5_b),
        .out_sample       (delayed5_b),
        .macro_enable     (line128_b_read),
        .macro_write      (line128_b_write),
        .macro_address    (line128_b_address),
        .macro_write_data (line128_b_write_data),
        .macro_read_data  (line128_b_read_data)
    );

    regfile_64x64 u_delay128_b (
        .clk        (gated_clk),
        .write      (line128_b_write),
        .write_addr (line128_b_address),
        .write_data (line128_b_write_data),
        .read       (line128_b_read),
        .read_addr  (line128_b_address),
        .read_data  (line128_b_read_data)
    );

    cfr_transform_stage #(
        .DELAY (128)
    ) u_stage5 (
        .clk       (gated_clk),
        .reset     (reset),
        .start     (start_stage[5]),
        .rotate    (window5[6]),
        .in_a      (stage5_a),
        .delayed_b (delayed5_b),
        .line_a    (line5_a),
        .delayed_a (delayed5_a),
        .out_a     (stage6_a),
        .out_b     (stage6_b)
    );

    cfr_transform_delay_memory #(
        .DELAY         (128),
        .ADDRESS_WIDTH (6),
        .TWO_PORT      (1'b1)
    ) u_line128_a (
        .clk              (gated_clk),
        .reset            (reset),
        .in_sample        (line5_a),
        .out_sample       (delayed5_a),
        .macro_enable     (line128_a_read),
        .macro_write      (line128_a_write),
        .macro_address    (line128_a_address),
        .macro_write_data (line128_a_write_data),
        .macro_read_data  (line128_a_read_data)
    );

    regfile_64x64 u_delay128_a (
        .clk        (gated_clk),
        .write      (line128_a_write),
        .write_addr (line128_a_address),
        .write_data (line128_a_write_data),
        .read       (line128_a_read),
        .read_addr  (line128_a_address),
        .read_data  (line128_a_read_data)
    );

    // Stages 6 to 12 in flip-flops
    logic [31:0] stage7_a;
    logic [31:0] stage7_b;
    logic [31:0] stage8_a;
    logic [31:0] stage8_b;
    logic [31:0] stage9_a;
    logic [31:0] stage9_b;
    logic [31:0] stage10_a;
    logic [31:0] stage10_b;
    logic [31:0] stage11_a;
    logic [31:0] stage11_b;
    logic [31:0] stage12_a;
    logic [31:0] stage12_b;
    logic [31:0] twiddle3_in_a;
    logic [31:0] twiddle3_in_b;
    logic [31:0] twiddle3_a;
    logic [31:0] twiddle3_b;
    logic [31:0] twiddle4_in_a;
    logic [31:0] twiddle4_in_b;
    logic [31:0] twiddle4_a;
    logic [31:0] twiddle4_b;
    logic [31:0] twiddle5_in_a;
    logic [31:0] twiddle5_in_b;
    logic [31:0] twiddle5_a;
    logic [31:0] twiddle5_b;

    cfr_transform_flop_stage #(
        .DELAY (64)
    ) u_stage6 (
        .clk    (gated_clk),
        .reset  (reset),
        .start  (start_stage[6]),
        .rotate (1'b0),
        .in_a   (stage6_a),
        .in_b   (stage6_b),
        .out_a  (twiddle3_in_a),
        .out_b  (twiddle3_in_b)
    );

    // Twiddles after stage pair 3
    cfr_transform_twiddle_constant #(
        .STEP (16)
    ) u_twiddle3 (
        .clk       (gated_clk),
        .reset     (reset),
        .start     (start_twiddle[3]),
        .twiddle_a (twiddle3_a),
        .twiddle_b (twiddle3_b)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply3_a (
        .clk     (gated_clk),
        .sample  (twiddle3_in_a),
        .twiddle (twiddle3_a),
        .product (stage7_a)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply3_b (
        .clk     (gated_clk),
        .sample  (twiddle3_in_b),
        .twiddle (twiddle3_b),
        .product (stage7_b)
    );

    cfr_transform_flop_stage #(
        .DELAY (32)
    ) u_stage7 (
        .clk    (gated_clk),
        .reset  (reset),
        .start  (start_stage[7]),
        .rotate (window7[4]),
        .in_a   (stage7_a),
        .in_b   (stage7_b),
        .out_a  (stage8_a),
        .out_b  (stage8_b)
    );

    cfr_transform_flop_stage #(
        .DELAY (16)
    ) u_stage8 (
        .clk    (gated_clk),
        .reset  (reset),
        .start  (start_stage[8]),
        .rotate (1'b0),
        .in_a   (stage8_a),
        .in_b   (stage8_b),
        .out_a  (twiddle4_in_a),
        .out_b  (twiddle4_in_b)
    );

    // Twiddles after stage pair 4
    cfr_transform_twiddle_constant #(
        .STEP (64)
    ) u_twiddle4 (
        .clk       (gated_clk),
        .reset     (reset),
        .start     (start_twiddle[4]),
        .twiddle_a (twiddle4_a),
        .twiddle_b (twiddle4_b)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply4_a (
        .clk     (gated_clk),
        .sample  (twiddle4_in_a),
        .twiddle (twiddle4_a),
        .product (stage9_a)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply4_b (
        .clk     (gated_clk),
        .sample  (twiddle4_in_b),
        .twiddle (twiddle4_b),
        .product (stage9_b)
    );

    cfr_transform_flop_stage #(
        .DELAY (8)
    ) u_stage9 (
        .clk    (gated_clk),
        .reset  (reset),
        .start  (start_stage[9]),
        .rotate (window9[2]),
        .in_a   (stage9_a),
        .in_b   (stage9_b),
        .out_a  (stage10_a),
        .out_b  (stage10_b)
    );

    cfr_transform_flop_stage #(
        .DELAY (4)
    ) u_stage10 (
        .clk    (gated_clk),
        .reset  (reset),
        .start  (start_stage[10]),
        .rotate (1'b0),
        .in_a   (stage10_a),
        .in_b   (stage10_b),
        .out_a  (twiddle5_in_a),
        .out_b  (twiddle5_in_b)
    );

    // Twiddles after stage pair 5
    cfr_transform_twiddle_constant #(
        .STEP (256)
    ) u_twiddle5 (
        .clk       (gated_clk),
        .reset     (reset),
        .start     (start_twiddle[5]),
        .twiddle_a (twiddle5_a),
        .twiddle_b (twiddle5_b)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply5_a (
        .clk     (gated_clk),
        .sample  (twiddle5_in_a),
        .twiddle (twiddle5_a),
        .product (stage11_a)
    );

    cfr_transform_complex_multiplier #(
        .TWIDDLE_WIDTH (16)
    ) u_multiply5_b (
        .clk     (gated_clk),
        .sample  (twiddle5_in_b),
        .twiddle (twiddle5_b),
        .product (stage11_b)
    );

    cfr_transform_flop_stage #(
        .DELAY (2)
    ) u_stage11 (
        .clk    (gated_clk),
        .reset  (reset),
        .start  (start_stage[11]),
        .rotate (window11),
        .in_a   (stage11_a),
        .in_b   (stage11_b),
        .out_a  (stage12_a),
        .out_b  (stage12_b)
    );

    cfr_transform_flop_stage #(
        .DELAY (1)
    ) u_stage12 (
        .clk    (gated_clk),
        .reset  (reset),
        .start  (start_stage[12]),
        .rotate (1'b0),
        .in_a   (stage12_a),
        .in_b   (stage12_b),
        .out_a  (out_sample_a),
        .out_b  (out_sample_b)
    );

endmodule

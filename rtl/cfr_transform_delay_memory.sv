// Delay line of DELAY samples in a 64-bit macro, two samples a word. Pairs of samples are
// packed and written in one cycle and words are read back in the other, so one port serves
// both, and the read is placed so that the output register holds each sample exactly DELAY
// cycles after it entered. The line runs freely and knows nothing of passes.
module cfr_transform_delay_memory #(
    parameter int DELAY         = 512,
    parameter int ADDRESS_WIDTH = 8,
    parameter bit TWO_PORT      = 1'b0
) (
    input  logic                     clk,
    input  logic                     reset,
    input  logic [31:0]              in_sample,
    output logic [31:0]              out_sample,
    output logic                     macro_enable,
    output logic                     macro_write,
    output logic [ADDRESS_WIDTH-1:0] macro_address,
    output logic [63:0]              macro_write_data,
    input  logic [63:0]              macro_read_data
);

    // A word written in cycle t is read in cycle t + DELAY - 5, by then this many later words
    // have been written.
    localparam int READ_LAG = DELAY / 2 - 2;

    logic [ADDRESS_WIDTH:0]   count;
    logic                     phase;
    logic [ADDRESS_WIDTH-1:0] word_count;
    logic                     unpack_high;
    logic [31:0]              first_sample;
    logic [63:0]              read_word;

    // Phase and word count
    // The unpacking select is a copy of the phase, which would otherwise drive 32 more loads.
    always_ff @(posedge clk) begin
        if (reset) begin
            count <= '0;
            unpack_high <= 1'b1;
        end else begin
            count <= count + 1'b1;
            unpack_high <= ~unpack_high;
        end
    end

    assign phase = count[0];
    assign word_count = count[ADDRESS_WIDTH:1];

    // Packing
    // The word is loaded in every cycle, and only the one loaded in an odd cycle is written.
    always_ff @(posedge clk) begin
        first_sample <= in_sample;
        macro_write_data <= {in_sample, first_sample};
    end

    // Macro control, a write after each odd cycle and a read after each even one
    // The enable is the macro enable of a single-port macro (high in every cycle) or the read
    // strobe of a two-port one.
    always_ff @(posedge clk) begin
        if (reset) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
        end else begin
            macro_enable <= TWO_PORT ? !phase : 1'b1;
            macro_write <= phase;
        end
    end

    always_ff @(posedge clk) begin
        if (phase) begin
            macro_address <= word_count;
        end else begin
            macro_address <= word_count - ADDRESS_WIDTH'(READ_LAG);
        end
    end

    // Read data and unpacking
    // The macro holds its read data until the next read, so the register may load it twice.
    always_ff @(posedge clk) begin
        read_word <= macro_read_data;
    end

    always_ff @(posedge clk) begin
        out_sample <= unpack_high ? read_word[63:32] : read_word[31:0];
    end

endmodule

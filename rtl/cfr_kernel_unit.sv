// Kernel spectra shared by the lanes. Lane L may request only in cycles with
// shared_slot == L, so the requests never meet and we serve them in one pipeline:
// request register, macro read, read register, then the weight times the lane's
// step in two multiply stages. The weight returns a fixed KERNEL_LATENCY cycles
// after the request cycle. Table space 3 loads the macro.
module cfr_kernel_unit #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   test_enable,
    input  logic                   shared_slot,

    // lane requests
    input  logic [LANES-1:0]       kernel_request,
    input  logic [LANES-1:0][7:0]  kernel_address,
    input  logic [LANES-1:0]       kernel_half,
    input  logic [LANES-1:0][15:0] kernel_step,
    output logic [LANES-1:0]       kernel_weight_valid,
    output logic [31:0]            kernel_weight,

    // table load
    input  logic                   table_write,
    input  logic [2:0]             table_space,
    input  logic [7:0]             table_address,
    input  logic [63:0]            table_data
);

    localparam int KERNEL_LATENCY = 5;
    localparam logic [2:0] KERNEL_SPACE = 3'd3;

    // lane in this slot
    logic                  lane;
    logic                  request;
    logic [LANES-1:0]      request_lane;
    logic                  load;

    assign lane = LANES > 1 ? shared_slot : 1'b0;
    assign request = kernel_request[lane];
    assign load = table_write && table_space == KERNEL_SPACE;

    always_comb begin
        request_lane = '0;
        request_lane[lane] = request;
    end

    // pipeline state
    logic                  macro_select;
    logic                  macro_write;
    logic [7:0]            macro_address;
    logic [63:0]           macro_write_data;
    logic [63:0]           macro_read_data;
    logic [KERNEL_LATENCY-1:0][LANES-1:0] valid;
    logic                  half_read;
    logic                  half_macro;
    logic                  half_data;
    logic [15:0]           step_read;
    logic [15:0]           step_macro;
    logic [15:0]           step_data;
    logic [63:0]           read_data;

    // Clock gate stays open while anything is in flight.
    logic gated_clk;
    logic active;

    assign active = reset || request || load || macro_select || |valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // request register
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            macro_select <= 1'b0;
            macro_write <= 1'b0;
        end else begin
            macro_select <= request || load;
            macro_write <= load;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load) begin
            macro_address <= table_address;
            macro_write_data <= table_data;
        end else if (request) begin
            macro_address <= kernel_address[lane];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (request) begin
            half_read <= kernel_half[lane];
            step_read <= kernel_step[lane];
        end
    end

    sram_256x64 u_kernel (
        .clk   (clk),
        .ce    (macro_select),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (macro_write_data),
        .rdata (macro_read_data)
    );

    // valid bits per lane
    always_ff @(posedge gated_clk) begin
        if (reset)
            valid <= '0;
        else
            valid <= {valid[KERNEL_LATENCY-2:0], request_lane};
    end

    assign kernel_weight_valid = valid[KERNEL_LATENCY-1];

    // half and step follow the read through the macro
    always_ff @(posedge gated_clk) begin
        half_macro <= half_read;
        step_macro <= step_read;
        half_data <= half_macro;
        step_data <= step_macro;
    end

    // read register
    always_ff @(posedge gated_clk) begin
        read_data <= macro_read_data;
    end

    // partial products, weight times each nibble of the step
    logic signed [15:0] weight_real;
    logic signed [15:0] weight_imag;
    logic signed [3:0][20:0] real_part;
    logic signed [3:0][20:0] imag_part;

    assign weight_real = half_data ? read_data[47:32] : read_data[15:0];
    assign weight_imag = half_data ? read_data[63:48] : read_data[31:16];

    always_ff @(posedge gated_clk) begin
        for (int n = 0; n < 4; n++) begin
            real_part[n] <= weight_real * $signed({1'b0, step_data[4*n +: 4]});
            imag_part[n] <= weight_imag * $signed({1'b0, step_data[4*n +: 4]});
        end
    end

    // sum and round to 16 fraction bits
    logic signed [31:0] real_sum;
    logic signed [31:0] imag_sum;

    assign real_sum = (32'($signed(real_part[3])) <<< 12) + (32'($signed(real_part[2])) <<< 8)
                      + (32'($signed(real_part[1])) <<< 4) + 32'($signed(real_part[0])) + 32'sd32768;
    assign imag_sum = (32'($signed(imag_part[3])) <<< 12) + (32'($signed(imag_part[2])) <<< 8)
                      + (32'($signed(imag_part[1])) <<< 4) + 32'($signed(imag_part[0])) + 32'sd32768;

    always_ff @(posedge gated_clk) begin
        kernel_weight <= {16'(imag_sum >>> 16), 16'(real_sum >>> 16)};
    end

endmodule

// Reserved-tone map shared by the lanes. Lane L may read only in cycles with
// shared_slot == L. A read passes the request register, the macro and the read
// register, and the profile's 12-bit tone is selected after that register, so it
// reaches the lane a fixed MAP_LATENCY cycles after the request cycle. Table space 4
// loads the macro.
module cfr_map_unit #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  test_enable,
    input  logic                  shared_slot,

    // lane reads
    input  logic [LANES-1:0]      map_read,
    input  logic [LANES-1:0][6:0] map_word,
    input  logic [LANES-1:0][1:0] map_read_profile,
    output logic [LANES-1:0]      map_tone_valid,
    output logic [11:0]           map_tone,

    // table load
    input  logic                  table_write,
    input  logic [2:0]            table_space,
    input  logic [7:0]            table_address,
    input  logic [63:0]           table_data
);

    localparam int MAP_LATENCY = 3;
    localparam logic [2:0] MAP_SPACE = 3'd4;

    // lane in this slot
    logic             lane;
    logic             request;
    logic [LANES-1:0] request_lane;
    logic             load;

    assign lane = LANES > 1 ? shared_slot : 1'b0;
    assign request = map_read[lane];
    assign load = table_write && table_space == MAP_SPACE && !table_address[7];

    always_comb begin
        request_lane = '0;
        request_lane[lane] = request;
    end

    // pipeline state
    logic                                 macro_select;
    logic                                 macro_write;
    logic [6:0]                           macro_address;
    logic [63:0]                          macro_write_data;
    logic [63:0]                          macro_read_data;
    logic [MAP_LATENCY-1:0][LANES-1:0]    valid;
    logic [MAP_LATENCY-1:0][1:0]          profile;
    logic [63:0]                          read_data;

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
            macro_address <= table_address[6:0];
            macro_write_data <= table_data;
        end else if (request) begin
            macro_address <= map_word[lane];
        end
    end

    sram_128x64 u_map (
        .clk   (clk),
        .ce    (macro_select),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata (macro_write_data),
        .rdata (macro_read_data)
    );

    always_ff @(posedge gated_clk) begin
        if (reset)
            valid <= '0;
        else
            valid <= {valid[MAP_LATENCY-2:0], request_lane};
    end

    always_ff @(posedge gated_clk) begin
        profile <= {profile[MAP_LATENCY-2:0], map_read_profile[lane]};
    end

    // read register, then the profile's field
    always_ff @(posedge gated_clk) begin
        read_data <= macro_read_data;
    end

    assign map_tone_valid = valid[MAP_LATENCY-1];
    assign map_tone = read_data[16 * profile[MAP_LATENCY-1] +: 12];

endmodule

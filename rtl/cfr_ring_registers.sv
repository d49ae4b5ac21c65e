// Register file of the ring node, with clamps and the read multiplexer
module cfr_ring_registers #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   reset,

    // register access from the packet logic
    input  logic                   write,
    input  logic [11:0]            address,
    input  logic [23:0]            write_data,
    output logic [31:0]            read_data,

    // configuration
    output logic [1:0]             lane_enable,
    output logic                   tables_valid,
    output logic [2:0]             iterations,
    output logic [15:0]            step,
    output logic [3:0][15:0]       clip,
    output logic [3:0][7:0]        count,
    output logic                   config_changed,

    // status inputs
    input  logic                   core_in_reset,
    input  logic                   config_current,
    input  logic                   writable,
    input  logic [LANES-1:0]       lane_idle,
    input  logic [LANES-1:0][15:0] symbols_dropped,
    input  logic [LANES-1:0][15:0] map_overruns,
    input  logic [LANES-1:0][15:0] symbols_done,

    // table channel events
    input  logic                   table_dropped,
    input  logic                   table_abandoned,
    input  logic                   reload_event
);

    localparam logic [11:0] CONTROL_ADDRESS     = 12'h000;
    localparam logic [11:0] ITERATIONS_ADDRESS  = 12'h001;
    localparam logic [11:0] STEP_ADDRESS        = 12'h002;
    localparam logic [11:0] STATUS_ADDRESS      = 12'h010;
    localparam logic [11:0] TABLE_DROPS_ADDRESS = 12'h011;

    logic        profile_selected;
    logic [1:0]  profile;
    logic        reload;
    logic [15:0] table_drops;
    logic [2:0]  iterations_clamped;
    logic [7:0]  count_clamped;

    assign profile_selected = address[11:2] == 10'b0000000010;
    assign profile = address[1:0];

    // clamps
    assign iterations_clamped = write_data[2:0] > 3'd4 ? 3'd4 : write_data[2:0];
    assign count_clamped = write_data[23:16] > 8'd128 ? 8'd128 : write_data[23:16];

    // configuration registers
    always_ff @(posedge clk) begin
        if (reset) begin
            lane_enable <= 2'b00;
            tables_valid <= 1'b0;
            iterations <= 3'd4;
            step <= 16'h4000;
            for (int p = 0; p < 4; p++) begin
                clip[p] <= 16'h2000;
                count[p] <= 8'd0;
            end
        end else if (write) begin
            if (address == CONTROL_ADDRESS) begin
                lane_enable <= write_data[1:0];
                tables_valid <= write_data[4];
            end
            if (address == ITERATIONS_ADDRESS)
                iterations <= iterations_clamped;
            if (address == STEP_ADDRESS)
                step <= write_data[15:0];
            if (profile_selected) begin
                clip[profile] <= write_data[15:0];
                count[profile] <= count_clamped;
            end
        end
    end

    assign config_changed = write && (address[11:2] == 10'b0 || profile_selected) && address != 12'h003;

    // reload flag, write one to clear
    always_ff @(posedge clk) begin
        if (reset)
            reload <= 1'b0;
        else if (reload_event)
            reload <= 1'b1;
        else if (write && address == STATUS_ADDRESS && write_data[8])
            reload <= 1'b0;
    end

    // dropped table writes
    always_ff @(posedge clk) begin
        if (reset)
            table_drops <= 16'd0;
        else
            table_drops <= table_drops + 16'(table_dropped) + 16'(table_abandoned);
    end

    // read multiplexer
    always_comb begin
        read_data = 32'd0;
        if (address == CONTROL_ADDRESS) begin
            read_data[1:0] = lane_enable;
            read_data[4] = tables_valid;
        end
        if (address == ITERATIONS_ADDRESS)
            read_data[2:0] = iterations;
        if (address == STEP_ADDRESS)
            read_data[15:0] = step;
        if (profile_selected) begin
            read_data[15:0] = clip[profile];
            read_data[23:16] = count[profile];
        end
        if (address == STATUS_ADDRESS) begin
            read_data[LANES-1:0] = lane_idle;
            read_data[4] = writable;
            read_data[5] = config_current;
            read_data[6] = core_in_reset;
            read_data[8] = reload;
        end
        if (address == TABLE_DROPS_ADDRESS)
            read_data[15:0] = table_drops;
        for (int lane = 0; lane < LANES; lane++) begin
            if (address == 12'h020 + 12'(16 * lane))
                read_data[15:0] = symbols_dropped[lane];
            if (address == 12'h021 + 12'(16 * lane))
                read_data[15:0] = map_overruns[lane];
            if (address == 12'h022 + 12'(16 * lane))
                read_data[15:0] = symbols_done[lane];
        end
    end

endmodule

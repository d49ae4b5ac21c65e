// Register ring node. Every beat leaves on ring_out one ring_clk cycle after it
// arrives. A packet whose header has response 0 and hop count 0 is ours: we set
// its response bit, act on its data beats and forward it. Other requests leave with
// the hop count one lower, and responses pass unchanged.
module cfr_ring_node #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   reset,

    // ring
    input  logic                   ring_in_valid,
    input  logic                   ring_in_start,
    input  logic [31:0]            ring_in_data,
    output logic                   ring_out_valid,
    output logic                   ring_out_start,
    output logic [31:0]            ring_out_data,

    // configuration
    output logic [1:0]             lane_enable,
    output logic                   tables_valid,
    output logic [2:0]             iterations,
    output logic [15:0]            step,
    output logic [3:0][15:0]       clip,
    output logic [3:0][7:0]        count,
    output logic                   config_changed,
    input  logic                   config_waiting,
    input  logic [1:0]             config_generation,

    // status from the core
    input  logic                   core_in_reset,
    input  logic                   status_current,
    input  logic [1:0]             status_generation,
    input  logic                   status_tables_valid,
    input  logic [LANES-1:0]       status_idle,
    input  logic [LANES-1:0][15:0] status_symbols_dropped,
    input  logic [LANES-1:0][15:0] status_map_overruns,
    input  logic [LANES-1:0][15:0] status_symbols_done,

    // table channel
    output logic                   table_request,
    output logic [2:0]             table_space,
    output logic [7:0]             table_address,
    output logic [63:0]            table_data,
    input  logic                   table_busy,
    input  logic                   table_abandoned
);

    localparam logic [2:0] REGISTER_SPACE = 3'd0;

    // header fields
    logic       header_response;
    logic [6:0] header_hops;
    logic       request_beat;
    logic       ours;

    assign header_response = ring_in_data[31];
    assign header_hops = ring_in_data[30:24];
    assign request_beat = ring_in_valid && ring_in_start && !header_response;
    assign ours = request_beat && header_hops == 7'd0;

    // packet state
    logic        acting;
    logic        second_beat;
    logic        packet_write;
    logic [2:0]  packet_space;
    logic [11:0] packet_address;
    logic [31:0] data_low;
    logic        data_beat;
    logic        table_space_selected;

    assign data_beat = ring_in_valid && !ring_in_start && acting;
    assign table_space_selected = packet_space >= 3'd1 && packet_space <= 3'd4;

    always_ff @(posedge clk) begin
        if (reset) begin
            acting <= 1'b0;
            second_beat <= 1'b0;
        end else if (ring_in_valid && ring_in_start) begin
            acting <= ours;
            second_beat <= 1'b0;
        end else if (data_beat) begin
            acting <= table_space_selected && !second_beat;
            second_beat <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (ours) begin
            packet_write <= ring_in_data[23];
            packet_space <= ring_in_data[22:20];
            packet_address <= ring_in_data[11:0];
        end
    end

    always_ff @(posedge clk) begin
        if (data_beat && !second_beat)
            data_low <= ring_in_data;
    end

    // register access
    logic        register_beat;
    logic        register_write;
    logic [31:0] register_read_data;

    assign register_beat = data_beat && packet_space == REGISTER_SPACE;
    assign register_write = register_beat && packet_write;

    // table writes
    logic config_current;
    logic writable;
    logic table_beat;
    logic table_dropped;
    logic reload_event;

    assign config_current = status_current && status_generation == config_generation && !config_waiting;
    assign writable = !tables_valid && config_current && !status_tables_valid && &status_idle;
    assign table_beat = data_beat && second_beat && packet_write && table_space_selected;
    assign table_request = table_beat && writable && !core_in_reset && !table_busy;
    assign table_dropped = table_beat && !table_request;
    assign reload_event = (table_dropped && core_in_reset) || table_abandoned;
    assign table_space = packet_space;
    assign table_address = packet_address[7:0];
    assign table_data = {ring_in_data, data_low};

    cfr_ring_registers #(
        .LANES (LANES)
    ) u_registers (
        .clk             (clk),
        .reset           (reset),
        .write           (register_write),
        .address         (packet_address),
        .write_data      (ring_in_data[23:0]),
        .read_data       (register_read_data),
        .lane_enable     (lane_enable),
        .tables_valid    (tables_valid),
        .iterations      (iterations),
        .step            (step),
        .clip            (clip),
        .count           (count),
        .config_changed  (config_changed),
        .core_in_reset   (core_in_reset),
        .config_current  (config_current),
        .writable        (writable),
        .lane_idle       (status_idle),
        .symbols_dropped (status_symbols_dropped),
        .map_overruns    (status_map_overruns),
        .symbols_done    (status_symbols_done),
        .table_dropped   (table_dropped),
        .table_abandoned (table_abandoned),
        .reload_event    (reload_event)
    );

    // forwarding
    always_ff @(posedge clk) begin
        if (reset) begin
            ring_out_valid <= 1'b0;
            ring_out_start <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_start <= ring_in_valid && ring_in_start;
        end
    end

    always_ff @(posedge clk) begin
        if (ours)
            ring_out_data <= {1'b1, ring_in_data[30:0]};
        else if (request_beat)
            ring_out_data <= {1'b0, header_hops - 7'd1, ring_in_data[23:0]};
        else if (register_beat && !packet_write)
            ring_out_data <= register_read_data;
        else
            ring_out_data <= ring_in_data;
    end

endmodule

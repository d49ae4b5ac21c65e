// Status counters of a lane, 16 bits, wrapping
module cfr_lane_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic        dropped,
    input  logic        overrun,
    input  logic        done,
    output logic [15:0] symbols_dropped,
    output logic [15:0] map_overruns,
    output logic [15:0] symbols_done
);

    always_ff @(posedge clk) begin
        if (reset) begin
            symbols_dropped <= 16'd0;
            map_overruns <= 16'd0;
            symbols_done <= 16'd0;
        end else begin
            if (dropped)
                symbols_dropped <= symbols_dropped + 16'd1;
            if (overrun)
                map_overruns <= map_overruns + 16'd1;
            if (done)
                symbols_done <= symbols_done + 16'd1;
        end
    end

endmodule

// Mapper model for one lane: sends tones of the case's symbols on the map_ port
module tb_lane_source #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        map_ready,
    output logic        map_valid,
    output logic [15:0] map_data_i,
    output logic [15:0] map_data_q,
    output logic [11:0] map_index,
    output logic        map_start,
    output logic [1:0]  map_profile
);
    import tb_bench_pkg::*;

    bit abort = 1'b0;
    bit aborted = 1'b0;
    realtime last_negedge = -1.0;
    longint accepted_tones = 0;

    // Inputs change at the falling edge and map_ready is read shortly after it, so
    // a tone is taken at the next rising edge exactly when both are high.
    localparam realtime SETTLE = 0.05;

    initial begin
        map_valid = 1'b0;
        map_data_i = '0;
        map_data_q = '0;
        map_index = '0;
        map_start = 1'b0;
        map_profile = '0;
    end

    task automatic align();
        if ($realtime != last_negedge) begin
            @(negedge clk);
            last_negedge = $realtime;
        end
    endtask

    task automatic stop();
        align();
        map_valid = 1'b0;
        map_start = 1'b0;
    endtask

    // One tone. Returns the cycle in which it was taken and the cycles it waited.
    task automatic put_tone(logic [31:0] data, int index, bit start, int profile,
                            output longint taken, output int waited);
        bit ready;
        align();
        map_valid = 1'b1;
        map_data_i = data[15:0];
        map_data_q = data[31:16];
        map_index = 12'(index);
        map_start = start;
        map_profile = 2'(profile);
        waited = 0;
        forever begin
            #(SETTLE);
            if (abort) begin
                map_valid = 1'b0;
                map_start = 1'b0;
                aborted = 1'b1;
                taken = -1;
                return;
            end
            ready = map_ready;
            if (ready && start && refuse_start[LANE])
                fail($sformatf("lane %0d took a map_start while it must refuse one", LANE));
            @(negedge clk);
            last_negedge = $realtime;
            if (ready)
                break;
            waited++;
        end
        accepted_tones++;
        taken = cycle;
        map_valid = 1'b0;
        map_start = 1'b0;
    endtask

    // Tones first..last of a case symbol, index equal to the tone, with options for
    // malformed symbols. Stops early when abort is set.
    task automatic send_tones(int symbol, int profile, int first, int last,
                              output longint last_taken, output int last_waited,
                              input bit start_first = 1'b1, input int skip = -1,
                              input bit toggle_profile = 1'b0, input int bubble_percent = 0);
        longint taken;
        int waited;
        last_taken = -1;
        last_waited = 0;
        for (int tone = first; tone <= last; tone++) begin
            if (tone == skip)
                continue;
            if (bubble_percent > 0 && tone != first && int'($urandom_range(99)) < bubble_percent) begin
                align();
                map_valid = 1'b0;
                map_start = 1'b0;
                repeat (1 + $urandom_range(2)) @(negedge clk);
                last_negedge = $realtime;
            end
            put_tone(tones[LANE][symbol*TONES + tone], tone, start_first && tone == first,
                     tone == first || !toggle_profile ? profile : profile ^ 3, taken, waited);
            if (taken < 0) begin
                last_taken = -1;
                return;
            end
            last_taken = taken;
            last_waited = waited;
        end
    endtask

endmodule

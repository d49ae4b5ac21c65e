// Shared kernel and map units: loading, slots, latency and the step multiply
`timescale 1ns/1ps

module tb_shared;

    localparam int LANES = 2;
    localparam int KERNEL_LATENCY = 5;
    localparam int MAP_LATENCY = 3;

    logic clk = 1'b0;
    logic reset = 1'b1;
    logic shared_slot;

    always #0.3545 clk = !clk;

    always_ff @(posedge clk) begin
        if (reset)
            shared_slot <= 1'b0;
        else
            shared_slot <= !shared_slot;
    end

    logic                   table_write = 1'b0;
    logic [2:0]             table_space = '0;
    logic [7:0]             table_address = '0;
    logic [63:0]            table_data = '0;
    logic [LANES-1:0]       kernel_request = '0;
    logic [LANES-1:0][7:0]  kernel_address = '0;
    logic [LANES-1:0]       kernel_half = '0;
    logic [LANES-1:0][15:0] kernel_step = '0;
    logic [LANES-1:0]       kernel_weight_valid;
    logic [31:0]            kernel_weight;
    logic [LANES-1:0]       map_read = '0;
    logic [LANES-1:0][6:0]  map_word = '0;
    logic [LANES-1:0][1:0]  map_read_profile = '0;
    logic [LANES-1:0]       map_tone_valid;
    logic [11:0]            map_tone;

    cfr_kernel_unit #(
        .LANES (LANES)
    ) u_kernel_unit (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .shared_slot         (shared_slot),
        .kernel_request      (kernel_request),
        .kernel_address      (kernel_address),
        .kernel_half         (kernel_half),
        .kernel_step         (kernel_step),
        .kernel_weight_valid (kernel_weight_valid),
        .kernel_weight       (kernel_weight),
        .table_write         (table_write),
        .table_space         (table_space),
        .table_address       (table_address),
        .table_data          (table_data)
    );

    cfr_map_unit #(
        .LANES (LANES)
    ) u_map_unit (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (1'b0),
        .shared_slot      (shared_slot),
        .map_read         (map_read),
        .map_word         (map_word),
        .map_read_profile (map_read_profile),
        .map_tone_valid   (map_tone_valid),
        .map_tone         (map_tone),
        .table_write      (table_write),
        .table_space      (table_space),
        .table_address    (table_address),
        .table_data       (table_data)
    );

    int errors = 0;
    int kernel_checked = 0;
    int map_checked = 0;

    logic [63:0] kernel_table [256];
    logic [63:0] map_table [128];

    function automatic logic [15:0] scale(input logic [15:0] weight, input logic [15:0] step);
        longint product;
        product = longint'($signed(weight)) * longint'(step) + 32768;
        return 16'(product >>> 16);
    endfunction

    // expected results by the cycle they are due
    logic [LANES-1:0] kernel_due [$];
    logic [31:0]      kernel_expected [$];
    logic [LANES-1:0] map_due [$];
    logic [11:0]      map_expected [$];

    always @(posedge clk) begin
        if (!reset) begin
            if (kernel_due.size() > 0) begin
                if (kernel_weight_valid !== kernel_due[0])
                    fail($sformatf("kernel valid %b, expected %b", kernel_weight_valid, kernel_due[0]));
                else if (kernel_due[0] != 0) begin
                    kernel_checked++;
                    if (kernel_weight !== kernel_expected[0])
                        fail($sformatf("kernel weight %h, expected %h", kernel_weight, kernel_expected[0]));
                end
                void'(kernel_due.pop_front());
                void'(kernel_expected.pop_front());
            end
            if (map_due.size() > 0) begin
                if (map_tone_valid !== map_due[0])
                    fail($sformatf("map valid %b, expected %b", map_tone_valid, map_due[0]));
                else if (map_due[0] != 0) begin
                    map_checked++;
                    if (map_tone !== map_expected[0])
                        fail($sformatf("map tone %h, expected %h", map_tone, map_expected[0]));
                end
                void'(map_due.pop_front());
                void'(map_expected.pop_front());
            end
        end
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    task automatic load(input logic [2:0] space, input int address, input logic [63:0] data);
        @(posedge clk);
        #0.1;
        table_write = 1'b1;
        table_space = space;
        table_address = 8'(address);
        table_data = data;
        @(posedge clk);
        #0.1;
        table_write = 1'b0;
    endtask

    initial begin
        repeat (8) @(posedge clk);
        #0.1;
        reset = 1'b0;

        // tables, and writes to other spaces that must not land here
        for (int a = 0; a < 256; a++) begin
            kernel_table[a] = {$urandom, $urandom};
            load(3'd3, a, kernel_table[a]);
        end
        for (int a = 0; a < 128; a++) begin
            map_table[a] = {$urandom, $urandom};
            load(3'd4, a, map_table[a]);
        end
        load(3'd1, 7, 64'h0);
        load(3'd2, 7, 64'h0);
        load(3'd4, 135, 64'h0);
        kernel_table[255] = 64'h8000_7fff_7fff_8000;
        load(3'd3, 255, kernel_table[255]);

        // queue the expectations: nothing due until the first request matures
        @(posedge clk);
        #0.1;
        for (int i = 0; i < KERNEL_LATENCY; i++) begin
            kernel_due.push_back('0);
            kernel_expected.push_back('0);
        end
        for (int i = 0; i < MAP_LATENCY; i++) begin
            map_due.push_back('0);
            map_expected.push_back('0);
        end

        // Each lane requests at random in its own slots.
        for (int cycle = 0; cycle < 4000; cycle++) begin
            int lane;
            lane = int'(shared_slot);
            kernel_request = '0;
            map_read = '0;
            kernel_address[lane] = cycle < 40 ? 8'd255 : 8'($urandom);
            kernel_half[lane] = 1'($urandom);
            kernel_step[lane] = cycle < 20 ? 16'hffff : 16'($urandom);
            map_word[lane] = 7'($urandom);
            map_read_profile[lane] = 2'($urandom);
            kernel_request[lane] = ($urandom_range(0, 3) != 0);
            map_read[lane] = ($urandom_range(0, 3) != 0);
            kernel_due.push_back(kernel_request);
            kernel_expected.push_back({
                scale(kernel_half[lane] ? kernel_table[kernel_address[lane]][63:48] : kernel_table[kernel_address[lane]][31:16], kernel_step[lane]),
                scale(kernel_half[lane] ? kernel_table[kernel_address[lane]][47:32] : kernel_table[kernel_address[lane]][15:0], kernel_step[lane])});
            map_due.push_back(map_read);
            map_expected.push_back(map_table[map_word[lane]][16 * map_read_profile[lane] +: 12]);
            @(posedge clk);
            #0.1;
        end
        kernel_request = '0;
        map_read = '0;
        repeat (KERNEL_LATENCY + 2) @(posedge clk);
        if (u_kernel_unit.u_kernel.u_macro.mem[7] !== kernel_table[7]
            || u_map_unit.u_map.u_macro.mem[7] !== map_table[7])
            fail("a write to another space landed here");

        $display("%0d kernel weights and %0d map tones checked", kernel_checked, map_checked);
        if (errors == 0 && kernel_checked > 1000 && map_checked > 1000)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule

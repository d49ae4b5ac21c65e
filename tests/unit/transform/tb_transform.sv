// Transform testbench: passes with gaps and back to back, checked sample by sample
`timescale 1ns/1ps

module tb_transform;

    localparam int PASSES_MAX = 16;
    localparam int SAMPLES = 4096;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic        in_final = 1'b0;
    logic [31:0] in_tone [4];
    logic        tw_write = 1'b0;
    logic [7:0]  tw_address = '0;
    logic [63:0] tw_data = '0;
    logic        out_valid;
    logic        out_first;
    logic        out_last;
    logic        out_final;
    logic [31:0] out_sample_a;
    logic [31:0] out_sample_b;
    logic [11:0] out_position_a;
    logic [11:0] out_position_b;
    logic        busy;

    always #0.3545 clk = ~clk;

    cfr_transform dut (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (1'b0),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_final       (in_final),
        .in_tone0       (in_tone[0]),
        .in_tone1       (in_tone[1]),
        .in_tone2       (in_tone[2]),
        .in_tone3       (in_tone[3]),
        .tw_write       (tw_write),
        .tw_address     (tw_address),
        .tw_data        (tw_data),
        .out_valid      (out_valid),
        .out_first      (out_first),
        .out_last       (out_last),
        .out_final      (out_final),
        .out_sample_a   (out_sample_a),
        .out_sample_b   (out_sample_b),
        .out_position_a (out_position_a),
        .out_position_b (out_position_b),
        .busy           (busy)
    );

    // Case files
    logic [63:0] tables [512];
    logic [31:0] tones [PASSES_MAX * 2 * SAMPLES];
    logic [43:0] expected [PASSES_MAX * SAMPLES];
    logic [31:0] control [PASSES_MAX];
    int          passes;
    string       folder;

    // Clock count
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Pass starts, for the latency
    longint first_in [PASSES_MAX];
    int     started = 0;

    // Output checker
    int     errors = 0;
    int     checked = 0;
    int     pass_out = 0;
    int     sample_out = 0;
    longint latency = -1;
    logic   final_expected [PASSES_MAX];

    task automatic mismatch(input string what);
        errors++;
        if (errors <= 20) begin
            $display("MISMATCH pass %0d cycle %0d: %s", pass_out, sample_out / 2, what);
        end
    endtask

    always @(posedge clk) begin
        if (!reset && out_valid) begin
            automatic logic [43:0] want_a = expected[pass_out * SAMPLES + sample_out];
            automatic logic [43:0] want_b = expected[pass_out * SAMPLES + sample_out + 1];
            if (pass_out >= passes) begin
                mismatch("output beyond the last pass");
            end else begin
                if (out_first != (sample_out == 0)) begin
                    mismatch($sformatf("out_first %0d", out_first));
                end
                if (out_last != (sample_out == SAMPLES - 2)) begin
                    mismatch($sformatf("out_last %0d", out_last));
                end
                if (out_final != final_expected[pass_out]) begin
                    mismatch($sformatf("out_final %0d", out_final));
                end
                if ({out_position_a, out_sample_a} != want_a) begin
                    mismatch($sformatf("sample a %03x %08x, expected %011x", out_position_a, out_sample_a, want_a));
                end
                if ({out_position_b, out_sample_b} != want_b) begin
                    mismatch($sformatf("sample b %03x %08x, expected %011x", out_position_b, out_sample_b, want_b));
                end
                if (sample_out == 0) begin
                    if (latency < 0) begin
                        latency = cycle - first_in[pass_out];
                    end else if (cycle - first_in[pass_out] != latency) begin
                        mismatch($sformatf("latency %0d, first pass %0d", cycle - first_in[pass_out], latency));
                    end
                end
                checked += 2;
                sample_out += 2;
                if (sample_out == SAMPLES) begin
                    sample_out = 0;
                    pass_out++;
                end
            end
        end else if (!reset && (out_first || out_last)) begin
            mismatch("out_first or out_last without out_valid");
        end
    end

    // Stimulus
    task automatic load_table(input int base);
        for (int w = 0; w < 256; w++) begin
            @(negedge clk);
            tw_write = 1'b1;
            tw_address = 8'(w);
            tw_data = tables[base + w];
            // Spread some writes out, as the ring delivers them
            if (w % 64 == 63) begin
                @(negedge clk);
                tw_write = 1'b0;
                repeat (10) @(negedge clk);
            end
        end
        @(negedge clk);
        tw_write = 1'b0;
    endtask

    task automatic run_pass(input int index);
        for (int k = 0; k < 2 * 1024; k++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_first = k == 0;
            in_final = control[index][1];
            for (int i = 0; i < 4; i++) begin
                in_tone[i] = tones[index * 2 * SAMPLES + (k / 1024) * SAMPLES + (k % 1024) + 1024 * i];
            end
            if (k == 0) begin
                first_in[index] = cycle;
                started++;
            end
        end
    endtask

    // A pass cut short by a reset before any of it comes out
    task automatic interrupted_pass();
        for (int k = 0; k < 600; k++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_first = k == 0;
            in_final = 1'b0;
            for (int i = 0; i < 4; i++) begin
                in_tone[i] = $urandom;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
    endtask

    task automatic idle(input int cycles);
        for (int c = 0; c < cycles; c++) begin
            @(negedge clk);
            in_valid = 1'b0;
            in_first = 1'b0;
            in_final = 1'b0;
            for (int i = 0; i < 4; i++) begin
                in_tone[i] = $urandom;
            end
        end
    endtask

    initial begin
        int file;
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "cases";
        end
        file = $fopen({folder, "/passes.txt"}, "r");
        if (file == 0) begin
            $display("BENCH FAIL: no cases in %s", folder);
            $finish;
        end
        void'($fscanf(file, "%d", passes));
        $fclose(file);
        $readmemh({folder, "/tables.hex"}, tables);
        $readmemh({folder, "/tones.hex"}, tones);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/control.hex"}, control);
        for (int p = 0; p < passes; p++) begin
            final_expected[p] = control[p][1];
        end

        for (int i = 0; i < 4; i++) begin
            in_tone[i] = '0;
        end
        repeat (8) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);
        load_table(0);

        for (int p = 0; p < passes; p++) begin
            if (control[p][0]) begin
                idle(1);
                wait (!busy);
                load_table(256);
            end
            if (control[p][2]) begin
                idle(1);
                wait (!busy);
                interrupted_pass();
            end
            idle(int'(control[p][31:4]));
            run_pass(p);
        end
        idle(1);
        wait (!busy);
        repeat (10) @(negedge clk);

        if (pass_out != passes) begin
            errors++;
            $display("only %0d of %0d passes came out", pass_out, passes);
        end
        if (busy || out_valid) begin
            errors++;
            $display("busy or out_valid after the last pass");
        end
        $display("LATENCY %0d cycles from in_first to out_first", latency);
        $display("%0d passes, %0d samples checked, %0d errors", pass_out, checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule

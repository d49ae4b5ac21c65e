// Peak search testbench: sample streams against the model's eight peaks
`timescale 1ns/1ps

module tb_peak_search;

  localparam int LINES_MAX = 16384;
  localparam int PASSES_MAX = 32;
  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [31:0] in_sample_a = '0;
  logic [31:0] in_sample_b = '0;
  logic [11:0] in_position_a = '0;
  logic [11:0] in_position_b = '0;
  logic [15:0] clip = '0;
  logic        done;
  logic [7:0]  peak_valid;
  logic [0:7][11:0] peak_position;
  logic [0:7][31:0] peak_sample;

  always #0.3545 clk = ~clk;

  cfr_peak_search dut (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_sample_a   (in_sample_a),
    .in_sample_b   (in_sample_b),
    .in_position_a (in_position_a),
    .in_position_b (in_position_b),
    .clip          (clip),
    .done          (done),
    .peak_valid    (peak_valid),
    .peak_position (peak_position),
    .peak_sample   (peak_sample)
  );

  // Case files
  logic [127:0] stimulus [LINES_MAX + 1];
  logic [63:0]  expected [PASSES_MAX * 8 + 1];
  string        folder;
  int           lines;
  int           passes;

  longint cycle = 0;
  longint last_cycle = -1;
  int     errors = 0;
  int     pass_done = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Checker: every done against the next eight expected slots
  always @(posedge clk) begin
    if (!reset && done) begin
      if (pass_done >= passes) begin
        $display("BENCH FAIL: done without a pass at cycle %0d", cycle);
        errors++;
      end else begin
        if (cycle - last_cycle != LATENCY) begin
          $display("BENCH FAIL: pass %0d done %0d cycles after its last pair", pass_done, cycle - last_cycle);
          errors++;
        end
        for (int slot = 0; slot < 8; slot++) begin
          logic [63:0] want;
          want = expected[1 + 8 * pass_done + slot];
          if (peak_valid[slot] !== want[44]
              || (want[44] && (peak_position[slot] !== want[43:32] || peak_sample[slot] !== want[31:0]))) begin
            $display("BENCH FAIL: pass %0d slot %0d got valid %b position %03h sample %08h, expected valid %b position %03h sample %08h",
                     pass_done, slot, peak_valid[slot], peak_position[slot], peak_sample[slot],
                     want[44], want[43:32], want[31:0]);
            errors++;
          end
        end
      end
      pass_done++;
    end
  end

  // X check on the control outputs
  always @(posedge clk) begin
    if (!reset && ($isunknown(done) || $isunknown(peak_valid))) begin
      $display("BENCH FAIL: unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = "cases";
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    lines = int'(stimulus[0]);
    passes = int'(expected[0]);

    repeat (6) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    for (int line = 1; line <= lines; line++) begin
      {in_valid, in_first, in_last} <= stimulus[line][106:104];
      clip <= stimulus[line][103:88];
      in_position_a <= stimulus[line][87:76];
      in_position_b <= stimulus[line][75:64];
      in_sample_b <= stimulus[line][63:32];
      in_sample_a <= stimulus[line][31:0];
      @(posedge clk);
      if (stimulus[line][106] && stimulus[line][104])
        last_cycle = cycle;
    end
    in_valid <= 1'b0;
    repeat (20) @(posedge clk);

    if (pass_done != passes) begin
      $display("BENCH FAIL: %0d of %0d passes gave done", pass_done, passes);
      errors++;
    end
    $display("peak search: %0d passes, latency %0d cycles from the last pair to done, %0d errors", passes, LATENCY, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

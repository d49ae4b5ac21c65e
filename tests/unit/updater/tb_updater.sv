// Updater testbench: reserved-tone values against the model, with the cycle count
`timescale 1ns/1ps

module tb_updater;

  parameter bit LANE = 1'b0;
  parameter int KERNEL_LATENCY = 5;

  localparam int CASES_MAX = 32;
  localparam int DONE_LIMIT = 1060;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic [7:0]  peak_valid = '0;
  logic [0:7][11:0] peak_position = '0;
  logic [0:7][31:0] peak_sample = '0;
  logic [15:0] clip = '0;
  logic [7:0]  count = '0;
  logic [1:0]  profile = '0;
  logic [15:0] step = '0;
  logic [6:0]  list_index;
  logic [11:0] list_tone;
  logic [6:0]  list_rank;
  logic        shared_slot;
  logic        kernel_request;
  logic [7:0]  kernel_address;
  logic        kernel_half;
  logic [15:0] kernel_step;
  logic        kernel_weight_valid;
  logic [31:0] kernel_weight;
  logic        value_request;
  logic        value_write;
  logic [7:0]  value_address;
  logic [31:0] value_write_data;
  logic [31:0] value_read_data;
  logic        ph_write = 1'b0;
  logic [7:0]  ph_address = '0;
  logic [63:0] ph_data = '0;
  logic        done;

  always #0.3545 clk = ~clk;

  cfr_updater #(.LANE(LANE)) dut (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .start               (start),
    .peak_valid          (peak_valid),
    .peak_position       (peak_position),
    .peak_sample         (peak_sample),
    .clip                (clip),
    .count               (count),
    .profile             (profile),
    .step                (step),
    .list_index          (list_index),
    .list_tone           (list_tone),
    .list_rank           (list_rank),
    .shared_slot         (shared_slot),
    .kernel_request      (kernel_request),
    .kernel_address      (kernel_address),
    .kernel_half         (kernel_half),
    .kernel_step         (kernel_step),
    .kernel_weight_valid (kernel_weight_valid),
    .kernel_weight       (kernel_weight),
    .value_request       (value_request),
    .value_write         (value_write),
    .value_address       (value_address),
    .value_write_data    (value_write_data),
    .value_read_data     (value_read_data),
    .ph_write            (ph_write),
    .ph_address          (ph_address),
    .ph_data             (ph_data),
    .done                (done)
  );

  // Case files
  logic [63:0] config_words [CASES_MAX + 1];
  logic [44:0] peaks [CASES_MAX * 8];
  logic [18:0] list_words [CASES_MAX * 128];
  logic [31:0] initial_values [CASES_MAX * 128];
  logic [31:0] expected_values [CASES_MAX * 128];
  logic [31:0] kernel_table [CASES_MAX * 512];
  logic [63:0] phase_table [CASES_MAX * 256];
  string       folder;
  int          cases;
  int          current = 0;

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Shared slot, toggling from reset as in the top
  always @(posedge clk) begin
    if (reset)
      shared_slot <= 1'b0;
    else
      shared_slot <= ~shared_slot;
  end

  // List: entry data the cycle after its index
  always @(posedge clk) begin
    {list_rank, list_tone} <= list_words[128 * current + int'(list_index)];
  end

  // Kernel unit: the scaled weight KERNEL_LATENCY cycles after the request cycle
  logic        kernel_pending [KERNEL_LATENCY];
  logic [8:0]  kernel_index [KERNEL_LATENCY];

  always @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < KERNEL_LATENCY; k++)
        kernel_pending[k] <= 1'b0;
    end else begin
      kernel_pending[0] <= kernel_request;
      kernel_index[0] <= {kernel_address, kernel_half};
      for (int k = 1; k < KERNEL_LATENCY; k++) begin
        kernel_pending[k] <= kernel_pending[k - 1];
        kernel_index[k] <= kernel_index[k - 1];
      end
      if (kernel_request && shared_slot != LANE) begin
        $display("BENCH FAIL: kernel request outside the lane's slot at cycle %0d", cycle);
        errors++;
      end
      if (kernel_request && kernel_step !== step) begin
        $display("BENCH FAIL: kernel step %04h, expected %04h", kernel_step, step);
        errors++;
      end
    end
  end

  assign kernel_weight_valid = kernel_pending[KERNEL_LATENCY - 1];
  assign kernel_weight = kernel_weight_valid ? kernel_table[512 * current + int'(kernel_index[KERNEL_LATENCY - 1])] : 32'hx;

  // Value macro, with a record of the words written in this case
  logic [31:0] value_memory [256];
  int          writes [256];
  int          next_write = 0;

  always @(posedge clk) begin
    if (value_request) begin
      if (value_write) begin
        value_memory[value_address] <= value_write_data;
        writes[value_address]++;
        if (int'(value_address) != next_write) begin
          $display("BENCH FAIL: case %0d wrote word %0d, expected word %0d next", current, value_address, next_write);
          errors++;
        end
        next_write++;
      end else begin
        value_read_data <= value_memory[value_address];
      end
    end
  end

  // Control outputs known after reset
  always @(posedge clk) begin
    if (!reset && $isunknown({done, kernel_request, value_request, value_request && value_write})) begin
      $display("BENCH FAIL: unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic load_phase_table();
    for (int word = 0; word < 256; word++) begin
      ph_write <= 1'b1;
      ph_address <= 8'(word);
      ph_data <= phase_table[256 * current + word];
      @(posedge clk);
    end
    ph_write <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic run_case();
    longint started;
    longint finished;
    int     done_count;
    int     limit;
    string  name;

    {clip, count, profile, step} = {config_words[1 + current][63:48], config_words[1 + current][39:32],
                                    config_words[1 + current][17:16], config_words[1 + current][15:0]};
    for (int slot = 0; slot < 8; slot++) begin
      peak_valid[slot] = peaks[8 * current + slot][44];
      peak_position[slot] = peaks[8 * current + slot][43:32];
      peak_sample[slot] = peaks[8 * current + slot][31:0];
    end
    for (int word = 0; word < 256; word++) begin
      value_memory[word] = word < 128 ? initial_values[128 * current + word] : 32'hdead0000 | word;
      writes[word] = 0;
    end
    next_write = 0;
    load_phase_table();

    // Alternate the start's parity against the shared slot
    repeat (1 + current % 2) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    started = cycle;
    done_count = 0;
    finished = -1;
    limit = 40 + 8 * int'(count);
    for (int wait_cycles = 0; wait_cycles < limit + 60; wait_cycles++) begin
      @(posedge clk);
      if (done) begin
        done_count++;
        if (finished < 0)
          finished = cycle;
      end
    end

    if (done_count != 1) begin
      $display("BENCH FAIL: case %0d gave %0d done pulses", current, done_count);
      errors++;
    end
    if (count == 8'd128 && finished - started > DONE_LIMIT) begin
      $display("BENCH FAIL: case %0d took %0d cycles from start to done, over %0d", current, finished - started, DONE_LIMIT);
      errors++;
    end
    if (count == 8'd0 && finished - started > 4) begin
      $display("BENCH FAIL: case %0d with no tones took %0d cycles", current, finished - started);
      errors++;
    end
    for (int word = 0; word < 256; word++) begin
      logic [31:0] want;
      want = word < int'(count) ? expected_values[128 * current + word]
           : word < 128 ? initial_values[128 * current + word] : 32'hdead0000 | word;
      if (value_memory[word] !== want) begin
        $display("BENCH FAIL: case %0d word %0d is %08h, expected %08h", current, word, value_memory[word], want);
        errors++;
      end
      if (writes[word] != (word < int'(count) ? 1 : 0)) begin
        $display("BENCH FAIL: case %0d word %0d written %0d times", current, word, writes[word]);
        errors++;
      end
    end
    $display("case %0d: %0d tones, %0d cycles from start to done", current, count, finished - started);
    if (count == 8'd128)
      $display("FIGURE updater_cycles %0d", finished - started);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = "cases";
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/peaks.hex"}, peaks);
    $readmemh({folder, "/list.hex"}, list_words);
    $readmemh({folder, "/values.hex"}, initial_values);
    $readmemh({folder, "/expected.hex"}, expected_values);
    $readmemh({folder, "/kernel.hex"}, kernel_table);
    $readmemh({folder, "/phase.hex"}, phase_table);
    cases = int'(config_words[0]);

    repeat (6) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    for (current = 0; current < cases; current++)
      run_case();

    $display("updater, lane %0d, kernel latency %0d: %0d cases, %0d errors", LANE, KERNEL_LATENCY, cases, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// Unit testbench of fde_beam: framed input, weight sets through wt_, captured
// spectra read through sp_, and a reset in mid-traffic, checked against the
// reference model's vectors from beam_vectors.py

module tb_beam;
  import fde_pkg::*;

  // Plan, shared with beam_vectors.py
  localparam int PERIODS = 12;
  localparam int RESTART_PERIODS = 4;
  localparam int SAMPLES = PERIODS * NEW_SAMPLES;
  localparam int CAPTURE_A = 2;
  localparam int CAPTURE_B = 8;
  localparam int READ_B_LOCAL = 600;

  // Weight sets and the first capture reads sit right at the edges of the
  // busy windows: the first set starts after the last weight read, the second
  // (in descending order) ends with word 0 just before the first one, and
  // block A is read from the cycle after its last capture write
  localparam int FIRST_SET_PERIOD = 5;
  localparam int FIRST_SET_LOCAL = BEAM_WEIGHT_BUSY_LAST + 1;
  localparam int SECOND_SET_PERIOD = 9;
  localparam int SECOND_SET_LOCAL = BEAM_WEIGHT_BUSY_FIRST - POINTS / 2;
  localparam int READ_A_LOCAL = BEAM_CAPTURE_BUSY_LAST + 1;
  localparam int INIT_LIMIT = 200;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [BEAM_CHAINS-1:0] scan_in;
  logic [BEAM_CHAINS-1:0] scan_out;
  logic                   frm_block;
  logic                   frm_capture;
  logic                   bin_valid;
  logic [15:0]            bin_i;
  logic [15:0]            bin_q;
  logic                   bout_valid;
  logic [15:0]            bout_i;
  logic [15:0]            bout_q;
  logic                   wt_valid;
  logic [6:0]             wt_addr;
  logic [63:0]            wt_data;
  logic                   sp_rd;
  logic [6:0]             sp_addr;
  logic [63:0]            sp_data;
  logic                   sts_init_done;

  fde_beam u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Vectors
  logic [31:0] input_words [SAMPLES];
  logic [31:0] output_words [SAMPLES];
  logic [63:0] first_set [POINTS / 2];
  logic [63:0] second_set [POINTS / 2];
  logic [63:0] capture_a [POINTS / 2];
  logic [63:0] capture_b [POINTS / 2];

  // Reads of the capture memory, in a shuffled order for the second block
  int read_order [POINTS / 2];

  int errors;
  int outputs_seen;
  int reads_checked;

  // Expected sp_ data, two cycles after the read is at the input register
  int          sp_due [$];
  logic [63:0] sp_expected [$];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", text);
    end
  endtask

  // Drive every input port of one cycle; the input register shows it at
  // local time `target` (cycles after the first block strobe at c = 0)
  task automatic drive(input int target, input int periods, input bit full);
    int period;
    int local_cycle;
    int sample;
    int word;

    period = target / BLOCK_CYCLES;
    local_cycle = target % BLOCK_CYCLES;

    frm_block = target >= 0 && local_cycle == 0 && period < periods + 2;
    frm_capture = frm_block && full && (period == CAPTURE_A || period == CAPTURE_B);

    // Framed samples, with noise on the data lines between them
    bin_valid = target >= 0 && local_cycle % 4 == 0;
    bin_i = 16'($urandom);
    bin_q = 16'($urandom);
    if (bin_valid) begin
      sample = period * NEW_SAMPLES + local_cycle / 4;
      if (sample < SAMPLES) begin
        {bin_i, bin_q} = input_words[sample];
      end else begin
        {bin_i, bin_q} = 32'd0;
      end
    end

    // Weight sets, 128 words on consecutive cycles
    wt_valid = 1'b0;
    wt_addr = 7'($urandom);
    wt_data = {$urandom, $urandom};
    if (full && target >= 0) begin
      word = local_cycle - FIRST_SET_LOCAL;
      if (period == FIRST_SET_PERIOD && word >= 0 && word < POINTS / 2) begin
        wt_valid = 1'b1;
        wt_addr = 7'(word);
        wt_data = first_set[word];
      end
      word = local_cycle - SECOND_SET_LOCAL;
      if (period == SECOND_SET_PERIOD && word >= 0 && word < POINTS / 2) begin
        wt_valid = 1'b1;
        wt_addr = 7'(POINTS / 2 - 1 - word);
        wt_data = second_set[POINTS / 2 - 1 - word];
      end
    end

    // Capture reads: block A in order, block B shuffled with gaps
    sp_rd = 1'b0;
    sp_addr = 7'($urandom);
    if (full && target >= 0) begin
      word = local_cycle - READ_A_LOCAL;
      if (period == CAPTURE_A + 1 && word >= 0 && word < POINTS / 2) begin
        sp_rd = 1'b1;
        sp_addr = 7'(word);
        sp_due.push_back(target + 2);
        sp_expected.push_back(capture_a[word]);
      end
      word = target - (CAPTURE_B + 2) * BLOCK_CYCLES - READ_B_LOCAL;
      if (word >= 0 && word < POINTS && word % 2 == 0) begin
        sp_rd = 1'b1;
        sp_addr = 7'(read_order[word / 2]);
        sp_due.push_back(target + 2);
        sp_expected.push_back(capture_b[read_order[word / 2]]);
      end
    end
  endtask

  // Check the outputs of one cycle at local time `now`
  task automatic check(input int now, input int periods);
    int offset;
    logic expected_valid;

    offset = now - BEAM_OUT_LOCAL;
    expected_valid = offset >= 0 && offset % 4 == 0;
    if (offset / 4 < periods * NEW_SAMPLES) begin
      if (bout_valid !== expected_valid) begin
        fail($sformatf("bout_valid %b at local time %0d, expected %b", bout_valid, now, expected_valid));
      end
      if (expected_valid) begin
        if ({bout_i, bout_q} !== output_words[offset / 4]) begin
          fail($sformatf("output sample %0d (period %0d, j %0d): %08x, expected %08x",
                         offset / 4, now / BLOCK_CYCLES, (offset / 4) % NEW_SAMPLES,
                         {bout_i, bout_q}, output_words[offset / 4]));
        end
        outputs_seen++;
      end
    end

    if (sp_due.size() > 0 && sp_due[0] == now) begin
      if (sp_data !== sp_expected[0]) begin
        fail($sformatf("sp_data %016x at local time %0d, expected %016x", sp_data, now, sp_expected[0]));
      end
      reads_checked++;
      void'(sp_due.pop_front());
      void'(sp_expected.pop_front());
    end
  endtask

  // One frame run: inputs are driven and outputs sampled at the falling edge
  task automatic run_frame(input int periods, input bit full);
    for (int now = -1; now < periods * BLOCK_CYCLES + BEAM_OUT_LOCAL; now++) begin
      @(negedge clk);
      if (now >= 0) begin
        check(now, periods);
      end else if (bout_valid !== 1'b0) begin
        fail("bout_valid before the first block period");
      end
      drive(now + 1, periods, full);
    end
  endtask

  task automatic idle_inputs();
    frm_block = 1'b0;
    frm_capture = 1'b0;
    bin_valid = 1'b0;
    wt_valid = 1'b0;
    sp_rd = 1'b0;
  endtask

  // Reset, then wait for initialization with no input
  task automatic reset_and_init(input int low_cycles);
    int count;
    @(negedge clk);
    rst_n = 1'b0;
    idle_inputs();
    repeat (low_cycles) @(negedge clk);
    if (sts_init_done !== 1'b0) begin
      fail("sts_init_done set during reset");
    end
    rst_n = 1'b1;
    count = 0;
    while (sts_init_done !== 1'b1) begin
      @(negedge clk);
      count++;
      if (bout_valid !== 1'b0) begin
        fail("bout_valid during initialization");
      end
      if (count > INIT_LIMIT) begin
        fail("initialization does not finish");
        $finish;
      end
    end
    $display("initialization done %0d cycles after reset release", count);
    repeat (7) @(negedge clk);
  endtask

  string dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/beam/vectors";
    end
    $readmemh({dir, "/input.hex"}, input_words);
    $readmemh({dir, "/output.hex"}, output_words);
    $readmemh({dir, "/weights_first.hex"}, first_set);
    $readmemh({dir, "/weights_second.hex"}, second_set);
    $readmemh({dir, "/capture_2.hex"}, capture_a);
    $readmemh({dir, "/capture_8.hex"}, capture_b);
    for (int n = 0; n < POINTS / 2; n++) begin
      read_order[n] = n;
    end
    for (int n = POINTS / 2 - 1; n > 0; n--) begin
      int pick;
      int swap;
      pick = int'($urandom_range(n, 0));
      swap = read_order[n];
      read_order[n] = read_order[pick];
      read_order[pick] = swap;
    end

    // Assertions wait until the random start state has been reset
    $assertoff;
    errors = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    idle_inputs();
    bin_i = '0;
    bin_q = '0;
    wt_addr = '0;
    wt_data = '0;
    sp_addr = '0;

    // Full run: unity weights, two weight sets, two captures
    repeat (3) @(negedge clk);
    $asserton;
    reset_and_init(5);
    outputs_seen = 0;
    reads_checked = 0;
    run_frame(PERIODS, 1'b1);
    if (outputs_seen != SAMPLES || reads_checked != POINTS) begin
      fail($sformatf("%0d outputs and %0d reads checked", outputs_seen, reads_checked));
    end
    $display("full run: %0d output samples and %0d capture words checked", outputs_seen, reads_checked);

    // Reset in mid-traffic, then a restart from the same input
    for (int now = PERIODS * BLOCK_CYCLES + BEAM_OUT_LOCAL; now < PERIODS * BLOCK_CYCLES + 400; now++) begin
      @(negedge clk);
      drive(now + 1, PERIODS + 10, 1'b0);
    end
    reset_and_init(3);
    outputs_seen = 0;
    run_frame(RESTART_PERIODS, 1'b0);
    if (outputs_seen != RESTART_PERIODS * NEW_SAMPLES) begin
      fail($sformatf("%0d outputs checked after the restart", outputs_seen));
    end
    $display("restart: %0d output samples checked", outputs_seen);

    if (errors == 0) begin
      $display("PASS tb_beam");
    end else begin
      $display("FAIL tb_beam: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Unit testbench of the adaptation partition. It plays the error windows,
// channel-estimate writes and capture memories that gen_vectors.py wrote,
// and compares the weights sent and the tap sets with the reference model.
`timescale 1ps/1ps

module tb_fde_adapt;
  import fde_pkg::*;

  localparam int MaxUpdates = 32;
  localparam int MaxWrites = 1024;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic [ADAPT_CHAINS-1:0] scan_in = '0;
  logic [ADAPT_CHAINS-1:0] scan_out;
  logic                    frm_block = 1'b0;
  logic [STEP_W-1:0]       cfg_step = '0;
  logic                    err_valid = 1'b0;
  logic [15:0]             err_i = '0;
  logic [15:0]             err_q = '0;
  logic                    err_last = 1'b0;
  logic [1:0]              err_beam = '0;
  logic                    err_run = 1'b0;
  logic                    ch_valid = 1'b0;
  logic [7:0]              ch_addr = '0;
  logic [127:0]            ch_data = '0;
  logic                    sp_rd;
  logic [1:0]              sp_beam;
  logic [6:0]              sp_addr;
  logic [63:0]             sp_data = '0;
  logic                    wt_valid;
  logic [1:0]              wt_beam;
  logic [6:0]              wt_addr;
  logic [63:0]             wt_data;
  logic                    sts_init_done;
  logic                    sts_update_done;
  logic [1:0]              sts_update_beam;

  fde_adapt u_dut (.*);

  always #500 clk = ~clk;

  // Vectors
  logic [31:0]  counts [3];
  logic [55:0]  updates [MaxUpdates];
  logic [31:0]  errors [MaxUpdates*192];
  logic [63:0]  capture [MaxUpdates*128];
  logic [167:0] writes [MaxWrites];
  logic [33:0]  exp_taps [MaxUpdates*TAPS];
  logic [63:0]  exp_weights [MaxUpdates*128];
  logic [127:0] exp_table [256];

  int update_count;
  int write_count;
  int frame_first;
  int passed = 0;
  int failed = 0;
  int violations = 0;

  // One counted test
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // A monitor condition, counted in one test at the end
  task automatic expect_that(input bit ok, input string what);
    if (!ok) begin
      violations++;
      if (violations <= 20) begin
        $display("VIOLATION at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic int close_of(input int n);
    return int'(updates[n][31:0]);
  endfunction

  // Cycle k is the interval after the k-th rising edge; inputs change at the falling edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Update in progress at cycle k: the last window closed at or before k
  function automatic int update_at(input int k);
    int n;
    n = -1;
    for (int i = 0; i < update_count; i++) begin
      if (close_of(i) <= k) begin
        n = i;
      end
    end
    return n;
  endfunction

  // Stimulus at the falling edge
  always @(negedge clk) begin
    int j;
    rst_n <= cycle >= 10;
    frm_block <= cycle >= frame_first && (cycle - frame_first) % BLOCK_CYCLES == 0;

    err_valid <= 1'b0;
    err_last <= 1'b0;
    for (int i = 0; i < update_count; i++) begin
      j = 191 - (close_of(i) - cycle) / 4;
      if (cycle <= close_of(i) && (close_of(i) - cycle) % 4 == 0 && j >= 0) begin
        err_valid <= 1'b1;
        err_i <= errors[i*192+j][31:16];
        err_q <= errors[i*192+j][15:0];
        err_last <= j == 191;
        err_beam <= updates[i][49:48];
        err_run <= updates[i][52];
        cfg_step <= updates[i][47:32];
      end
    end

    ch_valid <= 1'b0;
    for (int w = 0; w < write_count; w++) begin
      if (int'(writes[w][167:136]) == cycle) begin
        ch_valid <= 1'b1;
        ch_addr <= writes[w][135:128];
        ch_data <= writes[w][127:0];
      end
    end
  end

  // Behavioural capture memories behind the spectrum read path
  logic [31:0] sp_pending [32];

  always @(negedge clk) begin
    int n;
    if (sp_rd) begin
      n = update_at(cycle);
      sp_pending[(cycle + SP_ROUND_TRIP - 1) % 32] = {1'b1, 14'd0, 1'(n < 0), 2'(sp_beam), 7'(sp_addr), 7'(n < 0 ? 0 : n)};
      expect_that(n >= 0 && sp_beam == updates[n][49:48], "spectrum read of the wrong beam");
    end
    if (sp_pending[cycle % 32][31]) begin
      n = int'(sp_pending[cycle % 32][6:0]);
      sp_data <= capture[n*128 + int'(sp_pending[cycle % 32][13:7])];
      sp_pending[cycle % 32] = '0;
    end else begin
      sp_data <= 64'hdead_beef_dead_beef;
    end
  end

  // Weight words: order, data, beam and the beam's busy window
  int words_sent [MaxUpdates];
  int word_errors [MaxUpdates];
  int done_seen [MaxUpdates];
  int last_word_cycle = -10;

  always @(negedge clk) begin
    int n;
    int local_cycle;
    if (wt_valid) begin
      n = update_at(cycle);
      local_cycle = (cycle + WT_PIPE - frame_first - 1) % BLOCK_CYCLES;
      if (n < 0) begin
        expect_that(1'b0, "weight word without an update");
      end else begin
        expect_that(local_cycle < BEAM_WEIGHT_BUSY_FIRST || local_cycle > BEAM_WEIGHT_BUSY_LAST,
              $sformatf("weight word %0d lands in local cycle %0d", wt_addr, local_cycle));
        expect_that(wt_beam == updates[n][49:48], "weight word for the wrong beam");
        expect_that(int'(wt_addr) == words_sent[n], $sformatf("weight word %0d out of order", wt_addr));
        expect_that(words_sent[n] == 0 || last_word_cycle == cycle - 1, "gap between weight words");
        if (wt_data !== exp_weights[n*128 + int'(wt_addr)]) begin
          word_errors[n]++;
          if (word_errors[n] <= 4) begin
            $display("update %0d weight word %0d: %h, expected %h", n, wt_addr, wt_data,
                     exp_weights[n*128 + int'(wt_addr)]);
          end
        end
        words_sent[n]++;
        last_word_cycle = cycle;
      end
    end
    if (sts_update_done) begin
      n = update_at(cycle);
      expect_that(n >= 0 && words_sent[n] == 128 && last_word_cycle == cycle - 1, "update done before the last word");
      expect_that(n >= 0 && sts_update_beam == updates[n][49:48], "update done of the wrong beam");
      expect_that(n >= 0 && cycle - close_of(n) - 1 < 2 * BLOCK_CYCLES, "update longer than 1,536 cycles");
      if (n >= 0) begin
        done_seen[n]++;
        $display("update %0d beam %0d: window closed at %0d, done at u = %0d", n, updates[n][49:48], close_of(n),
                 cycle - close_of(n) - 1);
      end
    end
  end

  // Table writes must reach the memory within two cycles of the input register
  int table_write_cycle [256];

  always @(negedge clk) begin
    if (u_dut.u_chan_mem.ce && u_dut.u_chan_mem.we && rst_n) begin
      table_write_cycle[u_dut.u_chan_mem.addr] = cycle;
    end
    for (int w = 0; w < write_count; w++) begin
      if (int'(writes[w][167:136]) + 3 == cycle) begin
        expect_that(table_write_cycle[writes[w][135:128]] >= cycle - 1, "table write later than two cycles");
      end
    end
  end

  // Single-port memories and engine banks see one access a cycle
  always @(posedge clk) begin
    if (rst_n) begin
      expect_that(!(u_dut.u_error.write_request && (u_dut.u_error.load_start || u_dut.u_error.loading)),
            "error memory write and read in one cycle");
      expect_that(!(u_dut.u_chan.read_request && u_dut.u_chan.init_write), "table read during initialization");
      expect_that(!((u_dut.u_accumulate.read64_now || u_dut.u_accumulate.read_now)
              && (u_dut.u_accumulate.write_now || u_dut.u_accumulate.write64_now)), "tap read and write in one cycle");
      expect_that(!(u_dut.u_accumulate.init_request && u_dut.u_accumulate.update_request), "tap update during initialization");
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          expect_that($onehot0({u_dut.u_xform.read_enable[s][b], u_dut.u_xform.write_enable[s][b], u_dut.u_xform.load_enable[s][b]}),
                $sformatf("working bank %0d of set %0d has two accesses", b, s));
        end
      end
    end
  end

  // Initialization
  logic init_seen = 1'b0;

  always @(negedge clk) begin
    if (cycle > 12) begin
      expect_that(!$isunknown({sp_rd, wt_valid, sts_init_done, sts_update_done}), "control output unknown after reset");
    end
    if (sts_init_done) begin
      init_seen <= 1'b1;
    end
    if (init_seen && !sts_init_done) begin
      expect_that(1'b0, "init done fell");
    end
  end

  function automatic logic [33:0] tap_word(input int beam, input int t);
    case (beam)
      0: return u_dut.u_taps0.u_ram.mem[t];
      1: return u_dut.u_taps1.u_ram.mem[t];
      2: return u_dut.u_taps2.u_ram.mem[t];
      default: return u_dut.u_taps3.u_ram.mem[t];
    endcase
  endfunction

  initial begin
    string folder;
    int n;
    bit ok;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    update_count = int'(counts[0]);
    write_count = int'(counts[1]);
    frame_first = int'(counts[2]);
    $readmemh({folder, "/updates.hex"}, updates);
    $readmemh({folder, "/errors.hex"}, errors);
    $readmemh({folder, "/capture.hex"}, capture);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/exp_taps.hex"}, exp_taps);
    $readmemh({folder, "/exp_weights.hex"}, exp_weights);
    $readmemh({folder, "/exp_table.hex"}, exp_table);
    for (int i = 0; i < 32; i++) begin
      sp_pending[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      table_write_cycle[i] = -100;
    end

    // Unity everywhere after initialization
    wait (cycle == frame_first);
    check(sts_init_done, "init not done");
    ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < TAPS; t++) begin
        ok &= tap_word(b, t) === (t == 0 ? {17'd32768, 17'd0} : 34'd0);
      end
    end
    for (int a = 0; a < 256; a++) begin
      ok &= u_dut.u_chan_mem.u_ram.mem[a] === {4{32'h4000_0000}};
    end
    check(ok, "initial tap sets and table");

    // Each update's tap set, and its weights sent or not
    for (n = 0; n < update_count; n++) begin
      wait (cycle == close_of(n) + 1 + UPDATE_END_MAX + 4);
      ok = 1'b1;
      for (int t = 0; t < TAPS; t++) begin
        if (tap_word(updates[n][49:48], t) !== exp_taps[n*TAPS + t]) begin
          ok = 1'b0;
          $display("update %0d tap %0d: %h, expected %h", n, t, tap_word(updates[n][49:48], t), exp_taps[n*TAPS + t]);
        end
      end
      check(ok, $sformatf("tap set after update %0d", n));
      check(done_seen[n] == int'(updates[n][52]) && words_sent[n] == 128 * int'(updates[n][52]),
            $sformatf("update %0d sent %0d words and %0d done pulses", n, words_sent[n], done_seen[n]));
      check(word_errors[n] == 0, $sformatf("update %0d: %0d weight words differ", n, word_errors[n]));
    end

    ok = 1'b1;
    for (int a = 0; a < 256; a++) begin
      ok &= u_dut.u_chan_mem.u_ram.mem[a] === exp_table[a];
    end
    check(ok, "channel-estimate table after all writes");
    check(scan_out == '0, "scan outputs tied low");
    check(violations == 0, $sformatf("%0d monitor violations", violations));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

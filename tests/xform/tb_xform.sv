// Plays back the vectors of xform_vectors.py and compares every export, busy and the bank contents

module tb_xform;
  import fde_pkg::*;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_CHECKS = 256;
  localparam int WORD_W = 2 * DATA_W;

  typedef struct packed {
    logic                     rst_n;
    logic                     cmd_start;
    logic [1:0]               cmd_stage;
    logic                     cmd_inverse;
    logic                     cmd_scale;
    logic                     cmd_half;
    logic                     cmd_read_set;
    logic                     cmd_write;
    logic                     cmd_zero_low;
    logic [1:0]               cmd_products;
    logic [3:0]               load_valid;
    logic                     load_set;
    logic [3:0][7:0]          load_point;
    logic [3:0][WORD_W-1:0]   load_data;
    logic [3:0][2*COEF_W-1:0] coef_a;
    logic [3:0][2*COEF_W-1:0] coef_b;
    logic                     check_valid;
    logic                     check_set;
    logic [15:0]              check_id;
  } stim_t;

  typedef struct packed {
    logic                   checked;
    logic                   busy;
    logic                   pre_valid;
    logic [5:0]             pre_butterfly;
    logic [3:0][WORD_W-1:0] pre_data;
    logic                   out_valid;
    logic [5:0]             out_butterfly;
    logic [3:0][WORD_W-1:0] out_data;
  } expect_t;

  stim_t             stim [MAX_CYCLES];
  expect_t           expected [MAX_CYCLES];
  logic [WORD_W-1:0] banks [MAX_CHECKS * 256];

  logic                     clk = 1'b0;
  stim_t                    drive;
  logic                     busy;
  logic                     pre_valid;
  logic [5:0]               pre_butterfly;
  logic [3:0][WORD_W-1:0]   pre_data;
  logic                     out_valid;
  logic [5:0]               out_butterfly;
  logic [3:0][WORD_W-1:0]   out_data;

  always #0.5 clk = ~clk;

  fde_xform dut (
    .clk           (clk),
    .rst_n         (drive.rst_n),
    .scan_en       (1'b0),
    .cmd_start     (drive.cmd_start),
    .cmd_stage     (drive.cmd_stage),
    .cmd_inverse   (drive.cmd_inverse),
    .cmd_scale     (drive.cmd_scale),
    .cmd_half      (drive.cmd_half),
    .cmd_read_set  (drive.cmd_read_set),
    .cmd_write     (drive.cmd_write),
    .cmd_zero_low  (drive.cmd_zero_low),
    .cmd_products  (drive.cmd_products),
    .busy          (busy),
    .load_valid    (drive.load_valid),
    .load_set      (drive.load_set),
    .load_point    (drive.load_point),
    .load_data     (drive.load_data),
    .coef_a        (drive.coef_a),
    .coef_b        (drive.coef_b),
    .pre_valid     (pre_valid),
    .pre_butterfly (pre_butterfly),
    .pre_data      (pre_data),
    .out_valid     (out_valid),
    .out_butterfly (out_butterfly),
    .out_data      (out_data)
  );

  // Bank word of a point, read from the memory models
  function automatic logic [WORD_W-1:0] bank_word(input logic set, input logic [7:0] point);
    logic [1:0] bank;
    bank = point[7:6] + point[5:4] + point[3:2] + point[1:0];
    case ({set, bank})
      3'd0: return dut.u_bank_s0_b0.u_ram.mem[point[5:0]];
      3'd1: return dut.u_bank_s0_b1.u_ram.mem[point[5:0]];
      3'd2: return dut.u_bank_s0_b2.u_ram.mem[point[5:0]];
      3'd3: return dut.u_bank_s0_b3.u_ram.mem[point[5:0]];
      3'd4: return dut.u_bank_s1_b0.u_ram.mem[point[5:0]];
      3'd5: return dut.u_bank_s1_b1.u_ram.mem[point[5:0]];
      3'd6: return dut.u_bank_s1_b2.u_ram.mem[point[5:0]];
      default: return dut.u_bank_s1_b3.u_ram.mem[point[5:0]];
    endcase
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic compare(input string what, input int cycle, input logic [511:0] got, input logic [511:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, what, got, want);
      end
    end
  endtask

  initial begin
    string dir;
    int cycles;
    int file;
    expect_t want;

    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    file = $fopen({dir, "/cycles.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", cycles) != 1) begin
      $fatal(1, "cannot read %s/cycles.txt", dir);
    end
    $fclose(file);
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/expect.hex"}, expected);
    $readmemh({dir, "/banks.hex"}, banks);

    drive = stim[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      want = expected[cycle];
      if (want.checked) begin
        compare("busy", cycle, 512'(busy), 512'(want.busy));
        compare("pre_valid", cycle, 512'(pre_valid), 512'(want.pre_valid));
        compare("out_valid", cycle, 512'(out_valid), 512'(want.out_valid));
        if (want.pre_valid) begin
          compare("pre_butterfly", cycle, 512'(pre_butterfly), 512'(want.pre_butterfly));
          compare("pre_data", cycle, 512'(pre_data), 512'(want.pre_data));
        end
        if (want.out_valid) begin
          compare("out_butterfly", cycle, 512'(out_butterfly), 512'(want.out_butterfly));
          compare("out_data", cycle, 512'(out_data), 512'(want.out_data));
        end
      end
      if (stim[cycle].check_valid) begin
        for (int n = 0; n < 256; n++) begin
          compare($sformatf("set %0d point %0d", stim[cycle].check_set, n), cycle,
                  512'(bank_word(stim[cycle].check_set, 8'(n))), 512'(banks[stim[cycle].check_id * 256 + n]));
        end
      end
      drive = stim[cycle];
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fde_xform mismatches");
    end
    $finish;
  end

endmodule

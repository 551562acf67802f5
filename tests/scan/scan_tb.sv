`timescale 1ns/1ps

// Scan shift through every chain of the assembled netlist, from an unknown state. Each scan
// input gets its own pseudo-random stream, so that only the listed length and order match.
// Every scan output is compared in every cycle once its chain is full, and every listed flop
// in the last cycles. Each flop inverts, so a bit that has passed p flops is inverted p times.
module scan_tb;
  import scan_chain_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int EXTRA = 64;
  localparam int CYCLES = LONGEST + EXTRA;
  localparam int REPORTED = 3;

  logic                 clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic [PORTS-1:0]     scan_in = '0;
  wire  [PORTS-1:0]     scan_out;
  wire                  flop_qn [PORTS][LONGEST];

  logic                 sent [PORTS][CYCLES];
  logic [31:0]          stream [PORTS];
  int                   output_errors [PORTS];
  int                   flop_errors [PORTS];

  // Shift mode: both clocks at the scan period, resets released, functional inputs at 0
  fde_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .bin0_valid    (1'b0),
    .bin0_i        (16'd0),
    .bin0_q        (16'd0),
    .bout0_valid   (),
    .bout0_i       (),
    .bout0_q       (),
    .bin1_valid    (1'b0),
    .bin1_i        (16'd0),
    .bin1_q        (16'd0),
    .bout1_valid   (),
    .bout1_i       (),
    .bout1_q       (),
    .bin2_valid    (1'b0),
    .bin2_i        (16'd0),
    .bin2_q        (16'd0),
    .bout2_valid   (),
    .bout2_i       (),
    .bout2_q       (),
    .bin3_valid    (1'b0),
    .bin3_i        (16'd0),
    .bin3_q        (16'd0),
    .bout3_valid   (),
    .bout3_i       (),
    .bout3_q       (),
    .lpbk_valid    (1'b0),
    .lpbk_i        (16'd0),
    .lpbk_q        (16'd0),
    .lpbk_sel      (),
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flops u_flops (
    .qn (flop_qn)
  );

  always #(PERIOD / 2) clk = ~clk;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // After the rising edge of cycle `cycle`, the bit sent in cycle s has passed cycle - s + 1 flops
  task automatic check_outputs(int cycle);
    for (int port = 0; port < PORTS; port++) begin
      int length;
      logic expected;
      logic seen;
      length = CHAIN_LENGTH[port];
      if (cycle < length - 1) begin
        continue;
      end
      expected = sent[port][cycle - length + 1] ^ length[0];
      seen = scan_out[CHAIN_OUT[port]];
      if (seen !== expected) begin
        if (output_errors[port] < REPORTED) begin
          $display("FAIL %s: scan_out[%0d] is %b in cycle %0d, %b expected",
                   CHAIN_NAME[port], CHAIN_OUT[port], seen, cycle, expected);
        end
        output_errors[port]++;
      end
    end
  endtask

  task automatic check_flops(int cycle);
    for (int port = 0; port < PORTS; port++) begin
      for (int position = 0; position < CHAIN_LENGTH[port]; position++) begin
        logic expected;
        expected = sent[port][cycle - position] ^ ~position[0];
        if (flop_qn[port][position] !== expected) begin
          if (flop_errors[port] < REPORTED) begin
            $display("FAIL %s: flop %0d of %0d is %b in cycle %0d, %b expected",
                     CHAIN_NAME[port], position + 1, CHAIN_LENGTH[port], flop_qn[port][position],
                     cycle, expected);
          end
          flop_errors[port]++;
        end
      end
    end
  endtask

  initial begin
    int passed;
    int failed;

    for (int port = 0; port < PORTS; port++) begin
      stream[port] = 32'h9e37_79b9 * (port + 1);
      output_errors[port] = 0;
      flop_errors[port] = 0;
    end

    // New scan data goes in after each falling edge, and the outputs are read there too
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        stream[port] = xorshift(stream[port]);
        sent[port][cycle] = stream[port][0];
        scan_in[port] = stream[port][0];
      end
      @(posedge clk);
      @(negedge clk);
      check_outputs(cycle);
      if (cycle >= LONGEST - 1) begin
        check_flops(cycle);
      end
    end

    passed = 0;
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (output_errors[port] == 0 && flop_errors[port] == 0) begin
        $display("pass %s to scan_out[%0d]: %0d flops", CHAIN_NAME[port], CHAIN_OUT[port],
                 CHAIN_LENGTH[port]);
        passed++;
      end else begin
        $display("FAIL %s to scan_out[%0d]: %0d flops, %0d output and %0d flop mismatches",
                 CHAIN_NAME[port], CHAIN_OUT[port], CHAIN_LENGTH[port], output_errors[port],
                 flop_errors[port]);
        failed++;
      end
    end
    $display("scan shift: %0d chains shifted for %0d cycles of %0.0f ns", PORTS, CYCLES, PERIOD);
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

// Four-state reset run of fde_top. Every register and both resets start unknown, then rst_n
// and hresetn fall together in the first cycle and are held low for their minimum lengths.
// From each release on, no control output may be unknown, nor a beam output sample in a cycle
// in which its valid is 1. The streams and the loop-back carry pseudo-random samples from the
// start, and adaptation runs on every beam until each has had an update, so that the captures,
// the error memory and the weight sets have all been read. Every SRAM clock pin must be known
// from the release of rst_n on.
module xreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fde_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STEP = 12'h008;
  localparam logic [11:0] ALIGN = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] UPDATES = 12'h014;
  localparam logic [11:0] FRAME = 12'h018;

  localparam int OKAY = 0;

  // Minimum reset lengths of the interface description
  localparam realtime RST_MIN = 40ns;
  localparam realtime HRESET_MIN = 20ns;

  // The resets start unknown too, and fall between the first edges
  localparam realtime RESET_AT = 0.25ns;

  localparam int INIT_POLL_LIMIT = 100;
  localparam int UPDATE_BLOCK_LIMIT = 24;
  localparam int REPORTED = 5;
  localparam int SRAMS = 68;

  // Design
  logic                   rst_n = 1'bx;
  logic                   hresetn = 1'bx;
  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [3:0]             in_valid = '0;
  logic [15:0]            in_i [4];
  logic [15:0]            in_q [4];
  logic [3:0]             out_valid;
  logic [15:0]            out_i [4];
  logic [15:0]            out_q [4];
  logic                   lpbk_valid = 1'b0;
  logic [15:0]            lpbk_i = '0;
  logic [15:0]            lpbk_q = '0;
  logic [1:0]             lpbk_sel;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Clocks, as in the top-level testbench: hclk is offset, so the two never share an edge
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5ns clk = ~clk;

  initial begin
    #0.3ns;
    forever #1ns hclk = ~hclk;
  end

  // The design's own assertions are judged once the reset has reached every register
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    $asserton;
  end

  fde_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bin0_valid    (in_valid[0]),
    .bin0_i        (in_i[0]),
    .bin0_q        (in_q[0]),
    .bout0_valid   (out_valid[0]),
    .bout0_i       (out_i[0]),
    .bout0_q       (out_q[0]),
    .bin1_valid    (in_valid[1]),
    .bin1_i        (in_i[1]),
    .bin1_q        (in_q[1]),
    .bout1_valid   (out_valid[1]),
    .bout1_i       (out_i[1]),
    .bout1_q       (out_q[1]),
    .bin2_valid    (in_valid[2]),
    .bin2_i        (in_i[2]),
    .bin2_q        (in_q[2]),
    .bout2_valid   (out_valid[2]),
    .bout2_i       (out_i[2]),
    .bout2_q       (out_q[2]),
    .bin3_valid    (in_valid[3]),
    .bin3_i        (in_i[3]),
    .bin3_q        (in_q[3]),
    .bout3_valid   (out_valid[3]),
    .bout3_i       (out_i[3]),
    .bout3_q       (out_q[3]),
    .lpbk_valid    (lpbk_valid),
    .lpbk_i        (lpbk_i),
    .lpbk_q        (lpbk_q),
    .lpbk_sel      (lpbk_sel),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  fde_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Streams: one valid every four cycles, each beam at its own phase, the loop-back at phase 0
  logic [31:0] stream_state = 32'h1234_5679;
  int          stream_cycle = 0;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    for (int beam = 0; beam < 4; beam++) begin
      in_i[beam] = '0;
      in_q[beam] = '0;
    end
  end

  always @(negedge clk) begin
    for (int beam = 0; beam < 4; beam++) begin
      in_valid[beam] <= (stream_cycle % 4) == beam;
      if ((stream_cycle % 4) == beam) begin
        stream_state = xorshift(stream_state);
        in_i[beam] <= $signed(stream_state[31:16]) >>> 2;
        in_q[beam] <= $signed(stream_state[15:0]) >>> 2;
      end
    end
    lpbk_valid <= (stream_cycle % 4) == 0;
    if ((stream_cycle % 4) == 0) begin
      stream_state = xorshift(stream_state);
      lpbk_i <= $signed(stream_state[31:16]) >>> 2;
      lpbk_q <= $signed(stream_state[15:0]) >>> 2;
    end
    stream_cycle++;
  end

  // Checks, on the falling edges where the bench samples. The data buses and scan_out are
  // left out. In functional mode each scan output shows the last flop of its chain, often a
  // datapath register that the reset leaves unknown, as most are in the netlists at the release.
  bit          sample_released = 1'b0;
  bit          fabric_released = 1'b0;
  int          control_errors = 0;
  int          data_errors = 0;
  int          valid_samples = 0;
  int          sample_cycles = 0;
  int          sram_clocks = 0;
  int          sram_clock_errors = 0;
  int          fabric_cycles = 0;
  realtime     known_from [6];
  string       control_name [6] = '{"bout0_valid", "bout1_valid", "bout2_valid", "bout3_valid",
                                    "lpbk_sel", "ahb_hreadyout/ahb_hresp/ahb_hrdata"};

  initial begin
    foreach (known_from[index]) begin
      known_from[index] = -1;
    end
  end

  function automatic bit unknown(logic [31:0] value);
    return $isunknown(value);
  endfunction

  // First time at which an output is known for good
  task automatic note_known(int index, bit is_unknown);
    if (is_unknown) begin
      known_from[index] = -1;
    end else if (known_from[index] < 0) begin
      known_from[index] = $realtime;
    end
  endtask

  task automatic control_error(string what, string value);
    if (control_errors < REPORTED) begin
      $display("FAIL %0t ps: %s is %s after the reset", $realtime, what, value);
    end
    control_errors++;
  endtask

  always @(negedge clk) begin
    for (int beam = 0; beam < 4; beam++) begin
      note_known(beam, unknown(out_valid[beam]));
    end
    note_known(4, unknown(lpbk_sel));
    if (sample_released) begin
      sample_cycles++;
      for (int beam = 0; beam < 4; beam++) begin
        if (unknown(out_valid[beam])) begin
          control_error($sformatf("bout%0d_valid", beam), $sformatf("%b", out_valid[beam]));
        end else if (out_valid[beam]) begin
          valid_samples++;
          if (unknown({out_i[beam], out_q[beam]})) begin
            if (data_errors < REPORTED) begin
              $display("FAIL %0t ps: bout%0d_i/q is %h/%h with its valid at 1", $realtime, beam,
                       out_i[beam], out_q[beam]);
            end
            data_errors++;
          end
        end
      end
      if (unknown(lpbk_sel)) begin
        control_error("lpbk_sel", $sformatf("%b", lpbk_sel));
      end
    end
  end

  // ahb_hrdata is zero outside the last cycle of an OKAY read, so it is checked here too
  always @(negedge hclk) begin
    note_known(5, unknown({ahb_hreadyout, ahb_hresp}) || unknown(ahb_hrdata));
    if (fabric_released) begin
      fabric_cycles++;
      if (unknown(ahb_hreadyout)) begin
        control_error("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      end
      if (unknown(ahb_hresp)) begin
        control_error("ahb_hresp", $sformatf("%b", ahb_hresp));
      end
      if (unknown(ahb_hrdata)) begin
        control_error("ahb_hrdata", $sformatf("%h", ahb_hrdata));
      end
    end
  end

  // Register accesses that may get ERROR, which only the reset checks care about
  task automatic try_read(logic [11:0] addr, output int resp, output logic [31:0] data);
    u_ahb.access(addr, 1'b0, 3'd2, '0, resp, data);
  endtask

  function automatic bit every_beam_updated(logic [31:0] updates);
    return updates[7:0] != 0 && updates[15:8] != 0 && updates[23:16] != 0 && updates[31:24] != 0;
  endfunction

  // Checks of each domain start at its clock's first falling edge after its reset rises
  initial begin
    wait (hresetn === 1'b0);
    wait (hresetn === 1'b1);
    @(negedge hclk);
    fabric_released = 1'b1;
  end

  // Resets, then adaptation on every beam
  initial begin
    int          resp;
    logic [31:0] data;
    logic [31:0] updates;
    int          polls;
    int          failed;
    logic [31:0] control;
    logic [31:0] status;
    int          register_errors;
    realtime     release_at;

    #(RESET_AT);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(HRESET_MIN);
    hresetn = 1'b1;
    #(RST_MIN - HRESET_MIN);
    rst_n = 1'b1;
    release_at = $realtime;
    @(negedge clk);
    sample_released = 1'b1;

    polls = 0;
    do begin
      u_ahb.cycles(16);
      try_read(STATUS, resp, data);
      polls++;
    end while (!(resp == OKAY && data[0] === 1'b1) && polls < INIT_POLL_LIMIT);
    if (!(resp == OKAY && data[0] === 1'b1)) begin
      $error("initialization not done after %0d polls of STATUS", polls);
    end
    $display("xreset: initialization done %0.0f ns after the release of rst_n",
             $realtime - release_at);

    u_ahb.read(ID, data);

    // Control and status known after reset
    u_ahb.read(CTRL, control);
    u_ahb.read(STATUS, status);
    register_errors = 0;
    for (int index = 0; index < 32; index++) begin
      register_errors += $isunknown(control[index]) + $isunknown(status[index]);
    end
    $display("xreset: CTRL 0x%08h and STATUS 0x%08h read after reset", control, status);

    u_ahb.write(ALIGN, 32'd40);
    u_ahb.write(STEP, 32'd8192);
    u_ahb.write(CTRL, 32'hf);

    // Every beam's update count must move
    updates = '0;
    for (int block = 0; block < UPDATE_BLOCK_LIMIT; block++) begin
      repeat (BLOCK_CYCLES) @(negedge clk);
      u_ahb.read(UPDATES, updates);
      if (every_beam_updated(updates)) begin
        break;
      end
    end
    u_ahb.read(FRAME, data);
    $display("xreset: UPDATES 0x%08h at block %0d", updates, data[15:0]);
    if (!every_beam_updated(updates)) begin
      $error("not every beam was updated within %0d blocks", UPDATE_BLOCK_LIMIT);
    end

    // Two more blocks, so that the last weights are in use
    repeat (2 * BLOCK_CYCLES) @(negedge clk);

    for (int index = 0; index < 6; index++) begin
      if (known_from[index] < 0) begin
        $display("xreset: %s unknown at the end", control_name[index]);
      end else begin
        $display("xreset: %s known from %0.1f ns", control_name[index], known_from[index]);
      end
    end
    $display("xreset: resets fall at %0.2f ns, hresetn rises at %0.2f ns, rst_n at %0.2f ns",
             RESET_AT, RESET_AT + HRESET_MIN, release_at);
    $display("xreset: %0d clk and %0d hclk cycles checked, %0d output samples with valid",
             sample_cycles, fabric_cycles, valid_samples);
    failed = (control_errors > 0) + (data_errors > 0) + (sram_clocks != SRAMS || sram_clock_errors > 0)
             + (register_errors > 0);
    $display("xreset: %0d unknown control outputs, %0d unknown samples with valid", control_errors,
             data_errors);
    $display("xreset: %0d SRAM clocks watched of %0d, %0d unknown clock samples", sram_clocks, SRAMS,
             sram_clock_errors);
    $display("xreset: %0d unknown bits in CTRL and STATUS after reset", register_errors);
    $display("xreset: %0d passed, %0d failed", 4 - failed, failed);
    if (failed > 0) begin
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule

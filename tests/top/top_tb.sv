`timescale 1ns / 1ps

// fde_top glue test with partition stand-ins: AHB-Lite register access and
// every ERROR case, resets of either domain during an access, the frame at
// the partitions, stream latency, capture windows, the error stream,
// lpbk_sel and the status bits.
module top_tb;

  import fde_pkg::*;

  localparam real CLK_HALF = 0.5;
  localparam real HCLK_HALF = 1.0;
  localparam real RST_N_LOW = 40.0;
  localparam real HRESETN_LOW = 20.0;

  // Loop-back delay from the bout pins to the lpbk pins, in cycles
  parameter int LOOP_DELAY = 10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  logic [3:0]             bin_valid = '0;
  logic [3:0][15:0]       bin_i = '0;
  logic [3:0][15:0]       bin_q = '0;
  logic                   bout0_valid;
  logic                   bout1_valid;
  logic                   bout2_valid;
  logic                   bout3_valid;
  logic [15:0]            bout0_i;
  logic [15:0]            bout1_i;
  logic [15:0]            bout2_i;
  logic [15:0]            bout3_i;
  logic [15:0]            bout0_q;
  logic [15:0]            bout1_q;
  logic [15:0]            bout2_q;
  logic [15:0]            bout3_q;
  logic                   lpbk_valid = 1'b0;
  logic [15:0]            lpbk_i = '0;
  logic [15:0]            lpbk_q = '0;
  logic [1:0]             lpbk_sel;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bin0_valid    (bin_valid[0]),
    .bin0_i        (bin_i[0]),
    .bin0_q        (bin_q[0]),
    .bout0_valid   (bout0_valid),
    .bout0_i       (bout0_i),
    .bout0_q       (bout0_q),
    .bin1_valid    (bin_valid[1]),
    .bin1_i        (bin_i[1]),
    .bin1_q        (bin_q[1]),
    .bout1_valid   (bout1_valid),
    .bout1_i       (bout1_i),
    .bout1_q       (bout1_q),
    .bin2_valid    (bin_valid[2]),
    .bin2_i        (bin_i[2]),
    .bin2_q        (bin_q[2]),
    .bout2_valid   (bout2_valid),
    .bout2_i       (bout2_i),
    .bout2_q       (bout2_q),
    .bin3_valid    (bin_valid[3]),
    .bin3_i        (bin_i[3]),
    .bin3_q        (bin_q[3]),
    .bout3_valid   (bout3_valid),
    .bout3_i       (bout3_i),
    .bout3_q       (bout3_q),
    .lpbk_valid    (lpbk_valid),
    .lpbk_i        (lpbk_i),
    .lpbk_q        (lpbk_q),
    .lpbk_sel      (lpbk_sel),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int checks = 0;
  int disturb_time = -100000;
  int frame_time;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) begin
      $display("%t ERROR %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite master

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STEP = 12'h008;
  localparam logic [11:0] ALIGN = 12'h00c;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] UPDATES = 12'h014;
  localparam logic [11:0] FRAME = 12'h018;
  localparam logic [11:0] CH_DATA0 = 12'h020;
  localparam logic [11:0] CH_ADDR = 12'h030;
  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h01};

  logic bus_busy = 1'b0;
  logic data_phase_read = 1'b0;

  // Drive at the falling edge of hclk, look at the slave's registers there
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic response, output logic [31:0] rdata,
                            output int waits);
    logic first_error;
    bus_busy = 1'b1;
    waits = 0;
    @(negedge hclk);
    while (!ahb_hreadyout) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    data_phase_read = !write;
    first_error = 1'b0;
    while (!ahb_hreadyout && hresetn) begin
      if (ahb_hrdata != 0) fail("hrdata not zero in a wait state");
      first_error = ahb_hresp;
      if (!ahb_hresp && first_error) fail("ERROR first cycle not held");
      @(negedge hclk);
      waits++;
    end
    response = ahb_hresp;
    rdata = ahb_hrdata;
    if (response && !first_error && hresetn) fail("ERROR response without its first cycle");
    if ((response || write) && rdata != 0) fail("hrdata not zero outside an OKAY read");
    data_phase_read = 1'b0;
    bus_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata, input logic expect_error);
    logic response;
    logic [31:0] rdata;
    int waits;
    ahb_access(1'b1, address, wdata, 3'd2, response, rdata, waits);
    checks++;
    if (response != expect_error) fail($sformatf("write %h: response %0d, expected %0d", address, response, expect_error));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata, input logic expect_error);
    logic response;
    int waits;
    ahb_access(1'b0, address, 32'd0, 3'd2, response, rdata, waits);
    checks++;
    if (response != expect_error) fail($sformatf("read %h: response %0d, expected %0d", address, response, expect_error));
  endtask

  // ALIGN and CTRL writes, with the frame time on both sides of the access
  task automatic disturb_write(input logic [11:0] address, input logic [31:0] wdata);
    disturb_time = frame_time;
    if (address == ALIGN) align_write_time = frame_time;
    ahb_write(address, wdata, 1'b0);
    disturb_time = frame_time;
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    ahb_read(address, rdata, 1'b0);
    if (rdata !== expected) fail($sformatf("read %h: %h, expected %h", address, rdata, expected));
  endtask

  // hrdata is zero whenever no OKAY read completes
  logic bus_busy_before = 1'b0;

  always @(negedge hclk) begin
    if (!bus_busy && !bus_busy_before && ahb_hrdata != 0) fail("hrdata not zero while idle");
    bus_busy_before = bus_busy;
  end

  task automatic wait_init_done();
    logic [31:0] rdata;
    logic response;
    int waits;
    int tries;
    tries = 0;
    do begin
      ahb_access(1'b0, STATUS, 32'd0, 3'd2, response, rdata, waits);
      tries++;
    end while ((response || !rdata[0]) && tries < 2000);
    if (tries >= 2000) fail("INIT_DONE never read as 1");
  endtask

  // ---------------------------------------------------------------------
  // Frame time and streams

  int    cycle = 0;
  logic  frame_running;

  always @(negedge clk) begin
    cycle++;
  end

  assign frame_running = dut.u_frame.run;
  assign frame_time = 768 * int'(dut.u_frame.block) + int'(dut.u_frame.cycle);

  int          stream_phase [4] = '{3, 0, 1, 2};
  int          sequence_next [4] = '{1, 1, 1, 1};
  int          pin_cycle [4][65536];
  int          pin_offset [4][65536];
  logic [3:0]  stream_on = 4'b1111;
  int          drop_beam = -1;
  int          drop_count = 0;
  int          extra_beam = -1;
  int          latency_checked = 0;

  // Inputs change at the falling edge, so the pin cycle is the one whose
  // rising edge takes them
  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bin_valid[b] = 1'b0;
      bin_i[b] = 16'($urandom());
      bin_q[b] = 16'($urandom());
      if (stream_on[b] && (cycle % 4 == stream_phase[b])) begin
        if (b == drop_beam && drop_count > 0) begin
          drop_count--;
        end else begin
          int s;
          s = sequence_next[b];
          bin_valid[b] = 1'b1;
          bin_i[b] = {2'(b), 14'(s)};
          bin_q[b] = 16'(s * 7 + b);
          pin_cycle[b][s % 65536] = cycle;
          pin_offset[b][s % 65536] = (3 - int'(dut.u_frame.cycle[1:0])) & 3;
          sequence_next[b] = (s == 16383) ? 1 : s + 1;
        end
      end else if (b == extra_beam && (cycle % 4 == (stream_phase[b] + 2) % 4)) begin
        bin_valid[b] = 1'b1;
        extra_beam = -1;
      end
    end
  end

  // Outputs: latency from the bin pins to the bout pins
  logic [3:0]       out_valid;
  logic [3:0][15:0] out_i;
  logic [3:0][15:0] out_q;

  assign out_valid = {bout3_valid, bout2_valid, bout1_valid, bout0_valid};
  assign out_i = {bout3_i, bout2_i, bout1_i, bout0_i};
  assign out_q = {bout3_q, bout2_q, bout1_q, bout0_q};

  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (out_valid[b] && out_i[b] != 0) begin
        int s;
        s = int'(out_i[b][13:0]);
        if (int'(out_i[b][15:14]) != b || out_q[b] != 16'(s * 7 + b)) begin
          fail($sformatf("beam %0d output %h %h", b, out_i[b], out_q[b]));
        end else if (cycle - pin_cycle[b][s] != LATENCY_CYCLES + pin_offset[b][s]) begin
          fail($sformatf("beam %0d sample %0d latency %0d, expected %0d", b, s, cycle - pin_cycle[b][s],
                         LATENCY_CYCLES + pin_offset[b][s]));
        end else begin
          latency_checked++;
        end
      end
    end
  end

  // Loop-back: each beam's output pins LOOP_DELAY cycles later, through a
  // switch at the receiving end that lpbk_sel sets
  logic [3:0][32:0] loop_line [LOOP_DELAY];
  int               lpbk_drop = 0;

  always @(negedge clk) begin
    {lpbk_valid, lpbk_i, lpbk_q} = loop_line[LOOP_DELAY - 1][lpbk_sel];
    if (lpbk_drop > 0 && lpbk_valid) begin
      lpbk_valid = 1'b0;
      lpbk_drop--;
    end
    for (int k = LOOP_DELAY - 1; k > 0; k--) loop_line[k] = loop_line[k - 1];
    for (int b = 0; b < 4; b++) loop_line[0][b] = {out_valid[b], out_i[b], out_q[b]};
  end

  initial begin
    for (int k = 0; k < LOOP_DELAY; k++) loop_line[k] = '0;
  end

  // ---------------------------------------------------------------------
  // Windows: timing, error values, lpbk_sel

  int          align_value = 0;
  int          window_count = 0;
  int          window_zero = 0;
  int          window_run = 0;
  int          window_nonzero = 0;
  int          runs [4] = '{0, 0, 0, 0};
  int          skips_expected [4] = '{0, 0, 0, 0};
  logic [1:0]  previous_sel = '0;
  logic        windows_checked = 1'b0;
  logic [3:0]  skip_must = '0;
  logic [3:0]  skip_may = '0;
  int          align_write_time = -100000;

  // Frame time of a window's nominal end for the current ALIGN, or -1
  function automatic int window_block(input int close_time);
    int open_time;
    int g;
    open_time = close_time - 765;
    g = (open_time - TOP_WINDOW_FIRST - 4 * align_value) / 768;
    if (g < 0 || g % 2 != 0 || open_time != 768 * g + TOP_WINDOW_FIRST + 4 * align_value) return -1;
    return g;
  endfunction

  always @(negedge clk) begin
    if (!rst_n || !dut.core_rst_n) begin
      previous_sel = '0;
      window_nonzero = 0;
    end else begin
      if (dut.err_valid && (dut.err_i != 0 || dut.err_q != 0)) window_nonzero++;
      // lpbk_sel moves at nominal window ends only, to the next beam
      if (lpbk_sel != previous_sel && windows_checked && frame_time > disturb_time + 4000) begin
        int g;
        g = window_block(frame_time);
        if (g < 0) fail($sformatf("lpbk_sel changed at frame cycle %0d", frame_time));
        else if (lpbk_sel != 2'((g % 8) / 2 + 1)) fail($sformatf("lpbk_sel %0d after the window of block %0d", lpbk_sel, g));
      end
      if (dut.err_last) begin
        int g;
        int b;
        b = int'(dut.err_beam);
        g = window_block(frame_time);
        window_count++;
        // A window of a capture from before a write may follow the old ALIGN
        if (frame_time > disturb_time + 4000 || (g >= 0 && 768 * g > disturb_time + 100)) begin
          if (lpbk_sel != 2'(b + 1)) fail($sformatf("lpbk_sel %0d after the window of beam %0d", lpbk_sel, b));
        end
        if (g < 0 || g % 8 != 2 * b) begin
          if (windows_checked && frame_time > disturb_time + 4000) fail($sformatf("window of beam %0d ended at frame cycle %0d", b, frame_time));
        end else if (windows_checked && 768 * g > disturb_time + 100) begin
          // Capture after the last ALIGN or CTRL write: the window is valid
          if (window_nonzero != 0 && skips_expected[b] == 0) fail($sformatf("window of block %0d: %0d nonzero errors", g, window_nonzero));
          if (!dut.err_run && skips_expected[b] == 0) fail($sformatf("window of block %0d not run", g));
          window_zero++;
        end else if (windows_checked && 768 * g < disturb_time - 100 && frame_time > disturb_time + 100) begin
          // Capture in flight at the write: not run
          if (dut.err_run) fail($sformatf("window of block %0d run across a write", g));
          if (frame_time - 765 > align_write_time + 100) fail($sformatf("cancelled capture %0d streamed", g));
        end
        if (dut.err_run) begin
          runs[b]++;
          window_run++;
        end
        window_nonzero = 0;
      end
      previous_sel = lpbk_sel;
    end
  end

  // ---------------------------------------------------------------------
  // Sequence

  task automatic pulse_rst_n(input real low);
    rst_n = 1'b0;
    #(low);
    rst_n = 1'b1;
  endtask

  task automatic pulse_hresetn(input real low);
    hresetn = 1'b0;
    #(low);
    hresetn = 1'b1;
  endtask

  logic [31:0] value;
  logic [31:0] frame_before;
  logic        response;
  int          waits;
  int          blocks_now;
  int          pending_errors = 0;
  logic [31:0] step_value;

  initial begin
    // Both resets
    #(RST_N_LOW);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // First access as hresetn ends: the slave is still in reset
    ahb_access(1'b0, ID, 32'd0, 3'd2, response, value, waits);
    if (!response) fail("access in the first cycle after hresetn not ERROR");
    repeat (3) @(negedge hclk);

    // During initialization only ID answers
    ahb_check(ID, ID_VALUE);
    ahb_read(CTRL, value, 1'b1);
    ahb_write(CTRL, 32'h5, 1'b1);
    ahb_read(STATUS, value, 1'b1);
    if (frame_running) fail("frame runs before initialization");
    wait_init_done();
    $display("%t initialization done", $time);

    // Register access
    ahb_check(ID, ID_VALUE);
    ahb_check(CTRL, 32'h0);
    ahb_write(CTRL, 32'hffff_fff5, 1'b0);
    ahb_check(CTRL, 32'h5);
    ahb_write(STEP, 32'h1234_abcd, 1'b0);
    ahb_check(STEP, 32'h0000_abcd);
    ahb_write(ALIGN, 32'hffff_ffff, 1'b0);
    ahb_check(ALIGN, 32'h0000_01ff);
    for (int j = 0; j < 4; j++) begin
      ahb_write(CH_DATA0 + 12'(4 * j), 32'h1111_1111 * (j + 1) + 32'h0f0f_0000, 1'b0);
    end
    for (int j = 0; j < 4; j++) begin
      ahb_check(CH_DATA0 + 12'(4 * j), 32'h1111_1111 * (j + 1) + 32'h0f0f_0000);
    end
    ahb_write(CH_ADDR, 32'hffff_ff9b, 1'b0);
    ahb_read(CH_ADDR, value, 1'b1);
    repeat (4) @(negedge clk);
    if (dut.u_adapt.ch_writes != 1 || dut.u_adapt.last_ch_addr != 8'h9b
        || dut.u_adapt.last_ch_data != {32'h1111_1111 + 32'h0f0f_0000, 32'h2222_2222 + 32'h0f0f_0000,
                                        32'h3333_3333 + 32'h0f0f_0000, 32'h4444_4444 + 32'h0f0f_0000}) begin
      fail("channel-estimate write");
    end
    ahb_read(FRAME, frame_before, 1'b0);
    ahb_read(FRAME, value, 1'b0);
    if (value == frame_before && frame_before != 0) fail("FRAME does not count");

    // ERROR cases
    ahb_write(ID, 32'h0, 1'b1);
    ahb_write(UPDATES, 32'h0, 1'b1);
    ahb_write(FRAME, 32'h0, 1'b1);
    ahb_read(12'h01c, value, 1'b1);
    ahb_write(12'h01c, 32'h0, 1'b1);
    ahb_read(12'h034, value, 1'b1);
    ahb_read(12'hffc, value, 1'b1);
    ahb_write(12'h800, 32'h0, 1'b1);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_access(1'b0, CTRL, 32'd0, 3'(size), response, value, waits);
        checks++;
        if (!response) fail($sformatf("size %0d not ERROR", size));
        ahb_access(1'b1, STEP, 32'd7, 3'(size), response, value, waits);
        if (!response) fail($sformatf("write size %0d not ERROR", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1'b1, STEP + 12'(offset), 32'd9, 3'd2, response, value, waits);
      checks++;
      if (!response) fail("misaligned write not ERROR");
      ahb_access(1'b0, ID + 12'(offset), 32'd0, 3'd2, response, value, waits);
      if (!response) fail("misaligned read not ERROR");
    end
    ahb_check(STEP, 32'h0000_abcd);

    // IDLE and BUSY: zero-wait OKAY
    @(negedge hclk);
    for (int trans = 0; trans < 2; trans++) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'(trans);
      ahb_haddr = CTRL;
      ahb_hwrite = 1'b1;
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp) fail("IDLE or BUSY not a zero-wait OKAY");
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_check(CTRL, 32'h5);

    // Streams and windows: ALIGN for the loop-back delay, all beams enabled
    align_value = (LOOP_DELAY + TOP_OUT_FIRST - TOP_WINDOW_FIRST + 2 + 3) / 4;
    disturb_write(ALIGN, 32'(align_value));
    disturb_write(CTRL, 32'hf);
    windows_checked = 1'b1;
    blocks_now = int'(dut.u_frame.block);
    wait (int'(dut.u_frame.block) == blocks_now + 8);
    ahb_write(STATUS, 32'hffff_ffff, 1'b0);
    ahb_check(STATUS, 32'h1);
    blocks_now = int'(dut.u_frame.block);
    wait (int'(dut.u_frame.block) == blocks_now + 20);
    if (window_zero < 8) fail($sformatf("only %0d valid windows checked", window_zero));
    ahb_check(STATUS, 32'h1);
    ahb_check(UPDATES, {8'(runs[3]), 8'(runs[2]), 8'(runs[1]), 8'(runs[0])});

    // Loop-back valids lost in one window: SKIP and LPBK_MISSING
    wait (dut.err_last);
    @(negedge clk);
    begin
      int b;
      b = (int'(dut.lpbk_sel));
      wait (dut.err_valid && dut.err_beam == 2'(b));
      lpbk_drop = 2;
      skips_expected[b] = 1;
      wait (dut.err_last);
      @(negedge clk);
      ahb_read(STATUS, value, 1'b0);
      if (value[23:20] != 4'(1 << b) || !value[16]) fail($sformatf("STATUS %h after lost loop-back samples", value));
      skips_expected[b] = 0;
    end

    // Input irregularities: missing, off phase, relock
    drop_beam = 1;
    drop_count = 2;
    extra_beam = 2;
    repeat (200) @(negedge clk);
    stream_phase[3] = (stream_phase[3] + 1) % 4;
    repeat (200) @(negedge clk);
    ahb_read(STATUS, value, 1'b0);
    if (value[7:4] != 4'b1010 || value[11:8] != 4'b1100 || value[15:12] != 4'b1000) begin
      fail($sformatf("STATUS %h after input irregularities", value));
    end
    ahb_write(STATUS, 32'h00ff_fff0, 1'b0);
    ahb_check(STATUS, 32'h1);
    blocks_now = int'(dut.u_frame.block);
    wait (int'(dut.u_frame.block) == blocks_now + 10);
    ahb_check(UPDATES, {8'(runs[3]), 8'(runs[2]), 8'(runs[1]), 8'(runs[0])});

    // ALIGN write: every capture in flight is cancelled and, with its beam
    // enabled, sets SKIP
    skip_must = '0;
    skip_may = '0;
    for (int g = int'(dut.u_frame.block) - 8; g <= int'(dut.u_frame.block); g++) begin
      if (g >= 0 && g % 2 == 0) begin
        int close_time;
        close_time = 768 * g + TOP_WINDOW_FIRST + 4 * align_value + 765;
        if (768 * g < frame_time - 100 && close_time > frame_time + 200) skip_must[(g % 8) / 2] = 1'b1;
        else if (768 * g < frame_time + 200 && close_time > frame_time - 100) skip_may[(g % 8) / 2] = 1'b1;
      end
    end
    disturb_write(ALIGN, 32'(align_value));
    blocks_now = int'(dut.u_frame.block);
    wait (int'(dut.u_frame.block) == blocks_now + 12);
    ahb_read(STATUS, value, 1'b0);
    if (skip_must == 0 || (value[23:20] & skip_must) != skip_must || (value[23:20] & ~(skip_must | skip_may)) != 0) begin
      fail($sformatf("STATUS %h after an ALIGN write, captures in flight %b", value, skip_must));
    end
    ahb_write(STATUS, 32'h00f0_0000, 1'b0);
    // ALIGN moved by 256 and back: the first windows after the return run
    // with the loop-back of their own beam
    windows_checked = 1'b0;
    disturb_write(ALIGN, 32'((align_value + 256) % 512));
    align_value = (align_value + 256) % 512;
    blocks_now = int'(dut.u_frame.block);
    wait (int'(dut.u_frame.block) == blocks_now + 9);
    window_zero = 0;
    // Written 1,168 cycles into an even block: with ALIGN 259 before, the
    // old window of the capture four blocks back is then open, and the new
    // start of the capture two blocks back falls into it and is dropped
    wait (dut.u_frame.block[0] && dut.u_frame.cycle == 10'd400);
    align_value = (align_value + 256) % 512;
    disturb_write(ALIGN, 32'(align_value));
    windows_checked = 1'b1;
    blocks_now = int'(dut.u_frame.block);
    wait (int'(dut.u_frame.block) == blocks_now + 12);
    if (window_zero < 3) fail($sformatf("only %0d valid windows after an ALIGN return", window_zero));
    ahb_write(STATUS, 32'h00f0_0000, 1'b0);

    $display("%t streams: %0d windows, %0d checked valid, %0d run, %0d latencies", $time, window_count,
             window_zero, window_run, latency_checked);

    // rst_n during a pending write, in each cycle of the access
    for (int k = 0; k < 10; k++) begin
      real done_time;
      real reset_time;
      windows_checked = 1'b0;
      fork
        begin
          ahb_access(1'b1, CTRL, 32'ha, 3'd2, response, value, waits);
          done_time = $realtime;
        end
        begin
          #(1.7 * k);
          pulse_rst_n(RST_N_LOW);
        end
        begin
          // Pending means pending at the first rising edge of hclk that
          // sees the synchronized reset, one cycle after it falls
          @(negedge dut.sample_rst_h_n);
          reset_time = $realtime + 2 * HCLK_HALF;
        end
      join
      checks++;
      if (done_time > reset_time && !response) fail($sformatf("write pending at rst_n (%0d) not ERROR", k));
      if (done_time > reset_time) pending_errors++;
      $display("rst_n at %0d: response %0d, %.1f ns", k, response, done_time - reset_time);
      // An access in the first cycle after rst_n ends
      ahb_read(CTRL, value, 1'b1);
      wait_init_done();
      ahb_check(CTRL, 32'h0);
      if (dut.u_adapt.ch_writes != 0) fail("channel write after rst_n");
    end
    if (pending_errors < 6) fail("too few writes pending at rst_n");

    // hresetn alone during an access: the streams go on
    disturb_write(ALIGN, 32'(align_value));
    disturb_write(CTRL, 32'hf);
    windows_checked = 1'b1;
    ahb_read(STEP, step_value, 1'b0);
    for (int k = 0; k < 10; k++) begin
      blocks_now = int'(dut.u_frame.block);
      fork
        ahb_access(1'b1, STEP, 32'h100 + k, 3'd2, response, value, waits);
        begin
          repeat (1 + k) @(negedge hclk);
          #(0.17 * k);
          pulse_hresetn(HRESETN_LOW);
        end
      join
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      // Address phase in the first cycle after the synchronizer releases
      wait (dut.fabric_rst_n);
      ahb_read(STEP, value, 1'b0);
      if (value != 32'h100 + k && value != step_value) fail($sformatf("STEP %h after hresetn", value));
      step_value = value;
      if (int'(dut.u_frame.block) < blocks_now) fail("frame restarted by hresetn");
    end
    blocks_now = int'(dut.u_frame.block);
    wait (int'(dut.u_frame.block) == blocks_now + 12);
    ahb_check(CTRL, 32'hf);

    // Stand-in checks
    for (int b = 0; b < 4; b++) begin
      int beam_errors;
      int beam_first;
      int beam_mask;
      case (b)
        0: begin beam_errors = dut.u_beam0.errors; beam_first = dut.u_beam0.first_block_cycle; beam_mask = dut.u_beam0.capture_mask; end
        1: begin beam_errors = dut.u_beam1.errors; beam_first = dut.u_beam1.first_block_cycle; beam_mask = dut.u_beam1.capture_mask; end
        2: begin beam_errors = dut.u_beam2.errors; beam_first = dut.u_beam2.first_block_cycle; beam_mask = dut.u_beam2.capture_mask; end
        default: begin beam_errors = dut.u_beam3.errors; beam_first = dut.u_beam3.first_block_cycle; beam_mask = dut.u_beam3.capture_mask; end
      endcase
      if (beam_errors != 0) fail($sformatf("beam %0d stand-in: %0d errors", b, beam_errors));
      if (beam_first != dut.u_adapt.first_block_cycle) fail($sformatf("beam %0d first block strobe at %0d, adaptation at %0d",
                                                                       b, beam_first, dut.u_adapt.first_block_cycle));
      if (beam_mask != (1 << (2 * b))) fail($sformatf("beam %0d captured blocks %b", b, beam_mask));
    end
    if (dut.u_adapt.errors != 0) fail($sformatf("adaptation stand-in: %0d errors", dut.u_adapt.errors));
    if (dut.u_adapt.sp_checked < 100) fail("too few spectrum reads checked");

    $display("top: %0d register checks, %0d windows, %0d latencies, %0d spectrum reads, %0d errors",
             checks, window_count, latency_checked, dut.u_adapt.sp_checked, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "top failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #3_000_000;
    $display("0 passed, 1 failed");
    $fatal(1, "top: timeout");
  end

endmodule

// Top-level testbench of fde_top, one run per +test=NAME
module fde_tb;

  import fde_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STEP = 12'h008;
  localparam logic [11:0] ALIGN = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] UPDATES = 12'h014;
  localparam logic [11:0] FRAME = 12'h018;
  localparam logic [11:0] CH_DATA0 = 12'h020;
  localparam logic [11:0] CH_ADDR = 12'h030;
  localparam logic [11:0] ERR_ENERGY0 = 12'h040;

  localparam logic [31:0] ID_VALUE = {16'h4644, 8'(COEF_W), 8'h03};
  localparam logic [31:0] MARK_SAMPLE = {16'sd16000, -16'sd16000};

  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // CTRL and STATUS fields of the loop-back relock stop
  localparam logic [31:0] CTRL_RESET = 32'h10;
  localparam logic [31:0] RELOCK_STOP = 32'h10;
  localparam logic [31:0] LPBK_RELOCK = 32'h4_0000;
  localparam logic [31:0] ADAPT_STOP = 32'h8_0000;

  // Minimum reset lengths of the interface description, in ns
  localparam real RST_MIN_NS = 40.0;
  localparam real HRESET_MIN_NS = 20.0;

  // Words of a scenario's param.hex
  localparam int P_VERSION = 0;
  localparam int P_OUTPUTS = 1;
  localparam int P_ENTRIES = 2;
  localparam int P_IN_BASE = 3;
  localparam int P_LB_BASE = 4;
  localparam int P_DELAY = 5;
  localparam int P_EVENTS = 6;
  localparam int P_LB_EVENTS = 7;
  localparam int P_END = 8;
  localparam int P_FIRST_OUT = 9;
  localparam int P_ADAPT_BEAMS = 10;
  localparam int P_CONVERGE_DB = 11;
  localparam int P_POLL = 12;
  localparam int P_UPDATE_MAX = 13;
  localparam int P_PHASE_BEAM = 14;
  localparam int P_PHASE_SHIFT = 15;
  localparam int P_PRE_VALIDS = 16;
  localparam int P_BASE_BLOCK = 17;
  localparam int P_RESTART = 18;
  localparam int P_WINDOWS = 19;
  localparam int P_TAPS = 20;
  localparam int P_ENERGY_LOAD = 44;
  localparam int PARAMS = 64;

  localparam int EVENT_MAX = 2048;
  localparam int UPDATE_MAX = 64;
  localparam int WINDOW_MAX = 256;
  localparam int RECORD_MAX = 128;

  // Frame cycle of the cycle after edge 0, which loads the first output valid
  localparam int FRAME_OF_EDGE0 = TOP_OUT_FIRST - 2 * BLOCK_CYCLES;

  //--------------------------------------------------------------------------
  // Clocks

  // clk runs at +period_ns (1.0 ns by default). hclk runs at +hclk_period_ns, and without it at
  // twice the clk period. The specification's clocks are hclk at 2.0 ns against clk at 1.0 ns or
  // 0.909 ns, so the bench takes hclk from 2.0 to 2.0 / 0.909 clk periods and refuses any other
  // ratio: the checks below are stated for that range.
  localparam real HCLK_RATIO_MIN = 2.0;
  localparam real HCLK_RATIO_MAX = 2.0 / 0.909;

  real clk_period = 1.0;
  real hclk_period = 2.0;
  bit  hclk_given = 1'b0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint now = 0;

  function automatic longint gcd(input longint a, input longint b);
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // The clocks' half periods and hclk's offset on the 1 ps grid of the simulation. clk has edges
  // at multiples of its half period and hclk at the offset plus multiples of its own, so the two
  // share an edge exactly when the greatest common divisor of the half periods divides the
  // offset.
  function automatic bit edges_can_meet(input real clk_ns, input real hclk_ns);
    longint clk_half;
    longint hclk_half;
    longint offset;
    clk_half = longint'(clk_ns * 500.0);
    hclk_half = longint'(hclk_ns * 500.0);
    offset = longint'(clk_ns * 300.0);
    return offset % gcd(clk_half, hclk_half) == 0;
  endfunction

  initial begin
    real ratio;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      hclk_period = 2.0 * clk_period;
    end
    if ($value$plusargs("hclk_period_ns=%f", hclk_period)) begin
      hclk_given = 1'b1;
    end
    ratio = hclk_period / clk_period;
    if (ratio < HCLK_RATIO_MIN - 1.0e-9 || ratio > HCLK_RATIO_MAX + 1.0e-9) begin
      $display("BENCH FAIL: hclk at %.3f ns is %.4f clk periods of %.3f ns; the bench runs from %.4f to %.4f",
               hclk_period, ratio, clk_period, HCLK_RATIO_MIN, HCLK_RATIO_MAX);
      $fatal(1, "clock ratio refused");
    end
    if (edges_can_meet(clk_period, hclk_period)) begin
      $display("BENCH FAIL: hclk at %.3f ns and clk at %.3f ns would share edges", hclk_period,
               clk_period);
      $fatal(1, "clock ratio refused");
    end
  end

  always #(clk_period / 2.0) clk = ~clk;

  // The fabric clock starts 0.3 clk periods after clk; with the ratios that
  // the bench takes, the two never share an edge
  initial begin
    #(0.3 * clk_period);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // Each clock's last edge and half period as simulated; an edge of one at the time of an edge
  // of the other fails the run
  realtime clk_edge_at = 0.0;
  realtime hclk_edge_at = 0.0;
  realtime clk_half = 0.0;
  realtime hclk_half = 0.0;
  int      hclk_edges = 0;

  // Both start at time 0 without an edge; a simulator may still wake these
  // processes then, so time 0 counts for neither
  always @(clk) begin
    if ($realtime > 0.0) begin
      clk_half = $realtime - clk_edge_at;
      clk_edge_at = $realtime;
      if (hclk_edges > 0 && hclk_edge_at == clk_edge_at) begin
        $error("clk and hclk share an edge at %.3f ns", $realtime);
      end
    end
  end

  always @(hclk) begin
    if ($realtime > 0.0) begin
      if (hclk_edges > 0) begin
        hclk_half = $realtime - hclk_edge_at;
      end
      hclk_edges++;
      hclk_edge_at = $realtime;
      if (clk_edge_at == hclk_edge_at) begin
        $error("clk and hclk share an edge at %.3f ns", $realtime);
      end
    end
  end

  // Time from now to the nearest edge of a clock with the given last edge and half period. If
  // that clock has an edge now that its process has not yet seen, the result is zero too.
  function automatic realtime edge_distance(input realtime last, input realtime half);
    realtime since;
    since = $realtime - last;
    return (since < half - since) ? since : half - since;
  endfunction

  // An input change timed from one clock is moved on, in steps of 2% of a clk period, until it is
  // that far from every edge of both clocks. At twice the clk period the bench's changes are at
  // least 5% of a clk period from every edge, so none moves.
  task automatic clear_of_edges();
    realtime margin;
    margin = 0.02 * clk_period;
    for (int step = 0; step < 16; step++) begin
      if (hclk_edges < 2 ||
          (edge_distance(clk_edge_at, clk_half) >= margin &&
           edge_distance(hclk_edge_at, hclk_half) >= margin)) begin
        return;
      end
      #(margin);
    end
    $error("no time clear of the edges of clk and hclk near %.3f ns", $realtime);
  endtask

  // The design's own assertions are judged only once the first reset has
  // reached every register: from a random start state they would fire on the
  // first edges, before the reset has acted.
  initial begin
    $assertoff;
    wait (rst_n === 1'b1);
    $asserton;
  end

  // Rising edges of clk; read on the falling edge, now is the last one's number
  always @(posedge clk) now <= now + 1;

  //--------------------------------------------------------------------------
  // Design

  logic                   rst_n = 1'b0;
  logic                   hresetn = 1'b0;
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
  logic [3:0]             in_valid;
  logic [15:0]            in_i [4];
  logic [15:0]            in_q [4];
  logic [3:0]             out_valid;
  logic [15:0]            out_i [4];
  logic [15:0]            out_q [4];
  logic                   lpbk_valid;
  logic [15:0]            lpbk_i;
  logic [15:0]            lpbk_q;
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

  fde_tb_source u_source (
    .clk    (clk),
    .now    (now),
    .valid  (in_valid),
    .data_i (in_i),
    .data_q (in_q)
  );

  fde_tb_sink u_sink (
    .clk    (clk),
    .now    (now),
    .valid  (out_valid),
    .data_i (out_i),
    .data_q (out_q)
  );

  fde_tb_txchain u_chain (
    .clk        (clk),
    .now        (now),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .sel        (lpbk_sel),
    .lpbk_valid (lpbk_valid),
    .lpbk_i     (lpbk_i),
    .lpbk_q     (lpbk_q)
  );

  //--------------------------------------------------------------------------
  // Run state

  string       test_name;
  string       vector_dir;
  logic [31:0] param [PARAMS];
  logic [127:0] event_word [EVENT_MAX];
  int          event_total = 0;
  bit          have_vectors = 1'b0;

  // Windows of the scenario: [63] loads ERR_ENERGY, [61:60] beam, [59:32]
  // edge of the last window slot, [31:0] register value after the window
  logic [63:0] window_word [WINDOW_MAX];
  int          window_total = 0;

  // Reads whose answering cycle is worked out at the end of the run: the
  // frame cycle in which the hclk edge took the address phase, and the data
  int          record_total = 0;
  logic [11:0] record_addr [RECORD_MAX];
  longint      record_cycle [RECORD_MAX];
  logic [31:0] record_data [RECORD_MAX];

  longint      release_edge = 0;
  longint      t0 = -1;
  int          init_errors = 0;

  // UPDATES polling
  int          poll_interval = 0;
  longint      last_poll = 0;
  logic [31:0] last_updates = '0;
  int          update_count [4];
  longint      update_edge [4][UPDATE_MAX];

  // Register test values and addresses outside the map
  logic [31:0] value_list [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
  logic [11:0] outside [9] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h054, 12'h100,
                               12'h800, 12'hFFC};

  // Figures
  int          figure_latency = 0;
  int          figure_update_blocks = 0;

  //--------------------------------------------------------------------------
  // Sample-domain reset: no output valid while rst_n is low, after the reset
  // has passed the registered reset of the partitions

  int reset_low_edges = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges > 8 && out_valid != 4'b0000) begin
        $error("bout valid 0x%h while rst_n has been low for %0d cycles", out_valid,
               reset_low_edges);
      end
    end else begin
      reset_low_edges = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Vectors

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_vectors(input string name);
    string path;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "tb/vectors";
    end
    vector_dir = {vector_dir, "/", name};
    path = {vector_dir, "/param.hex"};
    for (int k = 0; k < PARAMS; k++) begin
      param[k] = '0;
    end
    if (!file_exists(path)) begin
      $error("vectors %s are missing (run model/scenarios.py)", path);
      return;
    end
    $readmemh(path, param);
    if (param[P_VERSION] != 2) begin
      $error("%s: format %0d, the bench reads format 2", path, param[P_VERSION]);
    end
    for (int b = 0; b < 4; b++) begin
      u_source.load(b, $sformatf("%s/in%0d.hex", vector_dir, b), int'(param[P_ENTRIES]));
      if (param[P_OUTPUTS] > 0) begin
        u_sink.load(b, $sformatf("%s/exp%0d.hex", vector_dir, b), int'(param[P_OUTPUTS]));
      end
      for (int k = 0; k < 3; k++) begin
        u_chain.tap_re[b][k] = $signed(param[P_TAPS + 6 * b + 2 * k]);
        u_chain.tap_im[b][k] = $signed(param[P_TAPS + 6 * b + 2 * k + 1]);
      end
    end
    u_chain.delay = int'(param[P_DELAY]);
    u_chain.base = int'(param[P_LB_BASE]);
    u_chain.load_events({vector_dir, "/lbev.hex"}, int'(param[P_LB_EVENTS]));
    event_total = int'(param[P_EVENTS]);
    if (event_total > EVENT_MAX) begin
      $error("%s: %0d register events, more than %0d", path, event_total, EVENT_MAX);
      event_total = EVENT_MAX;
    end
    if (event_total > 0) begin
      $readmemh({vector_dir, "/ahb.hex"}, event_word, 0, event_total - 1);
    end
    window_total = int'(param[P_WINDOWS]);
    if (window_total > WINDOW_MAX) begin
      $error("%s: %0d windows, more than %0d", path, window_total, WINDOW_MAX);
      window_total = WINDOW_MAX;
    end
    if (window_total > 0) begin
      $readmemh({vector_dir, "/energy.hex"}, window_word, 0, window_total - 1);
    end
    if (param[P_IN_BASE] < 2 || param[P_LB_BASE] < 2) begin
      $error("%s: streams must start at least 2 cycles after the first output", path);
    end
    have_vectors = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic wait_ns(input real ns);
    #(ns * 1.0ns);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if ($realtime < time_ns) begin
      #(time_ns - $realtime);
    end
  endtask

  // Origin of the run's cycle numbers: the first rising edge with rst_n high
  task automatic rst_released();
    @(posedge clk);
    @(negedge clk);
    release_edge = now;
    t0 = -1;
    u_sink.arm();
    u_chain.arm();
  endtask

  // Release rst_n between two rising edges of clk
  task automatic release_rst();
    @(negedge clk);
    #(clk_period / 4.0);
    clear_of_edges();
    rst_n = 1'b1;
    rst_released();
  endtask

  task automatic assert_rst();
    rst_n = 1'b0;
    u_sink.disarm();
    u_chain.disarm();
  endtask

  // Resets change 0.15 hclk periods after a falling edge of hclk (moved on
  // where that is near an edge of clk), so an access started at that edge is
  // sampled by the first rising edge after a release. A reset lasts whole
  // hclk periods and at least the length asked for, at any clock ratio.
  task automatic assert_resets(input bit sample, input bit fabric, output real asserted);
    @(negedge hclk);
    #(0.15 * hclk_period);
    clear_of_edges();
    if (sample) begin
      assert_rst();
    end
    if (fabric) begin
      hresetn = 1'b0;
    end
    asserted = $realtime;
  endtask

  task automatic release_with_access(input real asserted, input real length, input bit sample,
                                     input bit fabric, input logic [11:0] addr,
                                     input logic write, input logic [31:0] wdata,
                                     output int resp, output logic [31:0] rdata);
    wait_until_ns(asserted + length - 0.3 * hclk_period);
    // The release comes 0.15 hclk periods after the next falling edge of
    // hclk; where that would end the reset early, one hclk period later
    if (hclk_edge_at + hclk_half * (hclk ? 1.0 : 2.0) + 0.15 * hclk_period <
        asserted + length - 1.0e-6) begin
      @(negedge hclk);
    end
    fork
      u_ahb.access(addr, write, 3'd2, wdata, resp, rdata);
      begin
        @(negedge hclk);
        #(0.15 * hclk_period);
        clear_of_edges();
        if ($realtime < asserted + length - 1.0e-6) begin
          $error("reset released %.3f ns after it was asserted, shorter than %.1f ns",
                 $realtime - asserted, length);
        end
        if (sample) begin
          rst_n = 1'b1;
        end
        if (fabric) begin
          hresetn = 1'b1;
        end
        if (sample) begin
          rst_released();
        end
      end
    join
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_ns(RST_MIN_NS / 2.0);
    hresetn = 1'b1;
    wait_ns(RST_MIN_NS / 2.0);
    release_rst();
  endtask

  // Poll STATUS until INIT_DONE reads 1; the accesses before get ERROR
  task automatic wait_init();
    int resp;
    logic [31:0] data;
    init_errors = 0;
    for (int tries = 0; tries < 400; tries++) begin
      u_ahb.access(STATUS, 1'b0, 3'd2, '0, resp, data);
      if (resp == OKAY) begin
        if (!data[0]) begin
          $error("STATUS read OKAY with INIT_DONE 0 (0x%08h)", data);
        end
        return;
      end
      init_errors++;
    end
    $error("INIT_DONE not reached within 400 register reads after rst_n");
  endtask

  // First output valid after the release of rst_n
  task automatic wait_t0();
    while (u_sink.first_edge[0] < 0) begin
      @(negedge clk);
      if (now - release_edge > 20000) begin
        $error("no output valid within 20000 cycles of the release of rst_n");
        return;
      end
    end
    t0 = u_sink.first_edge[0];
    for (int b = 1; b < 4; b++) begin
      if (u_sink.first_edge[b] != t0) begin
        $error("beam %0d starts its outputs at cycle %0d, beam 0 at %0d", b,
               u_sink.first_edge[b] - release_edge, t0 - release_edge);
      end
    end
    if (have_vectors && param[P_FIRST_OUT] != 0 && t0 - release_edge != param[P_FIRST_OUT]) begin
      $error("first output valid %0d cycles after the release of rst_n, the model gives %0d",
             t0 - release_edge, param[P_FIRST_OUT]);
    end
  endtask

  // Streams and loop-back of the loaded scenario, timed from the first output
  task automatic start_streams();
    longint first;
    first = t0 + longint'(param[P_IN_BASE]);
    if (param[P_LB_BASE] < param[P_IN_BASE]) begin
      first = t0 + longint'(param[P_LB_BASE]);
    end
    if (now >= first - 1) begin
      $error("the streams start %0d cycles after the first output, later than planned",
             now - t0);
    end
    u_source.play(t0 + longint'(param[P_IN_BASE]));
    u_chain.start(t0);
  endtask

  //--------------------------------------------------------------------------
  // Register helpers

  task automatic check_reset_values(input string when);
    u_ahb.read_expect(ID, ID_VALUE, '1, when);
    u_ahb.read_expect(CTRL, CTRL_RESET, '1, when);
    u_ahb.read_expect(STEP, 32'h0, '1, when);
    u_ahb.read_expect(ALIGN, 32'h0, '1, when);
    u_ahb.read_expect(UPDATES, 32'h0, '1, when);
    u_ahb.read_expect(STATUS, 32'h1, '1, when);
    for (int j = 0; j < 4; j++) begin
      u_ahb.read_expect(CH_DATA0 + 12'(4 * j), 32'h0, '1, when);
    end
    for (int b = 0; b < 4; b++) begin
      u_ahb.read_expect(ERR_ENERGY0 + 12'(4 * b), 32'h0, '1, when);
    end
  endtask

  task automatic poll_updates();
    logic [31:0] data;
    int delta;
    u_ahb.read(UPDATES, data);
    last_poll = now;
    for (int b = 0; b < 4; b++) begin
      delta = int'(data[8*b +: 8] - last_updates[8*b +: 8]) & 255;
      for (int k = 0; k < delta; k++) begin
        if (update_count[b] < UPDATE_MAX) begin
          update_edge[b][update_count[b]] = now;
        end
        update_count[b]++;
      end
    end
    last_updates = data;
  endtask

  task automatic poll_if_due(input longint deadline);
    if (poll_interval > 0 && now >= last_poll + poll_interval && now + 40 < deadline) begin
      poll_updates();
    end
  endtask

  // Writes issued as soon as INIT_DONE reads 1, before the first output
  task automatic run_early_events();
    for (int e = 0; e < event_total; e++) begin
      if (event_word[e][127:120] == 8'd3) begin
        u_ahb.write(event_word[e][75:64], event_word[e][63:32]);
      end
    end
  endtask

  // Register events of the scenario, then polling until the last edge. A
  // pass cut short by a reset ends at that edge and skips the later events.
  task automatic run_events(input longint last_edge);
    logic [7:0] kind;
    longint at;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    longint target;
    longint finish;
    bit cut;
    finish = t0 + last_edge;
    cut = last_edge < longint'(param[P_END]);
    for (int e = 0; e < event_total; e++) begin
      kind = event_word[e][127:120];
      at = longint'(event_word[e][119:96]);
      addr = event_word[e][75:64];
      data = event_word[e][63:32];
      mask = event_word[e][31:0];
      if (kind == 8'd3) begin
        continue;
      end
      if (cut && (at >= last_edge || now + 256 >= finish)) begin
        break;
      end
      if (at != 0) begin
        target = t0 + at;
        if (now > target + 256) begin
          $error("register event %0d is due at cycle %0d after the first output but starts at %0d",
                 e, at, now - t0);
        end
        while (now < target) begin
          poll_if_due(target);
          if (now < target) begin
            @(negedge clk);
          end
        end
      end else begin
        poll_if_due(now + 1000);
      end
      case (kind)
        8'd1: begin
          u_ahb.write(addr, data);
          if (at != 0) begin
            check_write_lag(e, target);
          end
        end
        8'd2: u_ahb.read_expect(addr, data, mask,
                                $sformatf("register event %0d at cycle %0d", e, now - t0));
        8'd4: recorded_read(addr);
        8'd5: fabric_reset();
        default: $error("register event %0d has kind %0d", e, kind);
      endcase
    end
    while (now < finish) begin
      poll_if_due(finish);
      @(negedge clk);
    end
  endtask

  // The vectors let a timed write land anywhere from WRITE_DELAY -
  // WRITE_MARGIN to WRITE_DELAY + WRITE_MARGIN cycles after its cycle (the
  // model's assumption, model/scenarios.py). A write takes effect before its
  // OKAY, so at any clock ratio the OKAY must come within the upper bound.
  // Writes issued back to back take more clk cycles where hclk is slower
  // against clk, and can fall behind their schedule.
  localparam int WRITE_DELAY = 12;
  localparam int WRITE_MARGIN = 64;
  longint write_lag_max = 0;
  int     timed_writes = 0;

  task automatic check_write_lag(input int e, input longint target);
    longint lag;
    lag = now - target;
    timed_writes++;
    if (lag > write_lag_max) begin
      write_lag_max = lag;
    end
    if (lag > WRITE_DELAY + WRITE_MARGIN) begin
      $error("register event %0d: the write's OKAY comes %0d cycles after its cycle, later than the %0d cycles in which the vectors let it land",
             e, lag, WRITE_DELAY + WRITE_MARGIN);
    end
  endtask

  // A read that notes the frame cycle in which hclk takes its address phase.
  // The access and this thread wait for the same falling edge of hclk. The
  // cycle noted is that of the first clk edge after the hclk edge, which is
  // the one that first sees the request at any clock ratio, since the two
  // clocks never share an edge.
  task automatic recorded_read(input logic [11:0] addr);
    logic [31:0] data;
    longint cycle;
    fork
      u_ahb.read(addr, data);
      begin
        @(negedge hclk);
        @(posedge hclk);
        cycle = now - t0 + FRAME_OF_EDGE0;
      end
    join
    if (record_total < RECORD_MAX) begin
      record_addr[record_total] = addr;
      record_cycle[record_total] = cycle;
      record_data[record_total] = data;
      record_total++;
    end else begin
      $error("more than %0d recorded reads", RECORD_MAX);
    end
  endtask

  // hresetn alone at its minimum length, with the bus idle
  task automatic fabric_reset();
    real asserted;
    bit check_waits;
    check_waits = u_ahb.check_waits;
    u_ahb.check_waits = 1'b0;
    assert_resets(1'b0, 1'b1, asserted);
    wait_until_ns(asserted + HRESET_MIN_NS - 0.3 * hclk_period);
    @(negedge hclk);
    #(0.15 * hclk_period);
    while ($realtime < asserted + HRESET_MIN_NS - 1.0e-6) begin
      @(negedge hclk);
      #(0.15 * hclk_period);
    end
    clear_of_edges();
    hresetn = 1'b1;
    u_ahb.cycles(4);
    u_ahb.check_waits = check_waits;
  endtask

  //--------------------------------------------------------------------------
  // Error energy

  // ERR_ENERGY of a beam as a read answered in a frame cycle sees it: the
  // window's load is in the cycle its register value is first seen
  function automatic logic [31:0] energy_at(input int beam, input longint cycle);
    logic [31:0] value;
    longint load;
    value = '0;
    for (int w = 0; w < window_total; w++) begin
      load = longint'(window_word[w][59:32]) + FRAME_OF_EDGE0 + longint'(param[P_ENERGY_LOAD]);
      if (window_word[w][63] && int'(window_word[w][61:60]) == beam && load < cycle) begin
        value = window_word[w][31:0];
      end
    end
    return value;
  endfunction

  // Cycles from the address phase of a read to the cycle that answers it,
  // found from the FRAME reads across block boundaries: the one offset that
  // gives every block count read. Reads of both clk parities pin it down.
  function automatic int answer_offset();
    int found;
    int count;
    bit fits;
    found = -1;
    count = 0;
    for (int offset = 0; offset < 64; offset++) begin
      fits = 1'b1;
      for (int r = 0; r < record_total; r++) begin
        if (record_addr[r] == FRAME &&
            16'((record_cycle[r] + offset) / BLOCK_CYCLES) != record_data[r][15:0]) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        found = offset;
        count++;
      end
    end
    return (count == 1) ? found : -count;
  endfunction

  // Every recorded ERR_ENERGY read against the model, at the cycle that
  // answered it. A read in the cycle of a load sees the value before it, one
  // a cycle later the new one, and both must have been seen.
  task automatic check_energy_reads();
    int offset;
    int beam;
    int frames;
    int in_load;
    int after_load;
    longint answer;
    longint load;
    logic [31:0] expected;
    frames = 0;
    for (int r = 0; r < record_total; r++) begin
      frames += int'(record_addr[r] == FRAME);
    end
    if (frames == 0) begin
      return;
    end
    offset = answer_offset();
    if (offset < 0) begin
      $error("FRAME reads fit %0d offsets from address phase to answer, not one", -offset);
      return;
    end
    $display("reads are answered %0d cycles after the hclk edge of their address phase", offset);
    in_load = 0;
    after_load = 0;
    for (int r = 0; r < record_total; r++) begin
      if (record_addr[r] == FRAME) begin
        continue;
      end
      beam = int'(record_addr[r] - ERR_ENERGY0) / 4;
      answer = record_cycle[r] + longint'(offset);
      expected = energy_at(beam, answer);
      if (record_data[r] !== expected) begin
        $error("ERR_ENERGY%0d read answered in frame cycle %0d is 0x%08h, the model gives 0x%08h",
               beam, answer, record_data[r], expected);
      end
      for (int w = 0; w < window_total; w++) begin
        load = longint'(window_word[w][59:32]) + FRAME_OF_EDGE0 + longint'(param[P_ENERGY_LOAD]);
        if (window_word[w][63] && int'(window_word[w][61:60]) == beam &&
            energy_at(beam, load) != energy_at(beam, load + 1)) begin
          in_load += int'(answer == load);
          after_load += int'(answer == load + 1);
        end
      end
    end
    $display("ERR_ENERGY reads: %0d answered in the cycle of a load, %0d in the cycle after",
             in_load, after_load);
    if (in_load == 0 || after_load == 0) begin
      $error("no ERR_ENERGY read answered in the cycle of a load and in the cycle after");
    end
  endtask

  //--------------------------------------------------------------------------
  // Measurements

  // Latency of each beam's k-th marked sample, input pin to output pin. A
  // sample is on the input pins in the cycle before the edge that samples
  // it, and on the output pins from the edge that loads the port register.
  function automatic int mark_latency(input int beam, input int k);
    int seen;
    seen = 0;
    for (int s = 0; s < u_source.count[beam]; s++) begin
      if (u_source.entry[beam][s][34] && u_source.entry[beam][s][31:0] == MARK_SAMPLE) begin
        if (seen == k) begin
          if (u_sink.mark_count[beam] <= k) begin
            return -1;
          end
          return int'(u_sink.mark_edge[beam][k] - u_source.main_edge(beam, s)) + 1;
        end
        seen++;
      end
    end
    return -2;
  endfunction

  // Output index minus input entry index, from the first marked sample
  function automatic int mark_offset(input int beam);
    for (int s = 0; s < u_source.count[beam]; s++) begin
      if (u_source.entry[beam][s][34] && u_source.entry[beam][s][31:0] == MARK_SAMPLE) begin
        if (u_sink.mark_count[beam] == 0) begin
          return -1000000;
        end
        return u_sink.mark_index[beam][0] - s;
      end
    end
    return -1000000;
  endfunction

  // Power of x - v over one output block, in dB below the input power
  function automatic real error_db(input int beam, input int offset, input int block);
    real error_power;
    real input_power;
    real d_re;
    real d_im;
    int s;
    logic [39:0] word;
    logic [31:0] chained;
    error_power = 0.0;
    input_power = 0.0;
    for (int n = 192 * block; n < 192 * block + 192; n++) begin
      s = n - offset;
      word = (s >= 0 && s < u_source.count[beam]) ? u_source.entry[beam][s] : '0;
      if (!word[34]) begin
        word[31:0] = '0;
      end
      chained = u_chain.v[beam][n];
      d_re = real'($signed(word[31:16])) - real'($signed(chained[31:16]));
      d_im = real'($signed(word[15:0])) - real'($signed(chained[15:0]));
      error_power += d_re * d_re + d_im * d_im;
      input_power += real'($signed(word[31:16])) ** 2 + real'($signed(word[15:0])) ** 2;
    end
    if (input_power < 1.0) begin
      return 0.0;
    end
    return 10.0 * $log10((error_power + 1.0e-3) / input_power);
  endfunction

  task automatic check_convergence();
    int offset;
    int last_block;
    real early_db;
    real late_db;
    for (int b = 0; b < 4; b++) begin
      if (param[P_ADAPT_BEAMS][b]) begin
        offset = mark_offset(b);
        if (offset == -1000000) begin
          $error("beam %0d: no marked sample seen at the output", b);
          continue;
        end
        last_block = u_chain.count[b] / 192 - 1;
        early_db = error_db(b, offset, int'(param[P_BASE_BLOCK]));
        late_db = (error_db(b, offset, last_block) + error_db(b, offset, last_block - 1)) / 2.0;
        $display("beam %0d: transmit-chain error %.1f dB in output block %0d, %.1f dB in the last two",
                 b, early_db, param[P_BASE_BLOCK], late_db);
        if (param[P_CONVERGE_DB] != 0 && early_db - late_db < real'(param[P_CONVERGE_DB])) begin
          $error("beam %0d: the error power fell by %.1f dB, less than %0d dB", b,
                 early_db - late_db, param[P_CONVERGE_DB]);
        end
      end
    end
  endtask

  task automatic check_update_rate();
    int interval;
    int longest;
    longest = 0;
    for (int b = 0; b < 4; b++) begin
      if (param[P_ADAPT_BEAMS][b]) begin
        if (update_count[b] < 2) begin
          $error("beam %0d: %0d weight updates seen, too few to measure their interval", b,
                 update_count[b]);
          continue;
        end
        for (int k = 1; k < update_count[b] && k < UPDATE_MAX; k++) begin
          interval = int'((update_edge[b][k] - update_edge[b][k-1] + BLOCK_CYCLES / 2) /
                          BLOCK_CYCLES);
          if (interval > longest) begin
            longest = interval;
          end
        end
        $display("beam %0d: %0d updates, the first %0d cycles after the first output", b,
                 update_count[b], update_edge[b][0] - t0);
      end
    end
    figure_update_blocks = longest;
    if (param[P_UPDATE_MAX] != 0 && longest > int'(param[P_UPDATE_MAX])) begin
      $error("%0d blocks between two updates of one beam, more than %0d", longest,
             param[P_UPDATE_MAX]);
    end
  endtask

  task automatic check_outputs_complete();
    if (param[P_OUTPUTS] == 0) begin
      $error("%s holds no expected outputs from the model", vector_dir);
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (u_sink.checked[b] != int'(param[P_OUTPUTS])) begin
        $error("beam %0d: %0d of %0d expected outputs compared", b, u_sink.checked[b],
               param[P_OUTPUTS]);
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Scenario runs: workload, adaptation at several ALIGN values, stream and
  // loop-back errors, step extremes

  // From the release of rst_n to the streams: initialization, the writes
  // right after INIT_DONE, and the first output
  task automatic start_pass();
    for (int b = 0; b < 4; b++) begin
      update_count[b] = 0;
    end
    last_updates = '0;

    // Valids during initialization are ignored
    if (param[P_PRE_VALIDS] != 0) begin
      u_source.free_run(0);
      fork
        begin
          repeat (int'(param[P_PRE_VALIDS])) @(negedge clk);
          u_source.stop();
        end
      join_none
    end

    u_sink.check_on = param[P_OUTPUTS] != 0;
    fork
      begin
        wait_init();
        if (init_errors == 0) begin
          $error("no ERROR response to register reads during initialization");
        end
        // From INIT_DONE on, every single access of the run has the wait
        // states of the specification at both grades' clock ratios: six for
        // a sample-domain access, none for ID, one for an ERROR. A reset
        // turns the check off until the next INIT_DONE.
        u_ahb.check_waits = 1'b1;
        run_early_events();
      end
      begin
        wait_t0();
        start_streams();
      end
    join
    last_poll = now;
  endtask

  task automatic run_scenario(input string name);
    logic [31:0] frame_first;
    logic [31:0] frame_last;
    longint frame_first_edge;
    real frame_error;
    int latency;
    real asserted;
    longint first_release;
    load_vectors(name);
    poll_interval = int'(param[P_POLL]);
    power_up();

    // rst_n alone at its minimum length part way into the run, with the
    // outputs checked up to it; the whole run then starts again, and
    // everything after the reset must match the model from power-up
    if (param[P_RESTART] != 0) begin
      start_pass();
      run_events(longint'(param[P_RESTART]));
      u_ahb.check_waits = 1'b0;
      assert_resets(1'b1, 1'b0, asserted);
      u_source.stop();
      first_release = release_edge;
      wait_until_ns(asserted + RST_MIN_NS);

      // The second release is an odd number of clk cycles after the first.
      // Where hclk is exactly two clk cycles, the frame then meets the
      // register crossing in the other clk parity, and register writes land
      // in the other cycle of the half-rate table reads. At any other ratio
      // the phase of hclk against clk drifts through each pass, so both
      // passes meet the crossing in both parities whatever the offset; the
      // odd offset then shows nothing more.
      @(negedge clk);
      if ((now + 2 - first_release) % 2 == 0) begin
        @(negedge clk);
      end
      release_rst();
    end

    start_pass();
    u_ahb.read(FRAME, frame_first);
    frame_first_edge = now;
    last_poll = now;
    if (name == "stream") begin
      run_events(longint'(window_word[TRIAL_FIRST_WINDOW - 1][59:32]));
      run_relock_trials();
      while (now < t0 + longint'(param[P_END])) begin
        @(negedge clk);
      end
    end else begin
      run_events(longint'(param[P_END]));
    end
    u_ahb.read(FRAME, frame_last);

    // Throughput and latency
    frame_error = real'(frame_last - frame_first) - real'(now - frame_first_edge) / BLOCK_CYCLES;
    if (frame_error >= 1.0 || frame_error <= -1.0) begin
      $error("FRAME moved by %0d over %0d cycles", frame_last - frame_first,
             now - frame_first_edge);
    end
    figure_latency = 0;
    for (int b = 0; b < 4; b++) begin
      latency = mark_latency(b, 0);
      if (latency >= 0) begin
        $display("beam %0d: latency %0d cycles from pin to pin", b, latency);
        if (latency > figure_latency) begin
          figure_latency = latency;
        end
      end else if (latency == -1) begin
        $error("beam %0d: the marked input sample did not reach the output", b);
      end
    end
    if (param[P_PHASE_BEAM] < 4) begin
      check_phase_shift(int'(param[P_PHASE_BEAM]), $signed(param[P_PHASE_SHIFT]));
    end
    if (param[P_ADAPT_BEAMS] != 0) begin
      check_convergence();
    end
    if (param[P_UPDATE_MAX] != 0) begin
      check_update_rate();
    end
    check_energy_reads();
    if (name == "workload") begin
      $display("FIGURE block_cycles %0d", u_sink.longest_block);
      $display("FIGURE latency_cycles %0d", figure_latency);
      $display("FIGURE update_blocks %0d", figure_update_blocks);
      $display("FIGURE output_interval_cycles %0d", u_sink.longest_gap);
    end else begin
      $display("block cycles %0d, output interval %0d, latency %0d, update interval %0d blocks",
               u_sink.longest_block, u_sink.longest_gap, figure_latency, figure_update_blocks);
    end
    if (u_sink.longest_block > BLOCK_CYCLES) begin
      $error("192 outputs took %0d cycles, more than %0d", u_sink.longest_block, BLOCK_CYCLES);
    end
    if (figure_latency > 1600) begin
      $error("latency %0d cycles, over the limit of 1600", figure_latency);
    end
    check_outputs_complete();
    u_ahb.check_waits = 1'b0;
  endtask

  // A relock moves the latency by the phase difference, 0 to 3 cycles
  task automatic check_phase_shift(input int beam, input int shift);
    int latency_first;
    int latency_second;
    int change;
    latency_first = mark_latency(beam, 0);
    latency_second = mark_latency(beam, 1);
    if (latency_first < 0 || latency_second < 0) begin
      $error("beam %0d: marked samples around the phase change not seen at the output", beam);
      return;
    end
    change = latency_second - latency_first;
    $display("beam %0d: latency %0d cycles before the relock, %0d after", beam, latency_first,
             latency_second);
    if (change < -3 || change > 3 || ((change + shift) % 4 + 4) % 4 != 0) begin
      $error("beam %0d: input moved by %0d cycles, latency by %0d", beam, shift, change);
    end
  endtask

  //--------------------------------------------------------------------------
  // Loop-back relocks against register writes in the same cycle

  // The loop-back moves to a new phase from the next sample on and relocks
  // on the fourth valid, which the port register holds in frame cycle fourth
  task automatic start_relock(input int new_phase, output longint fourth);
    int sample;
    sample = u_chain.next_sample() + 1;
    u_chain.move_phase(sample, new_phase);
    fourth = longint'(param[P_LB_BASE]) + 4 * longint'(sample + 3) + longint'(new_phase) +
             FRAME_OF_EDGE0;
  endtask

  task automatic loopback_relock(input int new_phase, output longint fourth);
    start_relock(new_phase, fourth);
    while (now - t0 + FRAME_OF_EDGE0 < fourth + 8) begin
      @(negedge clk);
    end
  endtask

  // CTRL and ADAPT_STOP away from their reset values: a relock with every
  // enable off stops nothing, one with adaptation on clears the enables and
  // sets ADAPT_STOP, and RELOCK_STOP is then cleared
  task automatic leave_reset_values(input string when);
    longint fourth;
    u_ahb.write(STATUS, 32'hFFFF_FFF0);
    loopback_relock((u_chain.phase + 1) % 4, fourth);
    u_ahb.read_expect(CTRL, CTRL_RESET, '1, {when, ": CTRL after a relock with every enable off"});
    u_ahb.read_expect(STATUS, LPBK_RELOCK, LPBK_RELOCK | ADAPT_STOP,
                      {when, ": STATUS after a relock with every enable off"});
    u_ahb.write(CTRL, RELOCK_STOP | 32'hF);
    loopback_relock((u_chain.phase + 1) % 4, fourth);
    u_ahb.read_expect(CTRL, CTRL_RESET, '1, {when, ": CTRL after a relock with adaptation on"});
    u_ahb.read_expect(STATUS, LPBK_RELOCK | ADAPT_STOP, LPBK_RELOCK | ADAPT_STOP,
                      {when, ": STATUS after a relock with adaptation on"});
    u_ahb.write(CTRL, 32'h0);
    u_ahb.read_expect(CTRL, 32'h0, '1, {when, ": CTRL with RELOCK_STOP cleared"});
  endtask

  // Trials in the stream run, one for each window from TRIAL_FIRST_WINDOW
  // on. The loop-back relocks in the gap before the window, while its
  // capture is in flight, and a register write is placed around the relock
  // in steps of one cycle. The loop-back moves within phases 1 to 3, which
  // share a frame slot, so the window keeps its samples. The kinds are a CTRL write that sets the enable
  // of the window's beam, a STATUS write that clears ADAPT_STOP while every
  // enable is on, a CTRL write that sets that enable and clears
  // RELOCK_STOP, and a CTRL read while every enable is on.
  localparam int TRIAL_FIRST_WINDOW = 5;
  localparam int TRIAL_ENABLE = 0;
  localparam int TRIAL_CLEAR = 1;
  localparam int TRIAL_KEEP = 2;
  localparam int TRIAL_READ = 3;
  localparam int TRIAL_ENABLE_COUNT = 13;
  localparam int TRIAL_READ_FIRST = 25;
  localparam int TRIAL_COUNT = 29;
  localparam int TRIAL_ENABLE_FIRST = -10;

  // Outcomes: the write served before the relock, in its cycle, after it,
  // and for the other kinds, not in its cycle or not after it
  localparam int WRITE_FIRST = 0;
  localparam int SAME_CYCLE = 1;
  localparam int RELOCK_FIRST = 2;
  localparam int NOT_SAME = 3;
  localparam int NOT_AFTER = 4;

  int     trial_kind [TRIAL_COUNT];
  int     trial_offset [TRIAL_COUNT];
  int     trial_outcome [TRIAL_COUNT];
  longint trial_address [TRIAL_COUNT];

  // Frame cycle of a window's last slot
  function automatic longint window_last(input int w);
    return longint'(window_word[w][59:32]) + FRAME_OF_EDGE0;
  endfunction

  task automatic wait_cycle(input longint cycle);
    while (now - t0 + FRAME_OF_EDGE0 < cycle) begin
      @(negedge clk);
    end
  endtask

  // An access whose address phase hclk takes in the frame cycle given, or in
  // the next where the edges of hclk do not allow it; returns that cycle
  task automatic timed_access(input logic write, input logic [11:0] addr,
                              input logic [31:0] data, input longint cycle,
                              output longint taken, output logic [31:0] rdata);
    longint seen;
    forever begin
      @(posedge hclk);
      seen = now - t0 + FRAME_OF_EDGE0;
      if (seen + 2 >= cycle) begin
        break;
      end
    end
    fork
      if (write) begin
        u_ahb.write(addr, data);
      end else begin
        u_ahb.read(addr, rdata);
      end
      begin
        @(negedge hclk);
        @(posedge hclk);
        taken = now - t0 + FRAME_OF_EDGE0;
      end
    join
  endtask

  // The fourth valid at a new phase comes in a frame cycle of that phase's
  // parity, and the address phases of one run all come in frame cycles of
  // one parity
  function automatic bit offset_fits(input int phase, input int target,
                                     input longint address_parity);
    return ((longint'(param[P_LB_BASE]) + longint'(phase) + FRAME_OF_EDGE0 + longint'(target) -
             address_parity) % 2 + 2) % 2 == 0;
  endfunction

  task automatic relock_trial(input int k, input int kind, input int target,
                              input longint address_parity);
    int w;
    int beam;
    int phase;
    longint gap_first;
    longint fourth;
    longint taken;
    logic [31:0] energy_before;
    logic [31:0] energy_after;
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] bit_on;
    logic [31:0] read;
    bit loaded;
    w = TRIAL_FIRST_WINDOW + k;
    beam = int'(window_word[w][61:60]);
    bit_on = 32'(1) << beam;
    gap_first = window_last(w - 1);

    // A phase for the relock whose parity lets the write's address phase
    // come exactly at the offset asked for. Phase 2 is the only even one, so
    // the loop-back first leaves it where it must come back to it.
    phase = u_chain.phase % 3 + 1;
    if (address_parity >= 0 && !offset_fits(phase, target, address_parity)) begin
      phase = phase % 3 + 1;
    end
    wait_cycle(gap_first + 80);
    if (address_parity >= 0 && !offset_fits(phase, target, address_parity)) begin
      loopback_relock(1, fourth);
      phase = 2;
    end

    // Enables as the kind needs them, and the beam's register before its
    // window
    wait_cycle(gap_first + 120);
    u_ahb.write(CTRL, (kind == TRIAL_CLEAR || kind == TRIAL_READ) ? RELOCK_STOP | 32'hF : RELOCK_STOP);
    u_ahb.write(STATUS, 32'hFFFF_FFF0);
    u_ahb.read(ERR_ENERGY0 + 12'(4 * beam), energy_before);
    if (energy_before === window_word[w][31:0]) begin
      $error("relock trial %0d: ERR_ENERGY%0d holds the value of the coming window already", k,
             beam);
    end

    // Relock in the middle of the gap
    wait_cycle(gap_first + 300);
    start_relock(phase, fourth);
    case (kind)
      TRIAL_ENABLE: timed_access(1'b1, CTRL, RELOCK_STOP | bit_on, fourth + target, taken, read);
      TRIAL_CLEAR: timed_access(1'b1, STATUS, ADAPT_STOP, fourth + target, taken, read);
      TRIAL_READ: timed_access(1'b0, CTRL, '0, fourth + target, taken, read);
      default: timed_access(1'b1, CTRL, bit_on, fourth + target, taken, read);
    endcase
    if (fourth + target > gap_first + 700 || fourth + target < gap_first + 200) begin
      $error("relock trial %0d: the relock is not inside the gap between windows", k);
    end

    // After the window's load: its register, CTRL and ADAPT_STOP
    wait_cycle(window_last(w) + longint'(param[P_ENERGY_LOAD]) + 8);
    u_ahb.read(ERR_ENERGY0 + 12'(4 * beam), energy_after);
    u_ahb.read(CTRL, ctrl);
    u_ahb.read(STATUS, status);
    loaded = energy_after === window_word[w][31:0];
    if (!loaded && energy_after !== energy_before) begin
      $error("relock trial %0d: ERR_ENERGY%0d reads 0x%08h, neither 0x%08h before nor 0x%08h of the window",
             k, beam, energy_after, energy_before, window_word[w][31:0]);
    end
    trial_kind[k] = kind;
    trial_offset[k] = int'(taken - fourth);
    trial_address[k] = taken;
    if (address_parity >= 0 && trial_offset[k] != target) begin
      $error("relock trial %0d: address phase %0d cycles after the fourth valid, not %0d", k,
             trial_offset[k], target);
    end
    trial_outcome[k] = -1;
    case (kind)
      TRIAL_ENABLE: begin
        if (ctrl == RELOCK_STOP && status[19] && !loaded) trial_outcome[k] = WRITE_FIRST;
        if (ctrl == RELOCK_STOP && status[19] && loaded) trial_outcome[k] = SAME_CYCLE;
        if (ctrl == (RELOCK_STOP | bit_on) && !status[19] && !loaded) trial_outcome[k] = RELOCK_FIRST;
      end
      TRIAL_CLEAR: begin
        if (ctrl == RELOCK_STOP) trial_outcome[k] = status[19] ? NOT_AFTER : RELOCK_FIRST;
      end
      TRIAL_READ: begin
        if (ctrl == RELOCK_STOP && status[19] && read == (RELOCK_STOP | 32'hF)) trial_outcome[k] = NOT_AFTER;
        if (ctrl == RELOCK_STOP && status[19] && read == RELOCK_STOP) trial_outcome[k] = RELOCK_FIRST;
      end
      default: begin
        if (ctrl == 32'h0 && status[19] && loaded) trial_outcome[k] = SAME_CYCLE;
        if (ctrl == bit_on && !status[19] && !loaded) trial_outcome[k] = NOT_SAME;
      end
    endcase
    $display("relock trial %0d: kind %0d, beam %0d, address phase %0d cycles after the fourth valid, CTRL 0x%02h, ADAPT_STOP %0d, ERR_ENERGY %s, outcome %0d",
             k, kind, beam, trial_offset[k], ctrl, status[19], loaded ? "loaded" : "kept",
             trial_outcome[k]);
    if (trial_outcome[k] < 0) begin
      $error("relock trial %0d: no outcome of the function fits", k);
    end
    u_ahb.write(CTRL, RELOCK_STOP);
  endtask

  // The CTRL writes that set an enable find the one offset at which the
  // write is served in the relock's cycle: the enable stays 0, ADAPT_STOP is
  // set, and the window still loads. Earlier writes are served first, later
  // ones after the relock. The other kinds then aim at that offset.
  task automatic run_relock_trials();
    int same;
    int first_after;
    int last_before;
    int seen [4];
    int clear_steps [6];
    int keep_steps [6];
    int read_steps [4];
    longint address_parity;
    clear_steps = '{0, 1, -1, 0, 1, 0};
    keep_steps = '{0, -1, 0, 1, 0, 0};
    read_steps = '{0, 1, -1, 0};
    if (hclk_period != 2.0 * clk_period) begin
      $display("relock trials not run: they need hclk at exactly two clk periods");
      return;
    end
    if (window_total < TRIAL_FIRST_WINDOW + TRIAL_COUNT) begin
      $error("%s: %0d windows, the relock trials need %0d", vector_dir, window_total,
             TRIAL_FIRST_WINDOW + TRIAL_COUNT);
      return;
    end
    same = 1000;
    relock_trial(0, TRIAL_ENABLE, TRIAL_ENABLE_FIRST, -1);
    address_parity = trial_address[0] % 2;
    for (int k = 1; k < TRIAL_ENABLE_COUNT; k++) begin
      relock_trial(k, TRIAL_ENABLE, TRIAL_ENABLE_FIRST + k, address_parity);
    end
    last_before = -1000;
    first_after = 1000;
    for (int k = 0; k < TRIAL_ENABLE_COUNT; k++) begin
      case (trial_outcome[k])
        WRITE_FIRST: last_before = (trial_offset[k] > last_before) ? trial_offset[k] : last_before;
        RELOCK_FIRST: first_after = (trial_offset[k] < first_after) ? trial_offset[k] : first_after;
        SAME_CYCLE: begin
          if (same != 1000 && same != trial_offset[k]) begin
            $error("relock trials: writes at offsets %0d and %0d both served in the relock's cycle",
                   same, trial_offset[k]);
          end
          same = trial_offset[k];
        end
        default: ;
      endcase
    end
    if (same == 1000 || last_before != same - 1 || first_after != same + 1) begin
      $error("relock trials: write first up to offset %0d, same cycle at %0d, relock first from %0d",
             last_before, same, first_after);
      return;
    end
    $display("relock trials: a write whose address phase comes %0d cycles after the fourth valid at the new phase is served in the relock's cycle",
             same);

    // Clears of ADAPT_STOP in, before and after the relock's cycle, and
    // writes that clear RELOCK_STOP in it and next to it
    for (int k = TRIAL_ENABLE_COUNT; k < TRIAL_READ_FIRST; k++) begin
      int pair;
      pair = (k - TRIAL_ENABLE_COUNT) / 2;
      if ((k - TRIAL_ENABLE_COUNT) % 2 == 0) begin
        relock_trial(k, TRIAL_CLEAR, same + clear_steps[pair], address_parity);
      end else begin
        relock_trial(k, TRIAL_KEEP, same + keep_steps[pair], address_parity);
      end
    end

    // Reads in, before and after the relock's cycle return the values before
    // the cycle up to it
    for (int k = TRIAL_READ_FIRST; k < TRIAL_COUNT; k++) begin
      relock_trial(k, TRIAL_READ, same + read_steps[k - TRIAL_READ_FIRST], address_parity);
    end

    seen = '{0, 0, 0, 0};
    for (int k = TRIAL_ENABLE_COUNT; k < TRIAL_COUNT; k++) begin
      if (trial_kind[k] == TRIAL_CLEAR || trial_kind[k] == TRIAL_READ) begin
        if (trial_outcome[k] != ((trial_offset[k] <= same) ? NOT_AFTER : RELOCK_FIRST)) begin
          $error("relock trial %0d: kind %0d at offset %0d gives outcome %0d", k, trial_kind[k],
                 trial_offset[k], trial_outcome[k]);
        end
        seen[trial_kind[k] == TRIAL_READ ? 3 : 0] += int'(trial_offset[k] == same);
      end else begin
        if (trial_outcome[k] != ((trial_offset[k] == same) ? SAME_CYCLE : NOT_SAME)) begin
          $error("relock trial %0d: RELOCK_STOP cleared at offset %0d gives outcome %0d", k,
                 trial_offset[k], trial_outcome[k]);
        end
        seen[1] += int'(trial_offset[k] == same);
        seen[2] += int'(trial_offset[k] != same);
      end
    end
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0 || seen[3] == 0) begin
      $error("relock trials: a clear of ADAPT_STOP, a write of RELOCK_STOP or a read in the relock's cycle not reached");
    end
  endtask

  //--------------------------------------------------------------------------
  // Register port: reset values, every register, every ERROR case

  task automatic run_ahb();
    int resp;
    logic [31:0] data;
    logic [11:0] rw_addr [7];
    logic [31:0] rw_mask [7];
    logic [31:0] value;
    rw_addr = '{CTRL, STEP, ALIGN, CH_DATA0, CH_DATA0 + 12'h4, CH_DATA0 + 12'h8, CH_DATA0 + 12'hC};
    rw_mask = '{32'h1F, 32'hFFFF, 32'h1FF, '1, '1, '1, '1};

    // Fabric domain up, sample domain in reset: ID only
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_ns(HRESET_MIN_NS);
    hresetn = 1'b1;
    u_ahb.cycles(4);
    u_ahb.read_expect(ID, ID_VALUE, '1, "ID while rst_n is low");
    u_ahb.expect_error(CTRL, 1'b0, 3'd2, '0, "CTRL read while rst_n is low");
    u_ahb.expect_error(CTRL, 1'b1, 3'd2, 32'hF, "CTRL write while rst_n is low");
    u_ahb.expect_error(STATUS, 1'b0, 3'd2, '0, "STATUS read while rst_n is low");

    // Accesses during initialization get ERROR and have no effect
    release_rst();
    u_ahb.expect_error(CH_DATA0, 1'b1, 3'd2, 32'h1234_5678, "CH_DATA0 write right after rst_n");
    u_ahb.expect_error(CTRL, 1'b1, 3'd2, 32'hF, "CTRL write during initialization");
    u_ahb.read_expect(ID, ID_VALUE, '1, "ID during initialization");
    wait_init();
    $display("initialization: %0d register reads got ERROR, INIT_DONE read %0d cycles after rst_n",
             init_errors + 1, now - release_edge);
    u_ahb.check_waits = 1'b1;
    check_reset_values("reset value");
    // Four blocks of clk, in hclk cycles
    u_ahb.read(FRAME, value);
    u_ahb.cycles(int'(4.0 * real'(BLOCK_CYCLES) * clk_period / hclk_period));
    u_ahb.read(FRAME, data);
    if (data - value < 3 || data - value > 5) begin
      $error("FRAME moved from %0d to %0d over four blocks", value, data);
    end

    // Every read-write register: all ones, zeros, patterns, then distinct values
    for (int r = 0; r < 7; r++) begin
      foreach (value_list[v]) begin
        u_ahb.write(rw_addr[r], value_list[v]);
        u_ahb.read_expect(rw_addr[r], value_list[v] & rw_mask[r], '1,
                          $sformatf("write 0x%08h", value_list[v]));
      end
    end
    for (int r = 0; r < 7; r++) begin
      u_ahb.write(rw_addr[r], (32'h9E37_79B9 * (r + 1)) ^ 32'h1111_1111);
    end
    for (int r = 0; r < 7; r++) begin
      u_ahb.read_expect(rw_addr[r], ((32'h9E37_79B9 * (r + 1)) ^ 32'h1111_1111) & rw_mask[r], '1,
                        "distinct values in every register");
    end
    u_ahb.write(CH_ADDR, 32'h0);

    // Write then read in the next address phase: the write is in effect at its OKAY
    u_ahb.set_entry(0, 1'b1, 2'b10, STEP, 1'b1, 3'd2, 32'h1357);
    u_ahb.set_entry(1, 1'b1, 2'b10, STEP, 1'b0, 3'd2, '0);
    u_ahb.set_entry(2, 1'b1, 2'b10, ALIGN, 1'b1, 3'd2, 32'h0AB);
    u_ahb.set_entry(3, 1'b1, 2'b10, ALIGN, 1'b0, 3'd2, '0);
    u_ahb.run(4);
    if (u_ahb.seq_resp[1] != OKAY || u_ahb.seq_rdata[1] != 32'h1357 ||
        u_ahb.seq_resp[3] != OKAY || u_ahb.seq_rdata[3] != 32'h0AB) begin
      $error("back-to-back write and read give %0d 0x%08h and %0d 0x%08h", u_ahb.seq_resp[1],
             u_ahb.seq_rdata[1], u_ahb.seq_resp[3], u_ahb.seq_rdata[3]);
    end

    // ERROR cases, each without effect
    u_ahb.write(STEP, 32'h0000_2468);
    u_ahb.write(CTRL, 32'h0000_0005);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        u_ahb.expect_error(STEP, 1'b1, 3'(size), 32'hFFFF_FFFF, "size other than 32 bits");
        u_ahb.expect_error(STEP, 1'b0, 3'(size), '0, "size other than 32 bits");
        u_ahb.expect_error(ID, 1'b0, 3'(size), '0, "size other than 32 bits");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      u_ahb.expect_error(STEP + 12'(offset), 1'b1, 3'd2, 32'hFFFF_FFFF, "address not word-aligned");
      u_ahb.expect_error(CTRL + 12'(offset), 1'b0, 3'd2, '0, "address not word-aligned");
      u_ahb.expect_error(ID + 12'(offset), 1'b0, 3'd2, '0, "address not word-aligned");
    end
    foreach (outside[k]) begin
      u_ahb.expect_error(outside[k], 1'b0, 3'd2, '0, "address outside the map");
      u_ahb.expect_error(outside[k], 1'b1, 3'd2, 32'hFFFF_FFFF, "address outside the map");
    end
    u_ahb.expect_error(ID, 1'b1, 3'd2, 32'h0, "write to ID");
    u_ahb.expect_error(UPDATES, 1'b1, 3'd2, 32'hFFFF_FFFF, "write to UPDATES");
    u_ahb.expect_error(FRAME, 1'b1, 3'd2, 32'h0, "write to FRAME");
    for (int b = 0; b < 4; b++) begin
      u_ahb.expect_error(ERR_ENERGY0 + 12'(4 * b), 1'b1, 3'd2, 32'hFFFF_FFFF - b,
                         "write to ERR_ENERGY");
      u_ahb.expect_error(ERR_ENERGY0 + 12'(4 * b + 2), 1'b0, 3'd2, '0, "address not word-aligned");
      u_ahb.expect_error(ERR_ENERGY0 + 12'(4 * b), 1'b0, 3'd1, '0, "size other than 32 bits");
    end
    for (int b = 0; b < 4; b++) begin
      u_ahb.read_expect(ERR_ENERGY0 + 12'(4 * b), 32'h0, '1, "ERR_ENERGY after the ERROR cases");
    end
    u_ahb.read_expect(ID, ID_VALUE, '1, "ID after the ERROR cases");
    u_ahb.read_expect(STEP, 32'h2468, '1, "STEP after the ERROR cases");
    u_ahb.read_expect(CTRL, 32'h5, '1, "CTRL after the ERROR cases");
    u_ahb.read_expect(UPDATES, 32'h0, '1, "UPDATES after the ERROR cases");

    u_ahb.expect_error(CH_ADDR, 1'b0, 3'd2, '0, "read of the write-only CH_ADDR");

    // ERROR with a transfer behind it: that transfer is cancelled and issued again
    u_ahb.set_entry(0, 1'b1, 2'b10, 12'h01C, 1'b1, 3'd2, 32'h1);
    u_ahb.set_entry(1, 1'b1, 2'b10, CTRL, 1'b1, 3'd2, 32'hA);
    u_ahb.set_entry(2, 1'b1, 2'b10, CTRL, 1'b0, 3'd2, '0);
    u_ahb.run(3);
    if (u_ahb.seq_resp[0] != ERROR || u_ahb.seq_resp[1] != OKAY || u_ahb.seq_resp[2] != OKAY ||
        u_ahb.seq_rdata[2] != 32'hA) begin
      $error("ERROR then write then read give %0d, %0d, %0d 0x%08h", u_ahb.seq_resp[0],
             u_ahb.seq_resp[1], u_ahb.seq_resp[2], u_ahb.seq_rdata[2]);
    end

    // IDLE and BUSY: zero-wait OKAY
    u_ahb.set_entry(0, 1'b1, 2'b00, CTRL, 1'b1, 3'd2, 32'h3);
    u_ahb.set_entry(1, 1'b1, 2'b01, CTRL, 1'b1, 3'd2, 32'h3);
    u_ahb.set_entry(2, 1'b1, 2'b10, CTRL, 1'b0, 3'd2, '0);
    u_ahb.set_entry(3, 1'b1, 2'b01, STEP, 1'b0, 3'd2, '0);
    u_ahb.set_entry(4, 1'b1, 2'b00, STEP, 1'b1, 3'd2, '0);
    u_ahb.run(5);
    for (int k = 0; k < 5; k++) begin
      if (k != 2 && (u_ahb.seq_resp[k] != OKAY || u_ahb.seq_waits[k] != 0)) begin
        $error("IDLE or BUSY transfer %0d: response %0d after %0d wait cycles", k,
               u_ahb.seq_resp[k], u_ahb.seq_waits[k]);
      end
    end
    if (u_ahb.seq_rdata[2] != 32'hA) begin
      $error("CTRL reads 0x%08h after IDLE and BUSY writes, expected 0xA", u_ahb.seq_rdata[2]);
    end

    // Transfers not for this slave
    u_ahb.set_entry(0, 1'b0, 2'b10, CTRL, 1'b1, 3'd2, 32'h6);
    u_ahb.run(1);
    u_ahb.stalled_write(CTRL, 32'h9);
    u_ahb.read_expect(CTRL, 32'hA, '1, "CTRL after unselected and stalled writes");
    u_ahb.write(CTRL, 32'h0);

    // STATUS: write-one-to-clear, INIT_DONE read-only. The enables written
    // above may have left SKIP bits, so they are cleared once all is quiet.
    wait_t0();
    repeat (4 * BLOCK_CYCLES) @(negedge clk);
    u_ahb.write(STATUS, 32'hFFFF_FFFF);
    u_source.free_run(0);
    repeat (64) @(negedge clk);
    u_ahb.read_expect(STATUS, 32'h1, '1, "STATUS with clean streams");
    u_source.inject(1);
    repeat (16) @(negedge clk);
    u_ahb.read_expect(STATUS, 32'h201, '1, "STATUS after an off-phase valid on beam 1");
    u_ahb.write(STATUS, 32'h0);
    u_ahb.read_expect(STATUS, 32'h201, '1, "STATUS after writing zero");
    u_ahb.write(STATUS, 32'h1);
    u_ahb.read_expect(STATUS, 32'h201, '1, "STATUS after writing one to INIT_DONE");
    u_ahb.write(STATUS, 32'hFFFF_FDFE);
    u_ahb.read_expect(STATUS, 32'h201, '1, "STATUS after clearing other bits");
    u_ahb.write(STATUS, 32'h200);
    u_ahb.read_expect(STATUS, 32'h1, '1, "STATUS after clearing IN_PHASE of beam 1");
    u_source.mute(0);
    repeat (32) @(negedge clk);
    u_ahb.read_expect(STATUS, 32'h11, '1, "STATUS with beam 0 stopped");
    u_ahb.write(STATUS, 32'h10);
    u_ahb.read_expect(STATUS, 32'h11, '1, "IN_MISSING set again while beam 0 stays stopped");
    u_source.stop();
    u_ahb.read_expect(UPDATES, 32'h0, '1, "UPDATES without adaptation");
    u_ahb.check_waits = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Resets alone and together, mid-traffic, at their minimum length

  // One pass of the passthrough stimulus after a release of rst_n
  task automatic pass_after_reset(input bit compare, input string when);
    u_sink.check_on = param[P_OUTPUTS] != 0;
    u_sink.reference_on = compare;
    fork
      wait_init();
      begin
        wait_t0();
        start_streams();
      end
    join
    check_reset_values(when);
  endtask

  task automatic wait_pass_end();
    while (now < t0 + longint'(param[P_END])) begin
      @(negedge clk);
    end
  endtask

  task automatic check_pass_compared(input string when);
    for (int b = 0; b < 4; b++) begin
      if (u_sink.compared[b] < u_sink.reference_count[b]) begin
        $error("%s: beam %0d compared %0d of %0d outputs with the first pass", when, b,
               u_sink.compared[b], u_sink.reference_count[b]);
      end
    end
  endtask

  // The slave takes its first address phase on the third rising edge of
  // hclk after hresetn rises and answers one that comes earlier with ERROR
  task automatic check_first_access(input int resp, input string what);
    if (resp != ERROR) begin
      $error("%s: %s, expected ERROR before the slave leaves its reset", what,
             u_ahb.resp_name(resp));
    end
  endtask

  task automatic run_reset();
    int resp;
    logic [31:0] data;
    logic [31:0] align_value;
    real asserted;
    load_vectors("pass");

    // First pass from power-up is the reference of the later ones
    power_up();
    pass_after_reset(1'b0, "after power-up");
    wait_pass_end();
    u_sink.keep_reference();
    check_outputs_complete();
    u_ahb.write(STEP, 32'h1234);
    u_ahb.write(ALIGN, 32'h055);
    leave_reset_values("before rst_n alone");

    // rst_n alone at its minimum length, with traffic on every port and a
    // register read pending; ID still answers and the rest gets ERROR
    u_source.free_run(10);
    fork
      begin
        u_ahb.access(STEP, 1'b0, 3'd2, '0, resp, data);
        if (resp == OKAY && data != 32'h1234) begin
          $error("STEP read across rst_n gives OKAY 0x%08h", data);
        end
      end
      assert_resets(1'b1, 1'b0, asserted);
    join
    u_ahb.read_expect(ID, ID_VALUE, '1, "ID while rst_n is low");
    u_ahb.expect_error(STEP, 1'b0, 3'd2, '0, "STEP read while rst_n is low");
    u_source.stop();
    release_with_access(asserted, RST_MIN_NS, 1'b1, 1'b0, CTRL, 1'b1, 32'hF, resp, data);
    if (resp != ERROR) begin
      $error("CTRL write in the first cycle after rst_n got %s", u_ahb.resp_name(resp));
    end
    pass_after_reset(1'b1, "after rst_n alone");
    u_ahb.write(STEP, 32'h4321);
    u_ahb.write(ALIGN, 32'h055);
    leave_reset_values("before hresetn alone");

    // hresetn alone at its minimum length mid-pass, with a read pending; the
    // streams go on, and the first access after it works
    repeat (1500) @(negedge clk);
    fork
      u_ahb.access(ALIGN, 1'b0, 3'd2, '0, resp, data);
      assert_resets(1'b0, 1'b1, asserted);
    join
    release_with_access(asserted, HRESET_MIN_NS, 1'b0, 1'b1, STEP, 1'b0, '0, resp, data);
    check_first_access(resp, "STEP read in the first cycle after hresetn");
    u_ahb.read_expect(STEP, 32'h4321, '1, "STEP after hresetn alone");
    u_ahb.read_expect(CTRL, 32'h0, '1, "CTRL after hresetn alone");
    u_ahb.read_expect(STATUS, ADAPT_STOP, ADAPT_STOP, "ADAPT_STOP after hresetn alone");

    // hresetn with a write pending: it takes effect or not
    fork
      u_ahb.access(ALIGN, 1'b1, 3'd2, 32'h077, resp, data);
      begin
        u_ahb.cycles(1);
        assert_resets(1'b0, 1'b1, asserted);
      end
    join
    release_with_access(asserted, HRESET_MIN_NS, 1'b0, 1'b1, ALIGN, 1'b0, '0, resp, data);
    check_first_access(resp, "ALIGN read in the first cycle after hresetn");
    u_ahb.read(ALIGN, data);
    if (data != 32'h055 && data != 32'h077) begin
      $error("ALIGN reads 0x%08h after a write of 0x077 cut by hresetn", data);
    end

    // A write in the first cycle after hresetn
    u_ahb.read(ALIGN, align_value);
    assert_resets(1'b0, 1'b1, asserted);
    release_with_access(asserted, HRESET_MIN_NS, 1'b0, 1'b1, ALIGN, 1'b1, 32'h123, resp, data);
    check_first_access(resp, "ALIGN write in the first cycle after hresetn");
    u_ahb.read_expect(ALIGN, align_value, '1, "ALIGN after a refused write");
    u_ahb.write(ALIGN, 32'h123);
    u_ahb.read_expect(ALIGN, 32'h123, '1, "ALIGN written after hresetn");
    wait_pass_end();
    check_pass_compared("after rst_n and hresetn alone");

    // Both resets together at the minimum length, mid-traffic
    u_source.free_run(0);
    repeat (100) @(negedge clk);
    assert_resets(1'b1, 1'b1, asserted);
    u_source.stop();
    release_with_access(asserted, RST_MIN_NS, 1'b1, 1'b1, STATUS, 1'b0, '0, resp, data);
    if (resp != ERROR) begin
      $error("STATUS read in the first cycle after both resets got %s", u_ahb.resp_name(resp));
    end
    u_ahb.read_expect(ID, ID_VALUE, '1, "ID after both resets");
    pass_after_reset(1'b1, "after both resets");
    wait_pass_end();
    check_pass_compared("after both resets");
  endtask

  // rst_n asserted in each clk cycle of a register transfer: 14 hclk periods
  // from the falling edge of hclk that starts it, 28 clk cycles where hclk is
  // two clk cycles and 31 where it is 2.2
  task automatic run_reset_sweep();
    int resp;
    logic [31:0] data;
    real done;
    real asserted;
    real fifth_edge;
    string what;
    int outcome [2][2];
    int offsets;
    outcome = '{'{0, 0}, '{0, 0}};
    offsets = int'($ceil(14.0 * hclk_period / clk_period - 1.0e-6));
    power_up();
    wait_init();
    for (int offset = 0; offset < offsets; offset++) begin
      for (int write = 0; write < 2; write++) begin
        what = $sformatf("rst_n %0d clk cycles into a %s", offset,
                         write ? "CTRL write" : "STEP read");
        u_ahb.write(STEP, 32'hA000 + offset);
        fork
          begin
            u_ahb.access(write ? CTRL : STEP, 1'(write), 3'd2, 32'hF, resp, data);
            done = $realtime;
          end
          begin
            @(negedge hclk);
            #(real'(offset) * clk_period + 0.05 * clk_period);
            clear_of_edges();
            assert_rst();
            asserted = $realtime;
            repeat (5) @(posedge hclk);
            fifth_edge = $realtime;
          end
        join
        // The third rising edge of hclk after rst_n falls is the first that
        // sees the reset, so an ERROR that it causes takes the cycles that
        // the fourth and fifth edges close. The access ends at the rising
        // edge after the falling edge that sees hreadyout high.
        if (resp == ERROR && done + 0.5 * hclk_period < fifth_edge - 0.01) begin
          $error("%s: ERROR ends %0.1f ns after rst_n fell, before the fifth rising edge of hclk",
                 what, done + 0.5 * hclk_period - asserted);
        end
        if (resp == OKAY) begin
          // Pending at the reset means not complete by the third rising edge
          // of hclk after rst_n falls; an acknowledge already crossing back
          // may still end with OKAY, within the two-stage synchronizer and
          // the response register
          if (done > asserted + 6.0 * hclk_period) begin
            $error("%s: OKAY %0.1f ns after rst_n fell", what, done - asserted);
          end
          if (!write && data != 32'hA000 + offset) begin
            $error("%s: OKAY with 0x%08h", what, data);
          end
        end else if (resp != ERROR) begin
          $error("%s: %s", what, u_ahb.resp_name(resp));
        end
        outcome[write][resp == OKAY]++;
        wait_until_ns(asserted + RST_MIN_NS);
        release_rst();
        wait_init();
        u_ahb.read_expect(CTRL, CTRL_RESET, '1, what);
        u_ahb.read_expect(STEP, 32'h0, '1, what);
      end
    end
    repeat (200) @(negedge clk);
    u_ahb.read_expect(CTRL, CTRL_RESET, '1, "CTRL at the end of the sweep");
    $display("reset sweep: reads %0d ERROR %0d OKAY, writes %0d ERROR %0d OKAY", outcome[0][0],
             outcome[0][1], outcome[1][0], outcome[1][1]);
    if (outcome[0][0] == 0 || outcome[0][1] == 0 || outcome[1][0] == 0 || outcome[1][1] == 0) begin
      $error("the reset sweep did not reach both a pending and a completed access");
    end
  endtask

  // Resets from a random state: random traffic, register accesses and
  // resets, then a clean pass that must equal the first
  task automatic run_reset_random(input int seed, input int rounds);
    load_vectors("pass");
    power_up();
    pass_after_reset(1'b0, "after power-up");
    wait_pass_end();
    u_sink.keep_reference();
    for (int r = 0; r < rounds; r++) begin
      void'($urandom(seed + r));
      random_round($sformatf("after resets from a random state (seed %0d)", seed + r));
    end
  endtask

  task automatic random_round(input string what);
    int resp;
    logic [31:0] data;
    bit traffic_on;
    real asserted;
    int kind;
    traffic_on = 1'b1;
    u_source.free_run(5);
    fork
      begin
        while (traffic_on) begin
          random_access();
        end
      end
      begin
        for (int k = 0; k < 8; k++) begin
          repeat ($urandom_range(3000, 200)) @(negedge clk);
          kind = $urandom_range(2);
          if (kind != 1) begin
            assert_rst();
          end
          if (kind != 0) begin
            hresetn = 1'b0;
          end
          if ($urandom_range(1)) begin
            u_source.free_run($urandom_range(30));
          end
          wait_ns(RST_MIN_NS * (1.0 + real'($urandom_range(100)) / 100.0));
          #(real'($urandom_range(999)) / 1000.0 * clk_period);
          hresetn = 1'b1;
          if (kind != 1) begin
            rst_n = 1'b1;
            rst_released();
          end
        end
        traffic_on = 1'b0;
      end
    join

    // Both resets at their minimum length from that state, then the pass again
    u_source.free_run(0);
    assert_resets(1'b1, 1'b1, asserted);
    u_source.stop();
    release_with_access(asserted, RST_MIN_NS, 1'b1, 1'b1, CTRL, 1'b0, '0, resp, data);
    if (resp != ERROR) begin
      $error("CTRL read in the first cycle after both resets got %s", u_ahb.resp_name(resp));
    end
    pass_after_reset(1'b1, what);
    wait_pass_end();
    check_pass_compared(what);
  endtask

  task automatic random_access();
    int resp;
    logic [31:0] data;
    logic [11:0] addr;
    logic [31:0] value;
    int pick;
    pick = $urandom_range(12);
    value = $urandom;
    case (pick)
      0: addr = CTRL;
      1: addr = STEP;
      2: addr = ALIGN;
      3: addr = STATUS;
      4, 5: addr = CH_DATA0 + 12'(4 * $urandom_range(3));
      6: addr = CH_ADDR;
      7: addr = UPDATES;
      8: addr = FRAME;
      9: addr = 12'($urandom_range(4095));
      10: addr = ERR_ENERGY0 + 12'(4 * $urandom_range(3));
      default: addr = ID;
    endcase
    u_ahb.access(addr, 1'($urandom_range(1)), ($urandom_range(9) == 0) ? 3'd1 : 3'd2, value,
                 resp, data);
    if (!hresetn) begin
      @(posedge hresetn);
    end
    u_ahb.cycles($urandom_range(20));
  endtask

  //--------------------------------------------------------------------------
  // Run selection and watchdog

  longint watchdog_cycles = 200000;

  initial begin
    int seed;
    int rounds;
    seed = 1;
    rounds = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    for (int b = 0; b < 4; b++) begin
      update_count[b] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, clk %.3f ns, hclk %.3f ns, seed %0d", test_name, clk_period, hclk_period,
             seed);
    case (test_name)
      "workload", "align0", "align300", "align511", "stream", "lpbk", "step", "energy", "pass": begin
        run_scenario(test_name);
      end
      "ahb": run_ahb();
      "reset": run_reset();
      "reset_sweep": run_reset_sweep();
      "reset_random": run_reset_random(seed, rounds);
      default: $error("unknown test %s", test_name);
    endcase
    // Only where hclk's period is given, so that runs without it print what they always did
    if (hclk_given) begin
      $display("timed register writes: %0d, OKAY at most %0d cycles after their cycle (the vectors allow %0d)",
               timed_writes, write_lag_max, WRITE_DELAY + WRITE_MARGIN);
    end
    $display("run %s ends at cycle %0d, %0d register accesses OKAY, %0d ERROR, longest wait %0d hclk cycles",
             test_name, now, u_ahb.okay_count, u_ahb.error_count, u_ahb.longest_wait);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    while (now < watchdog_cycles) begin
      @(negedge clk);
    end
    $error("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

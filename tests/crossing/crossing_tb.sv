// Register crossing of fde_top at one clock ratio (+clk_ps, against hclk at 2.0 ns with a
// drifting phase), with the partitions replaced by idle stand-ins. Random AHB-Lite traffic is
// checked against a register model, and each reset is asserted in each cycle of a transfer.
// The run ends with one PASS or FAIL line, and fails when a coverage point is missed.
module crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fde_pkg::*;

  // Register map, word addresses
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int STEP = 2;
  localparam int ALIGN = 3;
  localparam int STATUS = 4;
  localparam int UPDATES = 5;
  localparam int FRAME = 6;
  localparam int CH_DATA0 = 8;
  localparam int CH_ADDR = 12;
  localparam int ERR_ENERGY0 = 16;

  localparam logic [31:0] ID_VALUE = 32'h4644_1003;
  localparam logic [31:0] STATUS_FIXED_MASK = 32'hFF08_000F;

  // Interface figures
  localparam real HCLK_PERIOD = 2.0;
  localparam real RST_N_LOW = 40.0;
  localparam real HRESETN_LOW = 20.0;
  localparam int CROSSING_WAITS = 6;

  // With the crossing free, the acknowledge can land just after the sixth edge when the
  // clocks drift, so one more wait state is allowed there
  localparam int FREE_WAITS_MAX = CROSSING_WAITS + 1;
  localparam int FREE_GAP_EDGES = 8;
  localparam int HANG_CYCLES = 64;

  localparam real ROUND_LIMIT_NS = 200000.0;
  localparam int PHASE_BINS = 10;
  localparam int REPORTED = 10;
  localparam int STOP_ERRORS = 20;

  // Transfer kinds, expectations and outcomes
  localparam int KIND_CROSSING = 0;
  localparam int KIND_ID = 1;
  localparam int KIND_REFUSED = 2;
  localparam int KIND_OTHER = 3;
  localparam int KIND_IDLE = 4;

  localparam int EXPECT_CROSSING = 0;
  localparam int EXPECT_FREE = 1;
  localparam int EXPECT_ID = 2;
  localparam int EXPECT_REFUSED = 3;
  localparam int EXPECT_SAMPLE_DOWN = 4;
  localparam int EXPECT_FABRIC_RESET = 5;

  localparam int PENDING = 0;
  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int ABORTED = 3;
  localparam int NOT_SENT = 4;

  // Reset kinds
  localparam int RESET_SAMPLE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH = 2;

  // Cycle of the crossing transfer that a reset falls in
  localparam int SPOT_NONE = 0;
  localparam int SPOT_ADDRESS = 1;
  localparam int SPOT_WAIT1 = 2;
  localparam int SPOT_RESPONSE = 9;
  localparam int SPOTS = 10;

  // State of the crossing at the reset
  localparam int HS_IDLE = 0;
  localparam int HS_REQUEST_CROSSING = 1;
  localparam int HS_REQUEST_SEEN = 2;
  localparam int HS_ACK_CROSSING = 3;
  localparam int HS_ACK_SEEN = 4;
  localparam int HS_RETURN = 5;
  localparam int HS_STATES = 6;

  class Transfer;
    int          id;
    int          kind;
    logic        sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_waits;
    bit          cancel_on_error;
    int          drive_edge;

    int          expectation;
    int          outcome;
    logic [31:0] rdata;
    int          waits;
    bit          error_first;
    bit          held;
    bit          crossing_free;
    int          accept_edge;
    int          done_edge;
    int          served;
    bit          clk_refused;
    logic [31:0] snapshot;
  endclass

  typedef struct {
    int third_edge;
    bit ack_back;
  } sample_fall_t;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  real clk_period = 1.0;
  real clk_next;
  real hclk_half = 1.0;
  real hclk_next;
  real last_clk_rise = 0.0;
  int  drift_min = 0;
  int  drift_max = 0;

  // Edge times are kept as reals and each delay is taken from the absolute time, so the
  // picosecond rounding of a delay does not accumulate and the phase drifts as it would
  // between two oscillators
  task automatic run_clk();
    forever begin
      #(clk_next - $realtime);
      clk = ~clk;
      if (clk) last_clk_rise = $realtime;
      clk_next += clk_period / 2.0;
    end
  endtask

  task automatic run_hclk();
    forever begin
      #(hclk_next - $realtime);
      hclk = ~hclk;
      hclk_next += hclk_half;
    end
  endtask

  task automatic set_drift(input int ppm);
    hclk_half = HCLK_PERIOD / 2.0 * (1.0 + real'(ppm) * 1.0e-6);
    if (ppm < drift_min) drift_min = ppm;
    if (ppm > drift_max) drift_max = ppm;
  endtask

  // AHB-Lite bus with one other slave behind the same decoder
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        data_ours = 1'b0;
  logic        data_other = 1'b0;
  logic        other_ready = 1'b1;

  assign hready = data_ours ? hreadyout : (data_other ? other_ready : 1'b1);

  // Design
  logic [3:0]             bout_valid;
  logic [15:0]            bout_i [4];
  logic [15:0]            bout_q [4];
  logic [1:0]             lpbk_sel;
  logic [SCAN_CHAINS-1:0] scan_out;

  fde_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .bin0_valid    (1'b0),
    .bin0_i        (16'd0),
    .bin0_q        (16'd0),
    .bout0_valid   (bout_valid[0]),
    .bout0_i       (bout_i[0]),
    .bout0_q       (bout_q[0]),
    .bin1_valid    (1'b0),
    .bin1_i        (16'd0),
    .bin1_q        (16'd0),
    .bout1_valid   (bout_valid[1]),
    .bout1_i       (bout_i[1]),
    .bout1_q       (bout_q[1]),
    .bin2_valid    (1'b0),
    .bin2_i        (16'd0),
    .bin2_q        (16'd0),
    .bout2_valid   (bout_valid[2]),
    .bout2_i       (bout_i[2]),
    .bout2_q       (bout_q[2]),
    .bin3_valid    (1'b0),
    .bin3_i        (16'd0),
    .bin3_q        (16'd0),
    .bout3_valid   (bout_valid[3]),
    .bout3_i       (bout_i[3]),
    .bout3_q       (bout_q[3]),
    .lpbk_valid    (1'b0),
    .lpbk_i        (16'd0),
    .lpbk_q        (16'd0),
    .lpbk_sel      (lpbk_sel),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Errors and the end of the run
  int    errors = 0;
  int    checks = 0;
  string first_error = "";
  bit    stop_run = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= REPORTED) $display("%12.3f ns: %s", $realtime, message);
    if (errors >= STOP_ERRORS) stop_run = 1'b1;
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // Register model of the read-write registers, by word address
  logic [31:0] model [int];
  logic [31:0] field_mask [int];

  // CTRL resets with RELOCK_STOP set. The loop-back input is idle here, so no relock ever
  // clears the enables.
  logic [31:0] reset_value [int];

  initial begin
    field_mask[CTRL] = 32'h0000_001F;
    field_mask[STEP] = 32'h0000_FFFF;
    field_mask[ALIGN] = 32'h0000_01FF;
    for (int j = 0; j < 4; j++) field_mask[CH_DATA0 + j] = 32'hFFFF_FFFF;
    foreach (field_mask[a]) reset_value[a] = '0;
    reset_value[CTRL] = 32'h0000_0010;
    foreach (field_mask[a]) model[a] = reset_value[a];
  end

  function automatic bit is_rw(input int word);
    return field_mask.exists(word);
  endfunction

  function automatic string reg_name(input int word);
    case (word)
      ID: return "ID";
      CTRL: return "CTRL";
      STEP: return "STEP";
      ALIGN: return "ALIGN";
      STATUS: return "STATUS";
      UPDATES: return "UPDATES";
      FRAME: return "FRAME";
      CH_ADDR: return "CH_ADDR";
      default: begin
        if (word >= CH_DATA0 && word < CH_DATA0 + 4) return $sformatf("CH_DATA%0d", word - CH_DATA0);
        if (word >= ERR_ENERGY0 && word < ERR_ENERGY0 + 4) return $sformatf("ERR_ENERGY%0d", word - ERR_ENERGY0);
        return $sformatf("0x%03h", word * 4);
      end
    endcase
  endfunction

  function automatic string describe(input Transfer t);
    return $sformatf("%s %s (transfer %0d)", t.write ? "write" : "read", reg_name(int'(t.addr[11:2])), t.id);
  endfunction

  // Access rights as the interface gives them, for a 32-bit aligned access
  function automatic int decode(input logic [11:0] addr, input logic write, input logic [2:0] size);
    int word;
    word = int'(addr[11:2]);
    if (size != 3'd2 || addr[1:0] != 2'd0) return KIND_REFUSED;
    if (word == ID) return write ? KIND_REFUSED : KIND_ID;
    if (is_rw(word) || word == STATUS) return KIND_CROSSING;
    if (word == UPDATES || word == FRAME || (word >= ERR_ENERGY0 && word < ERR_ENERGY0 + 4)) begin
      return write ? KIND_REFUSED : KIND_CROSSING;
    end
    if (word == CH_ADDR) return write ? KIND_CROSSING : KIND_REFUSED;
    return KIND_REFUSED;
  endfunction

  // Sample-domain events as seen from hclk, counted in hclk edges
  int           hclk_edges = 0;
  sample_fall_t sample_falls [$];
  int           sample_down_edge = 3;
  int           frame_rise_edge = -1;
  bit           frame_risen = 1'b0;
  int           fabric_release_edge = -100;

  always @(posedge dut.frame_run) begin
    frame_rise_edge = hclk_edges;
    frame_risen = 1'b1;
  end

  // INIT_DONE reaches hclk through two stages, and its rise may share an edge with hclk, so
  // the first three edges after it may answer either way
  function automatic int sample_expect(input int accept_edge);
    if (!frame_risen) return accept_edge >= sample_down_edge ? EXPECT_SAMPLE_DOWN : EXPECT_CROSSING;
    if (accept_edge <= frame_rise_edge) return EXPECT_SAMPLE_DOWN;
    if (accept_edge <= frame_rise_edge + 3) return EXPECT_FREE;
    return EXPECT_CROSSING;
  endfunction

  // Transfers the crossing may serve, oldest first
  Transfer candidates [$];
  Transfer last_served;
  int      expected_ch_pulses = 0;
  int      expected_align_pulses = 0;
  int      ch_pulses = 0;
  int      align_pulses = 0;
  logic [7:0] expected_ch_addr;

  // Figures
  int transfers_sent = 0;
  int crossing_reads = 0;
  int crossing_writes = 0;
  int writes_once = 0;
  int id_reads = 0;
  int refused_errors = 0;
  int down_errors = 0;
  int fabric_errors = 0;
  int pending_errors = 0;
  int free_outcomes = 0;
  int other_transfers = 0;
  int idle_cycles_sent = 0;
  int held_by_other = 0;
  int back_to_back = 0;
  int cancelled = 0;
  int aborted = 0;
  int cut_served [2];
  int waits_free [int];
  int waits_busy [int];
  int phase_hits [PHASE_BINS];
  int reset_points [3][SPOTS];
  int reset_states [3][HS_STATES];
  int reset_trials [3];
  int first_after_fabric [5];
  int first_okay_after_init = 0;
  int last_crossing_done = -100;

  // Master: drives on the rising edge of hclk and reads the response of the cycle it closes
  Transfer queue [$];
  Transfer addr_op;
  Transfer data_op;
  int      other_waits_left = 0;
  int      transfer_count = 0;
  logic [31:0] noise = 32'h1234_5678;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  function automatic bit is_transfer(input Transfer t);
    return t != null && t.sel && t.trans[1];
  endfunction

  task automatic drive_address(input Transfer t);
    if (t == null) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      haddr <= next_noise()[11:0];
    end else begin
      hsel <= t.sel;
      htrans <= t.trans;
      haddr <= t.addr;
      hwrite <= t.write;
      hsize <= t.size;
    end
  endtask

  function automatic Transfer next_op();
    if (queue.size() == 0 || queue[0].drive_edge > hclk_edges) return null;
    return queue.pop_front();
  endfunction

  // Address phase presented between edges, for the cycle in which hresetn rises
  task automatic present_now(input Transfer t);
    addr_op = t;
    drive_address(t);
  endtask

  // Phase of clk at an hclk edge, as a fraction of the clk period
  function automatic int phase_bin();
    real phase;
    phase = ($realtime - last_clk_rise) / clk_period;
    if (phase < 0.0) phase = 0.0;
    return int'($floor(phase * PHASE_BINS)) % PHASE_BINS;
  endfunction

  function automatic void accept(input Transfer t);
    t.accept_edge = hclk_edges;
    if (t.kind == KIND_OTHER) begin
      other_transfers++;
      return;
    end
    transfers_sent++;
    if (hclk_edges - fabric_release_edge <= 5) first_after_fabric[hclk_edges - fabric_release_edge - 1]++;

    // Taken in the slave's own reset release
    if (hclk_edges - fabric_release_edge <= 2) begin
      t.expectation = EXPECT_FABRIC_RESET;
    end else if (t.kind == KIND_ID) begin
      t.expectation = EXPECT_ID;
    end else if (t.kind == KIND_REFUSED) begin
      t.expectation = EXPECT_REFUSED;
    end else begin
      t.expectation = sample_expect(hclk_edges);
    end
    if (t.kind == KIND_CROSSING && (t.expectation == EXPECT_CROSSING || t.expectation == EXPECT_FREE)) begin
      candidates.push_back(t);
      t.crossing_free = hclk_edges - last_crossing_done >= FREE_GAP_EDGES;
      phase_hits[phase_bin()]++;
    end
  endfunction

  function automatic bit pending_at_fall(input Transfer t, output bit ack_back);
    ack_back = 1'b0;
    foreach (sample_falls[k]) begin
      if (t.accept_edge < sample_falls[k].third_edge && sample_falls[k].third_edge < t.done_edge) begin
        ack_back = sample_falls[k].ack_back;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Outcome of a completed transfer against the interface
  function automatic void judge(input Transfer t);
    bit pending;
    bit ack_back;
    string what;
    what = describe(t);
    case (t.expectation)
      EXPECT_ID: begin
        id_reads++;
        check(t.outcome == OKAY && t.waits == 0, $sformatf("%s: %s after %0d wait states, expected a zero-wait OKAY",
              what, t.outcome == OKAY ? "OKAY" : "ERROR", t.waits));
        check(t.rdata == ID_VALUE, $sformatf("%s returned 0x%08h, expected 0x%08h", what, t.rdata, ID_VALUE));
      end

      EXPECT_REFUSED, EXPECT_SAMPLE_DOWN, EXPECT_FABRIC_RESET: begin
        if (t.expectation == EXPECT_REFUSED) refused_errors++;
        else if (t.expectation == EXPECT_SAMPLE_DOWN) down_errors++;
        else fabric_errors++;
        check(t.outcome == ERROR && t.waits == 1, $sformatf("%s: %s after %0d wait states, expected ERROR at once (%s)",
              what, t.outcome == OKAY ? "OKAY" : "ERROR", t.waits,
              t.expectation == EXPECT_REFUSED ? "refused in hclk" :
              t.expectation == EXPECT_SAMPLE_DOWN ? "sample domain in reset or initializing" :
              "arrived in the slave's reset release"));
      end

      default: begin
        pending = pending_at_fall(t, ack_back);
        if (t.expectation == EXPECT_FREE) free_outcomes++;
        if (t.outcome == OKAY) begin
          if (pending) begin
            check(ack_back, $sformatf("%s pending at a sample-domain reset got OKAY, its acknowledge was not crossing back", what));
          end
          last_crossing_done = t.done_edge;
          if (t.write) crossing_writes++;
          else crossing_reads++;
          check(t.served == 1, $sformatf("%s got OKAY but was served %0d times", what, t.served));
          check(!t.clk_refused, $sformatf("%s got OKAY but was served while the sample domain was initializing", what));
          check(t.waits >= CROSSING_WAITS, $sformatf("%s got OKAY after %0d wait states, fewer than the crossing's %0d",
                what, t.waits, CROSSING_WAITS));
          if (!pending && t.crossing_free) begin
            check(t.waits <= FREE_WAITS_MAX, $sformatf("%s with the crossing free took %0d wait states", what, t.waits));
          end
          if (t.crossing_free) waits_free[t.waits]++;
          else waits_busy[t.waits]++;
          if (t.write) begin
            check(t.rdata == 0, $sformatf("%s: hrdata 0x%08h on a write", what, t.rdata));
            if (t.served == 1) writes_once++;
          end else begin
            check(t.rdata === t.snapshot, $sformatf("%s returned 0x%08h, the sample domain held 0x%08h when it was served",
                  what, t.rdata, t.snapshot));
            check_status_fields(t);
          end
        end else begin
          if (pending) begin
            pending_errors++;
            cut_served[t.served > 0 ? 1 : 0]++;
          end else if (t.expectation == EXPECT_FREE) begin
            check(t.waits == 1 && t.served == 0, $sformatf("%s ERROR at the end of initialization after %0d wait states, served %0d times",
                  what, t.waits, t.served));
          end else begin
            fail($sformatf("%s got ERROR with the sample domain running and no reset", what));
          end
        end
      end
    endcase
  endfunction

  function automatic void check_status_fields(input Transfer t);
    int word;
    word = int'(t.addr[11:2]);
    if (word == STATUS) begin
      check((t.rdata & STATUS_FIXED_MASK) == 32'h1, $sformatf("STATUS read 0x%08h: INIT_DONE not 1 or a reserved bit set", t.rdata));
    end else if (word == FRAME) begin
      check(t.rdata[31:16] == 0, $sformatf("FRAME read 0x%08h with upper bits set", t.rdata));
    end
  endfunction

  // Response of the cycle that this edge closes
  function automatic void check_response();
    if (data_ours && is_transfer(data_op)) begin
      if (hrdata !== 32'd0 && !(hreadyout && !hresp && !data_op.write)) begin
        fail($sformatf("%s: hrdata 0x%08h outside the last cycle of an OKAY read", describe(data_op), hrdata));
      end
      if (hreadyout !== 1'b1) begin
        data_op.waits++;
        if (hresp === 1'b1) begin
          if (data_op.error_first) fail($sformatf("%s: ERROR first cycle repeated", describe(data_op)));
          data_op.error_first = 1'b1;
        end else if (data_op.error_first) begin
          fail($sformatf("%s: ERROR first cycle not followed by its second", describe(data_op)));
        end
      end else if (hresp === 1'b1 && !data_op.error_first) begin
        fail($sformatf("%s: ERROR without its first cycle", describe(data_op)));
      end else if (hresp !== 1'b1 && data_op.error_first) begin
        fail($sformatf("%s: OKAY after an ERROR first cycle", describe(data_op)));
      end
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
      fail($sformatf("outside its own data phase the slave gives hreadyout %b hresp %b hrdata 0x%08h%s",
           hreadyout, hresp, hrdata, data_ours ? " (IDLE or BUSY)" : ""));
    end
  endfunction

  always @(posedge hclk) begin
    bit ready;
    bit cancel;
    hclk_edges++;

    // The master is reset with the fabric: transfers in flight are dropped
    if (hresetn !== 1'b1) begin
      if (data_op != null) begin
        data_op.outcome = ABORTED;
        aborted++;
      end
      if (addr_op != null) addr_op.outcome = NOT_SENT;
      foreach (queue[k]) queue[k].outcome = NOT_SENT;
      queue.delete();
      data_op = null;
      addr_op = null;
      data_ours <= 1'b0;
      data_other <= 1'b0;
      other_ready <= 1'b1;
      drive_address(null);
      hwdata <= next_noise();
    end else begin
      ready = data_ours ? hreadyout : (data_other ? other_ready : 1'b1);
      check_response();
      if (data_op != null && data_op.waits > HANG_CYCLES) begin
        fail($sformatf("%s holds hreadyout low for %0d hclk cycles", describe(data_op), data_op.waits));
        stop_run = 1'b1;
      end

      if (ready) begin
        if (data_op != null) begin
          data_op.outcome = hresp ? ERROR : OKAY;
          data_op.rdata = hrdata;
          data_op.done_edge = hclk_edges;
          judge(data_op);
          data_op = null;
        end

        // Address phase taken
        data_ours <= addr_op != null && addr_op.sel;
        data_other <= 1'b0;
        other_ready <= 1'b1;
        if (addr_op != null) begin
          if (addr_op.kind == KIND_IDLE) idle_cycles_sent++;
          if (addr_op.kind == KIND_OTHER && addr_op.trans[1]) begin
            accept(addr_op);
            data_other <= 1'b1;
            other_waits_left = addr_op.other_waits;
            other_ready <= addr_op.other_waits == 0;
          end else if (is_transfer(addr_op)) begin
            accept(addr_op);
            data_op = addr_op;
          end
        end
        // A read carries the data-phase hwdata through the crossing too, which tells it from
        // an earlier read of the same register
        if (data_op != null && !data_op.write) data_op.wdata = next_noise();
        hwdata <= data_op != null ? data_op.wdata : next_noise();

        // Next address phase, back to back when the queue has one
        addr_op = next_op();
        if (is_transfer(addr_op) && data_op != null) back_to_back++;
        drive_address(addr_op);
      end else begin
        if (data_other) begin
          other_waits_left--;
          other_ready <= other_waits_left <= 0;
          if (is_transfer(addr_op) && !addr_op.held) begin
            addr_op.held = 1'b1;
            held_by_other++;
          end
        end

        // After an ERROR first cycle the master may take back its next address phase
        cancel = data_op != null && data_op.error_first && addr_op != null && addr_op.cancel_on_error;
        if (cancel) begin
          queue.push_front(addr_op);
          addr_op = null;
          cancelled++;
          drive_address(null);
        end else if (addr_op == null || !addr_op.trans[1]) begin
          addr_op = next_op();
          drive_address(addr_op);
        end
      end
    end
  end

  // Accesses leaving the crossing into the sample domain, and the register model
  always @(posedge clk) begin
    logic [42:0] request;
    int word;
    Transfer found;
    int found_index;

    if (dut.core_rst_n === 1'b0) begin
      candidates.delete();
      foreach (model[a]) model[a] = reset_value[a];
    end else if (dut.access_valid === 1'b1) begin
      request = dut.access_request;
      word = int'(request[41:32]);
      found = null;
      found_index = -1;
      foreach (candidates[k]) begin
        if (found == null && candidates[k].write == request[42] && int'(candidates[k].addr[11:2]) == word &&
            candidates[k].wdata == request[31:0]) begin
          found = candidates[k];
          found_index = k;
        end
      end
      if (found == null) begin
        if (last_served != null && last_served.write == request[42] && int'(last_served.addr[11:2]) == word) begin
          fail($sformatf("%s served a second time", describe(last_served)));
        end else begin
          fail($sformatf("crossing served %s %s that no live transfer asked for (a transfer cut by the sample-domain reset?)",
               request[42] ? "a write of" : "a read of", reg_name(word)));
        end
      end else begin
        found.served++;
        last_served = found;

        // Older requests can never be served after a newer one
        for (int k = 0; k <= found_index; k++) void'(candidates.pop_front());
        if (dut.frame_run !== 1'b1) begin
          found.clk_refused = 1'b1;
        end else if (request[42]) begin
          if (is_rw(word)) model[word] = request[31:0] & field_mask[word];
          if (word == CH_ADDR) begin
            expected_ch_pulses++;
            expected_ch_addr = request[7:0];
          end
          if (word == ALIGN) expected_align_pulses++;
        end else if (is_rw(word)) begin
          found.snapshot = model[word];
        end else if (word == STATUS) begin
          found.snapshot = dut.u_regs.status_value;
        end else if (word == FRAME) begin
          found.snapshot = {16'd0, dut.frame_block};
        end else begin
          found.snapshot = '0;
        end
      end
    end

    // Register-side strobes of CH_ADDR and ALIGN writes
    if (dut.ch_valid === 1'b1) begin
      ch_pulses++;
      check(dut.ch_addr == expected_ch_addr, $sformatf("ch_addr 0x%02h, the last CH_ADDR write was 0x%02h",
            dut.ch_addr, expected_ch_addr));
    end
    if (dut.align_write === 1'b1) align_pulses++;
  end

  // Crossing data is taken only once it has been stable for three edges of the taking clock,
  // the two synchronizer stages of its request or acknowledge and the edge that takes it
  logic [42:0] request_data_seen;
  logic [42:0] dst_request_seen;
  int          request_stable = 0;
  int          request_stable_taken = 0;
  logic [32:0] response_data_seen;
  logic [32:0] src_response_seen;
  int          response_stable = 0;
  int          response_stable_taken = 0;

  always @(posedge clk) begin
    if (dut.u_handshake.dst_request !== dst_request_seen && request_stable_taken < 3) begin
      fail($sformatf("dst_request taken %0d clk edges after request_data changed, before its synchronized request",
           request_stable_taken));
    end
    dst_request_seen = dut.u_handshake.dst_request;
    if (dut.u_handshake.request_data !== request_data_seen) request_stable = 1;
    else if (request_stable < 3) request_stable++;
    request_data_seen = dut.u_handshake.request_data;
    request_stable_taken = request_stable;
  end

  always @(posedge hclk) begin
    if (dut.u_handshake.src_response !== src_response_seen && response_stable_taken < 3) begin
      fail($sformatf("src_response taken %0d hclk edges after response_data changed, before its synchronized acknowledge",
           response_stable_taken));
    end
    src_response_seen = dut.u_handshake.src_response;
    if (dut.u_handshake.response_data !== response_data_seen) response_stable = 1;
    else if (response_stable < 3) response_stable++;
    response_data_seen = dut.u_handshake.response_data;
    response_stable_taken = response_stable;
  end

  // Where a reset lands
  function automatic int crossing_state();
    if (dut.u_handshake.request === 1'b1 && dut.u_handshake.ack_sync === 1'b1) return HS_ACK_SEEN;
    if (dut.u_handshake.ack === 1'b1 && dut.u_handshake.ack_sync !== 1'b1) return HS_ACK_CROSSING;
    if (dut.u_handshake.request === 1'b1 && dut.u_handshake.request_sync === 1'b1) return HS_REQUEST_SEEN;
    if (dut.u_handshake.request === 1'b1) return HS_REQUEST_CROSSING;
    if (dut.u_handshake.request_sync === 1'b1 || dut.u_handshake.ack === 1'b1 || dut.u_handshake.ack_sync === 1'b1) return HS_RETURN;
    return HS_IDLE;
  endfunction

  // Cycle of the crossing transfer in flight, or of the one whose address phase is out
  function automatic int spot();
    if (data_op != null && data_op.kind == KIND_CROSSING) begin
      if (hreadyout === 1'b1) return SPOT_RESPONSE;
      return (data_op.waits >= 6) ? SPOT_WAIT1 + 6 : SPOT_WAIT1 + data_op.waits;
    end
    if (addr_op != null && addr_op.kind == KIND_CROSSING) return SPOT_ADDRESS;
    return SPOT_NONE;
  endfunction

  function automatic string spot_name(input int s);
    case (s)
      SPOT_NONE: return "none";
      SPOT_ADDRESS: return "address";
      SPOT_RESPONSE: return "response";
      SPOT_WAIT1 + 6: return "wait7+";
      default: return $sformatf("wait%0d", s - SPOT_WAIT1 + 1);
    endcase
  endfunction

  function automatic string state_name(input int s);
    case (s)
      HS_IDLE: return "idle";
      HS_REQUEST_CROSSING: return "request crossing";
      HS_REQUEST_SEEN: return "request seen";
      HS_ACK_CROSSING: return "ack crossing";
      HS_ACK_SEEN: return "ack seen";
      default: return "return to idle";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      RESET_SAMPLE: return "rst_n";
      RESET_FABRIC: return "hresetn";
      RESET_BOTH: return "both";
      default: return "?";
    endcase
  endfunction

  // Transfers
  function automatic Transfer new_transfer(input int kind, input logic [11:0] addr, input logic write,
                                           input logic [2:0] size, input logic [31:0] wdata);
    Transfer t;
    t = new();
    t.id = transfer_count++;
    t.kind = kind;
    t.sel = kind != KIND_OTHER && kind != KIND_IDLE;
    t.trans = 2'b10;
    t.addr = addr;
    t.write = write;
    t.size = size;
    t.wdata = wdata;
    t.cancel_on_error = $urandom_range(0, 1);
    t.drive_edge = 0;
    t.outcome = PENDING;
    t.served = 0;
    return t;
  endfunction

  function automatic Transfer access(input int word, input logic write, input logic [31:0] wdata);
    logic [11:0] addr;
    addr = 12'(word * 4);
    return new_transfer(decode(addr, write, 3'd2), addr, write, 3'd2, wdata);
  endfunction

  function automatic int random_rw();
    int pick;
    pick = $urandom_range(0, 6);
    return pick < 3 ? CTRL + pick : CH_DATA0 + pick - 3;
  endfunction

  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = $urandom;
    return value == 0 ? 32'h1 : value;
  endfunction

  function automatic Transfer crossing_op();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 42) return access(random_rw(), 1'b1, random_value());
    if (pick < 84) return access(random_rw(), 1'b0, '0);
    if (pick < 88) return access(CH_ADDR, 1'b1, $urandom);
    if (pick < 91) return access(STATUS, 1'b1, $urandom);
    if (pick < 94) return access(STATUS, 1'b0, '0);
    if (pick < 96) return access(FRAME, 1'b0, '0);
    if (pick < 98) return access(UPDATES, 1'b0, '0);
    return access(ERR_ENERGY0 + $urandom_range(0, 3), 1'b0, '0);
  endfunction

  function automatic Transfer refused_op();
    int pick;
    logic [11:0] addr;
    pick = $urandom_range(0, 5);
    case (pick)
      0: return new_transfer(KIND_REFUSED, 12'(random_rw() * 4), $urandom_range(0, 1), 3'($urandom_range(0, 1)), $urandom);
      1: return new_transfer(KIND_REFUSED, 12'(random_rw() * 4 + $urandom_range(1, 3)), $urandom_range(0, 1), 3'd2, $urandom);
      2: begin
        addr = 12'($urandom_range(20, 1023) * 4);
        return new_transfer(KIND_REFUSED, addr, $urandom_range(0, 1), 3'd2, $urandom);
      end
      3: return access(CH_ADDR, 1'b0, '0);
      4: return access(ERR_ENERGY0 + $urandom_range(0, 3), 1'b1, $urandom);
      default: begin
        case ($urandom_range(0, 3))
          0: return access(ID, 1'b1, $urandom);
          1: return access(UPDATES, 1'b1, $urandom);
          2: return access(FRAME, 1'b1, $urandom);
          default: return access(7, 1'b0, '0);
        endcase
      end
    endcase
  endfunction

  function automatic Transfer random_op();
    int pick;
    Transfer t;
    pick = $urandom_range(0, 99);
    if (pick < 62) return crossing_op();
    if (pick < 68) return access(ID, 1'b0, '0);
    if (pick < 80) return refused_op();
    if (pick < 90) begin
      t = new_transfer(KIND_OTHER, next_noise()[11:0], $urandom_range(0, 1), 3'd2, $urandom);
      t.other_waits = $urandom_range(0, 4);
      return t;
    end
    t = new_transfer(KIND_IDLE, next_noise()[11:0], 1'b0, 3'd2, '0);
    t.sel = $urandom_range(0, 1);
    t.trans = $urandom_range(0, 3) == 0 ? 2'b01 : 2'b00;
    return t;
  endfunction

  task automatic issue(input Transfer t);
    queue.push_back(t);
  endtask

  task automatic wait_done(input Transfer t);
    while (t.outcome == PENDING && !stop_run) @(posedge hclk);
  endtask

  task automatic wait_quiet(input int edges);
    int quiet;
    quiet = 0;
    while (quiet < edges && !stop_run) begin
      @(posedge hclk);
      if (queue.size() == 0 && addr_op == null && data_op == null) quiet++;
      else quiet = 0;
    end
  endtask

  // Reads every read-write register, and checks it against the model
  task automatic read_back();
    int order [7];
    Transfer t;
    for (int k = 0; k < 7; k++) order[k] = k < 3 ? CTRL + k : CH_DATA0 + k - 3;
    order.shuffle();
    foreach (order[k]) begin
      t = access(order[k], 1'b0, '0);
      issue(t);
    end
    wait_done(t);
  endtask

  // Polls until the sample domain answers again after its reset
  task automatic wait_sample_ready();
    Transfer t;
    for (int k = 0; k < 400 && !stop_run; k++) begin
      t = access(k % 2 ? STATUS : random_rw(), 1'b0, '0);
      issue(t);
      wait_done(t);
      if (t.outcome == OKAY) begin
        first_okay_after_init++;
        return;
      end
    end
    fail("no OKAY from the sample domain within 400 accesses after its reset");
  endtask

  task automatic pulse_reset(input int kind, input int first_delay);
    Transfer first;
    if (kind != RESET_FABRIC) begin
      sample_falls.push_back('{third_edge: hclk_edges + 3, ack_back: dut.u_handshake.ack === 1'b1});
      if (sample_falls.size() > 8) void'(sample_falls.pop_front());
      sample_down_edge = hclk_edges + 3;
      frame_risen = 1'b0;
      rst_n = 1'b0;
    end
    if (kind != RESET_SAMPLE) hresetn = 1'b0;
    #((kind == RESET_FABRIC) ? HRESETN_LOW : RST_N_LOW);
    if (kind != RESET_SAMPLE) begin
      hresetn = 1'b1;
      fabric_release_edge = hclk_edges;
    end
    if (kind != RESET_FABRIC) rst_n = 1'b1;

    // First access after the release, from the cycle in which hresetn rises
    if (kind != RESET_SAMPLE) begin
      first = random_op();
      while (first.kind == KIND_OTHER || first.kind == KIND_IDLE) first = random_op();
      if (first_delay == 0) begin
        present_now(first);
      end else begin
        first.drive_edge = hclk_edges + first_delay;
        issue(first);
      end
      wait_done(first);
    end
  endtask

  // One reset of the given kind at an offset from the address phase of a target transfer,
  // alone or behind a back-to-back transfer with more queued after it
  task automatic reset_trial(input int kind, input int slot, input bit mid_traffic);
    Transfer target;
    Transfer t;
    int base;
    int point;
    real fraction;
    int first_delay;

    wait_quiet(10);

    // Registers hold values the reset must clear
    for (int k = 0; k < 2; k++) issue(access(random_rw(), 1'b1, random_value()));
    wait_quiet(2);

    base = hclk_edges + 4;
    if (mid_traffic) begin
      t = crossing_op();
      t.drive_edge = base - 1;
      issue(t);
    end
    target = crossing_op();
    target.drive_edge = base;
    issue(target);
    if (mid_traffic) begin
      for (int k = 0; k < 3; k++) issue(random_op());
    end

    fraction = 0.05 + 0.9 * real'($urandom_range(0, 1000)) / 1000.0;
    // Behind a back-to-back transfer the target starts about eight cycles later
    wait (hclk_edges >= base + slot + (mid_traffic ? 8 : 0));
    #(fraction * HCLK_PERIOD);

    point = spot();
    reset_points[kind][point]++;
    reset_states[kind][crossing_state()]++;
    reset_trials[kind]++;

    first_delay = $urandom_range(0, 4);
    pulse_reset(kind, first_delay);
    if (kind != RESET_FABRIC) wait_sample_ready();
    wait_quiet(4);
    read_back();
    wait_quiet(4);
  endtask

  task automatic traffic(input int count);
    for (int k = 0; k < count && !stop_run; k++) begin
      issue(random_op());
      if ($urandom_range(0, 3) == 0) begin
        while (queue.size() > 0 && !stop_run) @(posedge hclk);
      end
      while (queue.size() > 3 && !stop_run) @(posedge hclk);
    end
  endtask

  // Report
  function automatic string histogram(input int counts [int]);
    string text;
    text = "";
    foreach (counts[w]) text = {text, $sformatf(" %0d:%0d", w, counts[w])};
    return text == "" ? " none" : text;
  endfunction

  task automatic coverage_hole(input bit missed, input string what);
    if (missed) fail($sformatf("not covered: %s", what));
  endtask

  int seed = 1;
  int clk_ps = 1000;
  int rounds = 8;
  int segment_transfers = 400;

  task automatic report();
    int fewest_phase;
    int points;
    fewest_phase = phase_hits[0];
    foreach (phase_hits[b]) if (phase_hits[b] < fewest_phase) fewest_phase = phase_hits[b];
    points = reset_trials[0] + reset_trials[1] + reset_trials[2];

    // Coverage
    coverage_hole(crossing_reads == 0 || crossing_writes == 0, "crossing reads and writes with OKAY");
    coverage_hole(refused_errors == 0 || id_reads == 0, "refused accesses and ID reads");
    coverage_hole(held_by_other == 0 || back_to_back == 0 || idle_cycles_sent == 0,
                  "address phases held by another slave, back-to-back transfers and idle cycles");
    coverage_hole(cancelled == 0, "an address phase taken back after an ERROR first cycle");
    coverage_hole(fewest_phase == 0, "every clk phase at the hclk edge of an address phase");
    coverage_hole(down_errors == 0 || first_okay_after_init == 0, "ERROR while the sample domain initializes, and its first OKAY");
    coverage_hole(first_after_fabric[0] == 0 || first_after_fabric[1] == 0 || first_after_fabric[2] == 0,
                  "a transfer in each of the first three cycles after hresetn rises");
    coverage_hole(pending_errors == 0 || cut_served[0] == 0 || cut_served[1] == 0,
                  "pending accesses cut by rst_n, served and not served before the reset");
    coverage_hole(expected_ch_pulses == 0 || expected_align_pulses == 0, "CH_ADDR and ALIGN writes");
    for (int kind = 0; kind < 3; kind++) begin
      for (int s = SPOT_ADDRESS; s <= SPOT_RESPONSE; s++) begin
        coverage_hole(reset_points[kind][s] == 0, $sformatf("%s asserted in the %s cycle", kind_name(kind), spot_name(s)));
      end
      for (int s = HS_REQUEST_CROSSING; s <= HS_ACK_SEEN; s++) begin
        coverage_hole(reset_states[kind][s] == 0, $sformatf("%s asserted with the crossing at %s", kind_name(kind), state_name(s)));
      end
    end
    check(ch_pulses == expected_ch_pulses, $sformatf("%0d ch_valid strobes for %0d CH_ADDR writes served", ch_pulses, expected_ch_pulses));
    check(align_pulses == expected_align_pulses, $sformatf("%0d align_write strobes for %0d ALIGN writes served",
          align_pulses, expected_align_pulses));

    $display("crossing: clk %.3f ns, hclk %.3f ns drifting %0d to %0d ppm, seed %0d, %.1f us simulated",
             clk_period, HCLK_PERIOD, drift_min, drift_max, seed, $realtime / 1000.0);
    $display("crossing: %0d transfers: %0d crossing reads and %0d writes with OKAY (%0d writes served exactly once), %0d ID reads",
             transfers_sent, crossing_reads, crossing_writes, writes_once, id_reads);
    $display("crossing: ERROR %0d refused, %0d sample domain down, %0d in the hresetn release, %0d pending at rst_n (%0d of them served before it), %0d free at init end",
             refused_errors, down_errors, fabric_errors, pending_errors, cut_served[1], free_outcomes);
    $display("crossing: %0d other-slave transfers, %0d address phases held by them, %0d back to back, %0d idle cycles, %0d taken back after ERROR, %0d aborted by hresetn",
             other_transfers, held_by_other, back_to_back, idle_cycles_sent, cancelled, aborted);
    $display("crossing: wait states, crossing free:%s", histogram(waits_free));
    $display("crossing: wait states, crossing busy:%s", histogram(waits_busy));
    $display("crossing: phases: %0d of %0d clk phase bins at the address phase, fewest %0d", PHASE_BINS - count_empty(), PHASE_BINS, fewest_phase);
    $display("crossing: strobes: %0d ch_valid, %0d align_write", ch_pulses, align_pulses);
    for (int kind = 0; kind < 3; kind++) begin
      string line;
      line = $sformatf("crossing: reset %s %0d points:", kind_name(kind), reset_trials[kind]);
      for (int s = 0; s < SPOTS; s++) line = {line, $sformatf(" %s %0d", spot_name(s), reset_points[kind][s])};
      $display("%s", line);
      line = $sformatf("crossing: reset %s crossing:", kind_name(kind));
      for (int s = 0; s < HS_STATES; s++) line = {line, $sformatf(" %s %0d,", state_name(s), reset_states[kind][s])};
      $display("%s", line.substr(0, line.len() - 2));
    end
    $display("crossing: first transfer after hresetn rises, taken at edge 1 to 5: %0d %0d %0d %0d %0d",
             first_after_fabric[0], first_after_fabric[1], first_after_fabric[2], first_after_fabric[3], first_after_fabric[4]);
    $display("crossing: %0d reset points, %0d checks, %0d errors", points, checks, errors);

    if (errors == 0 && checks > 0 && transfers_sent > 0 && points > 0) begin
      $display("PASS crossing clk %.3f ns seed %0d: %0d transfers, %0d reset points", clk_period, seed, transfers_sent, points);
      $finish;
    end
    if (errors == 0) first_error = "nothing was checked";
    $display("FAIL crossing clk %.3f ns seed %0d: %s", clk_period, seed, first_error);
    $fatal(1, "crossing test failed");
  endtask

  function automatic int count_empty();
    int empty;
    empty = 0;
    foreach (phase_hits[b]) if (phase_hits[b] == 0) empty++;
    return empty;
  endfunction

  // Run
  initial begin
    int slots [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("segment=%d", segment_transfers));
    void'($urandom(seed));
    noise = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    clk_period = real'(clk_ps) / 1000.0;

    // Both clocks start at a random phase
    clk_next = real'($urandom_range(0, 999)) / 1000.0 * clk_period + 0.001;
    hclk_next = real'($urandom_range(0, 999)) / 1000.0 * HCLK_PERIOD + 0.001;
    set_drift(0);
    drift_min = 0;
    drift_max = 0;
    fork
      run_clk();
      run_hclk();
    join_none

    fork
      begin
        #(ROUND_LIMIT_NS * (rounds + 1));
        fail($sformatf("run not finished after %.0f us", ROUND_LIMIT_NS * (rounds + 1) / 1000.0));
        stop_run = 1'b1;
      end
    join_none

    // Power-on reset of both domains
    sample_falls.push_back('{third_edge: 3, ack_back: 1'b0});
    #(RST_N_LOW + 1.3);
    hresetn = 1'b1;
    fabric_release_edge = hclk_edges;
    #0.7;
    rst_n = 1'b1;
    wait_sample_ready();

    fork
      begin
        for (int round = 0; round < rounds && !stop_run; round++) begin
          set_drift($urandom_range(0, 4000) - 2000);
          traffic(segment_transfers);
          wait_quiet(4);
          read_back();

          // Each reset at each offset from the target's address phase, in random order
          slots.delete();
          for (int kind = 0; kind < 3; kind++) begin
            for (int mode = 0; mode < 2; mode++) begin
              for (int slot = -3; slot <= 10; slot++) slots.push_back(kind * 1000 + mode * 100 + slot + 3);
            end
          end
          slots.shuffle();
          foreach (slots[k]) begin
            if (stop_run) break;
            if (k % 14 == 0) set_drift($urandom_range(0, 4000) - 2000);
            reset_trial(slots[k] / 1000, slots[k] % 100 - 3, (slots[k] / 100) % 10);
          end
        end
        wait_quiet(4);
      end
      wait (stop_run);
    join_any
    disable fork;
    report();
  end

endmodule

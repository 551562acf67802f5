// Block sequencer of the beam. The local cycle counter is cleared by the block
// strobe and drives a fixed schedule: the eight stage commands of the engine
// for each block, the ring's block pointer and the capture flag of the block
// in work. Nothing in it depends on data. Assertions hold the commands, and the
// engine's last-stage result strobes, to the planned cycles.
module fde_beam_seq
  import fde_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Registered frame strobes
  input  logic       frm_block,
  input  logic       frm_capture,

  // Local cycle, valid while framed
  output logic [9:0] cycle,
  output logic       framed,
  output logic [2:0] ring_base,
  output logic       capture_block,

  // Engine command
  output logic       cmd_start,
  output logic [1:0] cmd_stage,
  output logic       cmd_inverse,
  output logic       cmd_half,
  output logic       cmd_read_set,
  output logic       cmd_write,
  output logic [1:0] cmd_products,

  // Engine result strobes, checked only
  input  logic       pre_valid,
  input  logic [5:0] pre_butterfly,
  input  logic       out_valid,
  input  logic [5:0] out_butterfly
);

  // Stage starts. The last inverse stage of a block runs from cycle 0 of the
  // next period, so the first forward stage waits for it.
  localparam int FWD_START = XFORM_HALF_STAGE_CYCLES;
  localparam int FWD4_START = FWD_START + 3 * XFORM_STAGE_CYCLES;
  localparam int INV_START = FWD4_START + XFORM_HALF_STAGE_CYCLES;
  localparam int INV_END = INV_START + 3 * XFORM_STAGE_CYCLES;

  if (FWD4_START != BEAM_FWD4_START) begin : gen_fwd4_check
    $error("BEAM_FWD4_START does not follow from the engine's stage lengths");
  end
  if (INV_END > BLOCK_CYCLES) begin : gen_period_check
    $error("the block schedule does not fit the block period");
  end

  // Local cycle counter
  logic frame_on;

  assign framed = frame_on | frm_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      cycle <= '0;
    end else if (frm_block) begin
      frame_on <= 1'b1;
      cycle <= 10'd1;
    end else if (frame_on) begin
      if (cycle == 10'(BLOCK_CYCLES - 1)) begin
        cycle <= '0;
      end else begin
        cycle <= cycle + 10'd1;
      end
    end
  end

  // Ring pointer and capture flags, moved at each strobe. The ring base is
  // 192 * b mod 512 in units of 64 samples, for the block b now arriving.
  logic capture_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_base <= '0;
      capture_next <= 1'b0;
      capture_block <= 1'b0;
    end else if (frm_block) begin
      if (frame_on) begin
        ring_base <= ring_base + 3'd3;
      end
      capture_next <= frm_capture;
      capture_block <= capture_next;
    end
  end

  // Command decode, one cycle ahead of the start
  logic       tail_pending;
  logic       issue;
  logic [1:0] issue_stage;
  logic       issue_inverse;
  logic       issue_half;
  logic       issue_write;
  logic       issue_products;
  logic       products;

  always_comb begin
    issue = 1'b0;
    issue_stage = 2'd0;
    issue_inverse = 1'b0;
    issue_half = 1'b0;
    issue_write = 1'b1;
    issue_products = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (cycle == 10'(FWD_START + s * XFORM_STAGE_CYCLES - 1)) begin
        issue = frame_on;
        issue_stage = 2'(s);
      end
      if (cycle == 10'(INV_START + s * XFORM_STAGE_CYCLES - 1)) begin
        issue = frame_on;
        issue_stage = 2'(s);
        issue_inverse = 1'b1;
      end
    end
    if (cycle == 10'(FWD4_START - 1)) begin
      issue = frame_on;
      issue_stage = 2'd3;
      issue_half = 1'b1;
      issue_products = 1'b1;
    end
    if (cycle == 10'(BLOCK_CYCLES - 1)) begin
      issue = tail_pending;
      issue_stage = 2'd3;
      issue_inverse = 1'b1;
      issue_half = 1'b1;
      issue_write = 1'b0;
    end
  end

  // The last inverse stage runs only for a block whose other stages ran, so
  // period 0 reads no working bank that was never written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
    end else if (issue && issue_inverse && issue_stage == 2'd2) begin
      tail_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_stage <= 2'd0;
      cmd_inverse <= 1'b0;
      cmd_half <= 1'b0;
      cmd_write <= 1'b0;
      products <= 1'b0;
    end else begin
      cmd_start <= issue;
      if (issue) begin
        cmd_stage <= issue_stage;
        cmd_inverse <= issue_inverse;
        cmd_half <= issue_half;
        cmd_write <= issue_write;
        products <= issue_products;
      end
    end
  end

  // Set A (0) holds the loaded block, and each stage reads the set that the
  // previous one wrote
  assign cmd_read_set = cmd_stage[0];

  // One product a bin, coef_a only
  assign cmd_products = {1'b0, products};

  // Plan check: the start cycle and fields of every command
  logic       plan_start;
  logic [1:0] plan_stage;
  logic       plan_inverse;

  always_comb begin
    plan_start = 1'b0;
    plan_stage = 2'd0;
    plan_inverse = 1'b0;
    if (frame_on) begin
      case (int'(cycle))
        FWD_START: begin
          plan_start = 1'b1;
          plan_stage = 2'd0;
        end
        FWD_START + XFORM_STAGE_CYCLES: begin
          plan_start = 1'b1;
          plan_stage = 2'd1;
        end
        FWD_START + 2 * XFORM_STAGE_CYCLES: begin
          plan_start = 1'b1;
          plan_stage = 2'd2;
        end
        FWD4_START: begin
          plan_start = 1'b1;
          plan_stage = 2'd3;
        end
        INV_START: begin
          plan_start = 1'b1;
          plan_inverse = 1'b1;
        end
        INV_START + XFORM_STAGE_CYCLES: begin
          plan_start = 1'b1;
          plan_stage = 2'd1;
          plan_inverse = 1'b1;
        end
        INV_START + 2 * XFORM_STAGE_CYCLES: begin
          plan_start = 1'b1;
          plan_stage = 2'd2;
          plan_inverse = 1'b1;
        end
        0: begin
          plan_start = tail_pending;
          plan_stage = 2'd3;
          plan_inverse = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Expected last-stage strobes: pre_valid of forward stage 3 and out_valid
  // of inverse stage 3, one butterfly every two cycles
  localparam int LAST_SPAN = 2 * (POINTS / 4 - 1);

  int   pre_offset;
  int   out_offset;
  logic pre_window;
  logic out_window;
  logic pre_expected;
  logic out_expected;

  assign pre_offset = int'(cycle) - FWD4_START - XFORM_PRE_LATENCY;
  assign out_offset = int'(cycle) - XFORM_OUT_LATENCY;
  assign pre_window = frame_on && int'(cycle) >= FWD4_START && pre_offset <= LAST_SPAN;
  assign out_window = tail_pending && out_offset <= LAST_SPAN;
  assign pre_expected = pre_offset >= 0 && pre_offset % 2 == 0;
  assign out_expected = out_offset >= 0 && out_offset % 2 == 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (frm_block && frame_on) begin
        assert (cycle == 10'd0)
        else $error("block strobe off the 768-cycle period at local cycle %0d", cycle);
      end
      assert (cmd_start == plan_start)
      else $error("engine start %b at local cycle %0d, planned %b", cmd_start, cycle, plan_start);
      if (plan_start) begin
        assert (cmd_stage == plan_stage && cmd_inverse == plan_inverse)
        else $error("engine stage %0d inverse %b at local cycle %0d, planned %0d %b",
                    cmd_stage, cmd_inverse, cycle, plan_stage, plan_inverse);
        assert (cmd_half == (plan_stage == 2'd3) && cmd_read_set == plan_stage[0])
        else $error("engine rate or bank set off the plan at local cycle %0d", cycle);
        assert (cmd_write == !(plan_inverse && plan_stage == 2'd3))
        else $error("engine write-back off the plan at local cycle %0d", cycle);
        assert (cmd_products == 2'((!plan_inverse && plan_stage == 2'd3) ? 1 : 0))
        else $error("engine products off the plan at local cycle %0d", cycle);
      end
      if (pre_window) begin
        assert (pre_valid == pre_expected)
        else $error("engine pre_valid %b at local cycle %0d, planned %b", pre_valid, cycle, pre_expected);
        if (pre_expected) begin
          assert (int'(pre_butterfly) == pre_offset / 2)
          else $error("engine pre_butterfly %0d at local cycle %0d", pre_butterfly, cycle);
        end
      end
      if (out_window) begin
        assert (out_valid == out_expected)
        else $error("engine out_valid %b at local cycle %0d, planned %b", out_valid, cycle, out_expected);
        if (out_expected) begin
          assert (int'(out_butterfly) == out_offset / 2)
          else $error("engine out_butterfly %0d at local cycle %0d", out_butterfly, cycle);
        end
      end
    end
  end

endmodule

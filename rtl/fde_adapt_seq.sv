// Update sequencer. An update starts in the cycle in which err_last is seen
// with err_run set (u = 0) and then runs the fixed schedule of fde_pkg: the
// counter u steps once a cycle, issues the engine commands and starts the
// memory sequences, and stops only before the send until the beam's weight
// memory is free for the whole set. A window that closes while an update
// is still running is ignored.
module fde_adapt_seq
  import fde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_done,
  input  logic              frm_block,
  input  logic              err_last,
  input  logic              err_run,
  input  logic [1:0]        err_beam,
  input  logic [STEP_W-1:0] cfg_step,

  output logic [1:0]        beam,
  output logic [STEP_W-1:0] step,
  output logic              load_start,
  output logic              spectrum_start,
  output logic              chan_start,
  output logic              taps_start,
  output logic              send_start,

  output logic              cmd_start,
  output logic [1:0]        cmd_stage,
  output logic              cmd_inverse,
  output logic              cmd_scale,
  output logic              cmd_half,
  output logic              cmd_read_set,
  output logic              cmd_write,
  output logic              cmd_zero_low,
  output logic [1:0]        cmd_products
);

  localparam int UpdateEnd = UPDATE_SEND + UPDATE_DONE;

  // Hold range moved one cycle earlier, since the decision is registered
  localparam int HoldFirst = (UPDATE_SEND_HOLD_FIRST + BLOCK_CYCLES - 1) % BLOCK_CYCLES;
  localparam int HoldLast = (UPDATE_SEND_HOLD_LAST + BLOCK_CYCLES - 1) % BLOCK_CYCLES;

  logic        active;
  logic [9:0]  local_cycle;
  logic [10:0] u;
  logic        trigger;
  logic        hold;
  logic        issue;
  logic        send_issue;
  logic [1:0]  next_stage;
  logic        next_inverse;
  logic        next_scale;
  logic        next_half;
  logic        next_write;
  logic        next_zero_low;
  logic [1:0]  next_products;

  // Local frame cycle, 0 in the cycle the block strobe is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_cycle <= '0;
    end else if (frm_block) begin
      local_cycle <= 10'd1;
    end else if (local_cycle == 10'(BLOCK_CYCLES - 1)) begin
      local_cycle <= '0;
    end else begin
      local_cycle <= local_cycle + 10'd1;
    end
  end

  // A send started next cycle would put a word into the busy window
  always_comb begin
    if (HoldFirst <= HoldLast) begin
      hold = local_cycle >= 10'(HoldFirst) && local_cycle <= 10'(HoldLast);
    end else begin
      hold = local_cycle >= 10'(HoldFirst) || local_cycle <= 10'(HoldLast);
    end
  end

  assign trigger = err_last & err_run & init_done & ~active;
  assign send_issue = active && u == 11'(UPDATE_SEND - 1) && !hold;

  // Update counter, held before the send while the beam is busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      u <= '0;
    end else if (trigger) begin
      active <= 1'b1;
      u <= 11'd1;
    end else if (active) begin
      if (u == 11'(UpdateEnd)) begin
        active <= 1'b0;
      end
      if (u != 11'(UPDATE_SEND - 1) || send_issue) begin
        u <= u + 11'd1;
      end
    end
  end

  // cfg_step is sampled at u = 0, from the input register, and holds for the whole update
  always_ff @(posedge clk) begin
    if (trigger) begin
      beam <= err_beam;
      step <= cfg_step;
    end
  end

  // Engine commands, decided one cycle ahead
  always_comb begin
    issue = 1'b0;
    next_stage = 2'd0;
    next_inverse = 1'b0;
    next_scale = 1'b0;
    next_half = 1'b0;
    next_write = 1'b1;
    next_zero_low = 1'b0;
    next_products = 2'd0;
    if (active) begin
      unique case (u)
        11'(UPDATE_ERROR_FWD - 1): begin
          issue = 1'b1;
          next_scale = 1'b1;
          next_zero_low = 1'b1;
        end
        11'(UPDATE_ERROR_FWD + XFORM_STAGE_CYCLES - 1): begin
          issue = 1'b1;
          next_stage = 2'd1;
          next_scale = 1'b1;
        end
        11'(UPDATE_ERROR_FWD + 2 * XFORM_STAGE_CYCLES - 1): begin
          issue = 1'b1;
          next_stage = 2'd2;
          next_scale = 1'b1;
        end
        11'(UPDATE_PRODUCTS - 1): begin
          issue = 1'b1;
          next_stage = 2'd3;
          next_scale = 1'b1;
          next_half = 1'b1;
          next_products = 2'd2;
        end
        11'(UPDATE_GRAD_INV - 1): begin
          issue = 1'b1;
          next_inverse = 1'b1;
          next_scale = GRAD_SCALE[0];
        end
        11'(UPDATE_GRAD_INV + XFORM_STAGE_CYCLES - 1): begin
          issue = 1'b1;
          next_stage = 2'd1;
          next_inverse = 1'b1;
          next_scale = GRAD_SCALE[1];
        end
        11'(UPDATE_GRAD_INV + 2 * XFORM_STAGE_CYCLES - 1): begin
          issue = 1'b1;
          next_stage = 2'd2;
          next_inverse = 1'b1;
          next_scale = GRAD_SCALE[2];
        end
        11'(UPDATE_TAPS - 1): begin
          issue = 1'b1;
          next_stage = 2'd3;
          next_inverse = 1'b1;
          next_scale = GRAD_SCALE[3];
          next_half = 1'b1;
          next_write = 1'b0;
        end
        11'(UPDATE_TAPS_FWD - 1): begin
          issue = 1'b1;
        end
        11'(UPDATE_TAPS_FWD + XFORM_STAGE_CYCLES - 1): begin
          issue = 1'b1;
          next_stage = 2'd1;
        end
        11'(UPDATE_TAPS_FWD + 2 * XFORM_STAGE_CYCLES - 1): begin
          issue = 1'b1;
          next_stage = 2'd2;
        end
        11'(UPDATE_SEND - 1): begin
          issue = send_issue;
          next_stage = 2'd3;
          next_half = 1'b1;
          next_write = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // Stage s of every transform reads the set that the load port writes
  // when s is even, so the sets alternate without a table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
    end else begin
      cmd_start <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_stage <= next_stage;
      cmd_inverse <= next_inverse;
      cmd_scale <= next_scale;
      cmd_half <= next_half;
      cmd_read_set <= ADAPT_LOAD_SET[0] ^ next_stage[0];
      cmd_write <= next_write;
      cmd_zero_low <= next_zero_low;
      cmd_products <= next_products;
    end
  end

  // Memory sequences; the error load follows the last error word written at u = 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      spectrum_start <= 1'b0;
      chan_start <= 1'b0;
      taps_start <= 1'b0;
      send_start <= 1'b0;
    end else begin
      load_start <= trigger;
      spectrum_start <= active && u == 11'(UPDATE_SPEC_FIRST - 2);
      chan_start <= active && u == 11'(UPDATE_CHAN_FIRST - 2);
      taps_start <= active && u == 11'(UPDATE_TAPS - 1);
      send_start <= send_issue;
    end
  end

endmodule

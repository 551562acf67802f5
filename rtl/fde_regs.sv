module fde_regs
  import fde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // One access from the crossing, answered in the same cycle
  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [9:0]           access_address,
  input  logic [31:0]          access_wdata,
  output logic [31:0]          access_rdata,
  output logic                 access_error,

  // Status sources
  input  logic                 init_done,
  input  logic [15:0]          block,
  input  logic [3:0]           in_missing,
  input  logic [3:0]           in_phase,
  input  logic [3:0]           in_relock,
  input  logic                 lpbk_missing,
  input  logic                 lpbk_phase,
  input  logic                 lpbk_relock,
  input  logic [3:0]           skip,
  input  logic                 update_done,
  input  logic [1:0]           update_beam,
  input  logic [31:0]          err_read_data,

  // Register values
  output logic [3:0]           adapt_en,
  output logic [3:0]           adapt_en_change,
  output logic [STEP_W-1:0]    step,
  output logic [ALIGN_W-1:0]   align,
  output logic                 align_write,

  // Channel-estimate writes
  output logic                 ch_valid,
  output logic [7:0]           ch_addr,
  output logic [127:0]         ch_data
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_STEP = 10'd2;
  localparam logic [9:0] ADDR_ALIGN = 10'd3;
  localparam logic [9:0] ADDR_STATUS = 10'd4;
  localparam logic [9:0] ADDR_UPDATES = 10'd5;
  localparam logic [9:0] ADDR_FRAME = 10'd6;
  localparam logic [9:0] ADDR_CH_DATA0 = 10'd8;
  localparam logic [9:0] ADDR_CH_DATA1 = 10'd9;
  localparam logic [9:0] ADDR_CH_DATA2 = 10'd10;
  localparam logic [9:0] ADDR_CH_DATA3 = 10'd11;
  localparam logic [9:0] ADDR_CH_ADDR = 10'd12;

  logic [19:0] sticky;
  logic [19:0] sticky_set;
  logic [19:0] sticky_clear;
  logic [3:0][7:0] updates;

  logic        write;
  logic        ctrl_write;
  logic [3:0]  adapt_en_next;
  logic        relock_stop;
  logic        stop;
  logic [31:0] status_value;

  assign write = access_valid && access_write && init_done;
  assign ctrl_write = write && (access_address == ADDR_CTRL);
  assign adapt_en_next = ctrl_write ? access_wdata[3:0] : adapt_en;

  // A loop-back relock with RELOCK_STOP set clears every enable. It wins over a CTRL write in
  // the same cycle, and ADAPT_STOP records that an enable would otherwise have stayed on.
  assign stop = lpbk_relock && relock_stop;

  // STATUS bits 23:4
  assign sticky_set = {skip, stop && (adapt_en_next != 4'd0), lpbk_relock, lpbk_phase, lpbk_missing, in_relock, in_phase, in_missing};
  assign sticky_clear = (write && (access_address == ADDR_STATUS)) ? access_wdata[23:4] : 20'd0;
  assign status_value = {8'd0, sticky, 3'd0, init_done};

  // Read. The address was checked on the fabric side. An access that finds
  // the initialization not done is refused, which the fabric side's
  // synchronized INIT_DONE already makes unlikely.
  always_comb begin
    access_rdata = '0;
    case (access_address)
      ADDR_CTRL: access_rdata = {27'd0, relock_stop, adapt_en};
      ADDR_STEP: access_rdata = {16'd0, step};
      ADDR_ALIGN: access_rdata = {23'd0, align};
      ADDR_STATUS: access_rdata = status_value;
      ADDR_UPDATES: access_rdata = updates;
      ADDR_FRAME: access_rdata = {16'd0, block};
      ADDR_CH_DATA0: access_rdata = ch_data[127:96];
      ADDR_CH_DATA1: access_rdata = ch_data[95:64];
      ADDR_CH_DATA2: access_rdata = ch_data[63:32];
      ADDR_CH_DATA3: access_rdata = ch_data[31:0];
      default: ;
    endcase
    access_rdata = access_rdata | err_read_data;
    if (access_write) begin
      access_rdata = '0;
    end
  end

  assign access_error = !init_done;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_en <= '0;
      adapt_en_change <= '0;
      relock_stop <= 1'b1;
      step <= '0;
      align <= '0;
      align_write <= 1'b0;
      ch_valid <= 1'b0;
      ch_addr <= '0;
      ch_data <= '0;
    end else begin
      adapt_en_change <= '0;
      align_write <= 1'b0;
      ch_valid <= 1'b0;
      if (write) begin
        case (access_address)
          ADDR_CTRL: begin
            adapt_en <= access_wdata[3:0];
            adapt_en_change <= adapt_en ^ access_wdata[3:0];
            relock_stop <= access_wdata[4];
          end
          ADDR_STEP: step <= access_wdata[15:0];
          ADDR_ALIGN: begin
            align <= access_wdata[8:0];
            align_write <= 1'b1;
          end
          ADDR_CH_DATA0: ch_data[127:96] <= access_wdata;
          ADDR_CH_DATA1: ch_data[95:64] <= access_wdata;
          ADDR_CH_DATA2: ch_data[63:32] <= access_wdata;
          ADDR_CH_DATA3: ch_data[31:0] <= access_wdata;
          ADDR_CH_ADDR: begin
            ch_valid <= 1'b1;
            ch_addr <= access_wdata[7:0];
          end
          default: ;
        endcase
      end
      if (stop) begin
        adapt_en <= '0;
        adapt_en_change <= adapt_en;
      end
    end
  end

  // Status and update counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      updates <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (update_done) begin
        updates[update_beam] <= updates[update_beam] + 8'd1;
      end
    end
  end

endmodule

// Radix-4 transform engine on eight 64x28 working banks in two sets of four. A stage
// command reads one set, runs one butterfly a cycle (or one every two cycles at half
// rate) and writes its results in place to the other set. Each result passes through
// a complex multiplier, which applies the twiddle, or in the last stage up to two
// per-bin products, the second in the other cycle of a half-rate butterfly.
module fde_xform
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Stage command
  input  logic                     cmd_start,
  input  logic [1:0]               cmd_stage,
  input  logic                     cmd_inverse,
  input  logic                     cmd_scale,
  input  logic                     cmd_half,
  input  logic                     cmd_read_set,
  input  logic                     cmd_write,
  input  logic                     cmd_zero_low,
  input  logic [1:0]               cmd_products,
  output logic                     busy,

  // Load port into the working banks
  input  logic [3:0]               load_valid,
  input  logic                     load_set,
  input  logic [3:0][7:0]          load_point,
  input  logic [3:0][2*DATA_W-1:0] load_data,

  // Product coefficients of the last stage, lane k of the current butterfly
  input  logic [3:0][2*COEF_W-1:0] coef_a,
  input  logic [3:0][2*COEF_W-1:0] coef_b,

  // Last-stage results before and after the products
  output logic                     pre_valid,
  output logic [5:0]               pre_butterfly,
  output logic [3:0][2*DATA_W-1:0] pre_data,
  output logic                     out_valid,
  output logic [5:0]               out_butterfly,
  output logic [3:0][2*DATA_W-1:0] out_data
);

  localparam int WORD_W = 2 * DATA_W;
  localparam logic [2*COEF_W-1:0] UNITY = {COEF_W'(2**(COEF_W-2)), COEF_W'(0)};

  // Stage command as sampled
  typedef struct packed {
    logic [1:0] stage;
    logic [1:0] digit;
    logic       inverse;
    logic       scale;
    logic       half;
    logic       read_set;
    logic       write;
    logic       zero_low;
    logic       last;
    logic       use_a;
    logic       use_b;
  } command_t;

  // One butterfly on its way through the pipeline
  typedef struct packed {
    logic       valid;
    logic [5:0] index;
    command_t   command;
  } token_t;

  // Point of lane k in butterfly i: the varying digit is k, the other digits are i
  function automatic logic [7:0] point_of(input logic [5:0] index, input logic [1:0] digit, input logic [1:0] lane);
    case (digit)
      2'd0: point_of = {index, lane};
      2'd1: point_of = {index[5:2], lane, index[1:0]};
      2'd2: point_of = {index[5:4], lane, index[3:0]};
      default: point_of = {lane, index};
    endcase
  endfunction

  // Digit sum mod 4, so lane k of butterfly i lies in bank digit_sum(i) + k
  function automatic logic [1:0] digit_sum(input logic [5:0] index);
    digit_sum = index[5:4] + index[3:2] + index[1:0];
  endfunction

  // Point of lane k is read as zero
  function automatic logic zeroed(input logic [5:0] index, input logic [1:0] digit, input logic zero_low, input logic [1:0] lane);
    logic [7:0] point;
    point = point_of(index, digit, lane);
    zeroed = zero_low && point < 8'd64;
  endfunction

  // Stage command and butterfly issue
  command_t   command;
  logic       issue_active;
  logic       issue_wait;
  logic [5:0] issue_index;
  token_t     issue;

  always_ff @(posedge clk) begin
    if (cmd_start) begin
      command.stage <= cmd_stage;
      command.digit <= cmd_inverse ? cmd_stage : ~cmd_stage;
      command.inverse <= cmd_inverse;
      command.scale <= cmd_scale;
      command.half <= cmd_half | (cmd_stage == 2'd3 && cmd_products == 2'd2);
      command.read_set <= cmd_read_set;
      command.write <= cmd_write;
      command.zero_low <= cmd_zero_low;
      command.last <= cmd_stage == 2'd3;
      command.use_a <= cmd_stage == 2'd3 && cmd_products != 2'd0;
      command.use_b <= cmd_stage == 2'd3 && cmd_products == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_wait <= 1'b0;
      issue_index <= 6'd0;
    end else if (cmd_start) begin
      issue_active <= 1'b1;
      issue_wait <= 1'b0;
      issue_index <= 6'd0;
    end else if (issue_active) begin
      issue_wait <= command.half & ~issue_wait;
      if (!issue_wait) begin
        issue_index <= issue_index + 6'd1;
        issue_active <= issue_index != 6'd63;
      end
    end
  end

  assign issue.valid = issue_active & ~issue_wait;
  assign issue.index = issue_index;
  assign issue.command = command;

  // Token pipeline. Token n is registered n cycles after the butterfly's issue cycle.
  token_t [10:1] token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token[1] <= issue;
      for (int n = 2; n <= 10; n++) begin
        token[n] <= token[n-1];
      end
    end
  end

  // Bank reads of token 1
  logic [1:0]      read_sum;
  logic [3:0][5:0] read_addr;
  logic [1:0][3:0] read_enable;

  assign read_sum = digit_sum(token[1].index);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_addr[b] = point_of(token[1].index, token[1].command.digit, 2'(b) - read_sum)[5:0];
      for (int s = 0; s < 2; s++) begin
        read_enable[s][b] = token[1].valid && token[1].command.read_set == 1'(s)
                            && !zeroed(token[1].index, token[1].command.digit, token[1].command.zero_low, 2'(b) - read_sum);
      end
    end
  end

  // Lane select, one-hot over the eight banks. The inverse reads lanes 1 and 3
  // swapped, which turns the forward butterfly into the inverse one.
  logic [3:0][1:0]      select_lane;
  logic [3:0][1:0][3:0] lane_select;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      select_lane[l] = (token[1].command.inverse && l[0]) ? 2'(l) ^ 2'd2 : 2'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 2; s++) begin
          for (int b = 0; b < 4; b++) begin
            lane_select[l][s][b] <= token[1].valid && token[1].command.read_set == 1'(s)
                                    && 2'(b) == read_sum + select_lane[l]
                                    && !zeroed(token[1].index, token[1].command.digit, token[1].command.zero_low, select_lane[l]);
          end
        end
      end
    end
  end

  // Bank permutation into the lane registers: the planned critical path
  logic [1:0][3:0][WORD_W-1:0] bank_rdata;
  logic [3:0][WORD_W-1:0]      lane_next;
  logic [3:0][WORD_W-1:0]      lane;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_next[l] = '0;
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          lane_next[l] = lane_next[l] | ({WORD_W{lane_select[l][s][b]}} & bank_rdata[s][b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane <= lane_next;
  end

  // Butterfly
  logic [3:0][WORD_W-1:0] butterfly;

  fde_butterfly u_butterfly (
    .scale (token[3].command.scale),
    .x     (lane),
    .y     (butterfly)
  );

  // Twiddles, aligned with the butterfly outputs
  logic [3:0][2*COEF_W-1:0] twiddle;

  fde_xform_twiddle u_twiddle (
    .index   (token[3].index),
    .stage   (token[3].command.stage),
    .inverse (token[3].command.inverse),
    .twiddle (twiddle[3:1])
  );

  assign twiddle[0] = UNITY;

  // Operand registers of the multipliers. The first product loads the butterfly
  // output and twiddle or coef_a; at half rate the second loads the first
  // product and coef_b (or unity) three cycles later, in the free odd cycle.
  // The first product is then still ahead of the multiplier's output register,
  // so the second pass takes it from the saturation register.
  logic                       second_pass;
  logic [3:0][WORD_W-1:0]     operand;
  logic [3:0][2*COEF_W-1:0]   coefficient;
  logic [3:0][WORD_W-1:0]     result;
  logic [3:0][WORD_W-1:0]     product;

  assign second_pass = token[6].valid & token[6].command.half;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (second_pass) begin
        operand[k] <= result[k];
        coefficient[k] <= token[6].command.use_b ? coef_b[k] : UNITY;
      end else begin
        operand[k] <= butterfly[k];
        coefficient[k] <= token[3].command.use_a ? coef_a[k] : twiddle[k];
      end
    end
  end

  // Multipliers
  for (genvar k = 0; k < 4; k++) begin : g_lane
    fde_cmul u_cmul (
      .clk         (clk),
      .operand     (operand[k]),
      .coefficient (coefficient[k]),
      .result      (result[k]),
      .product     (product[k])
    );
  end

  // Full-rate exports wait for the half-rate timing. Only a full-rate last
  // stage needs them, so the delay line is clocked only then.
  logic                   delay_enable;
  logic                   delay_clk;
  logic [3:0][WORD_W-1:0] delay_1;
  logic [3:0][WORD_W-1:0] delay_2;
  logic [3:0][WORD_W-1:0] delay_3;

  assign delay_enable = (token[7].valid & token[7].command.last & ~token[7].command.half)
                      | (token[8].valid & token[8].command.last & ~token[8].command.half)
                      | (token[9].valid & token[9].command.last & ~token[9].command.half);

  fde_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_1 <= product;
    delay_2 <= delay_1;
    delay_3 <= delay_2;
  end

  // Exports
  assign pre_valid = token[4].valid & token[4].command.last;
  assign pre_butterfly = token[4].index;
  assign pre_data = operand;
  assign out_valid = token[10].valid & token[10].command.last;
  assign out_butterfly = token[10].index;
  assign out_data = token[10].command.half ? product : delay_3;

  // Write requests, in the cycle after the last product: token 7 at full rate, token 10 at half rate
  token_t                 write_token;
  logic [1:0]             write_sum;
  logic [3:0][5:0]        write_addr;
  logic [3:0][3:0]        write_lane;
  logic [1:0][3:0]        write_enable;
  logic [3:0][WORD_W-1:0] write_data;

  always_comb begin
    if (token[10].valid && token[10].command.half) begin
      write_token = token[10];
    end else begin
      write_token = token[7];
      write_token.valid = token[7].valid & ~token[7].command.half;
    end
  end

  assign write_sum = digit_sum(write_token.index);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_addr[b] = point_of(write_token.index, write_token.command.digit, 2'(b) - write_sum)[5:0];
      for (int k = 0; k < 4; k++) begin
        write_lane[b][k] = 2'(b) == write_sum + 2'(k);
      end
      for (int s = 0; s < 2; s++) begin
        write_enable[s][b] = write_token.valid && write_token.command.write && write_token.command.read_set != 1'(s);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_data[b] = '0;
      for (int k = 0; k < 4; k++) begin
        write_data[b] = write_data[b] | ({WORD_W{write_lane[b][k]}} & product[k]);
      end
    end
  end

  // Load port, registered and then steered one lane to each bank. A load reaches
  // its bank one cycle after the port, so a stage sees loads up to its cmd_start cycle.
  logic [3:0]             load_valid_q;
  logic                   load_set_q;
  logic [3:0][7:0]        load_point_q;
  logic [3:0][WORD_W-1:0] load_data_q;
  logic [3:0][1:0]        load_bank;
  logic [3:0][3:0]        load_match;
  logic [3:0][5:0]        load_addr;
  logic [3:0][WORD_W-1:0] load_word;
  logic [1:0][3:0]        load_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= '0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_set_q <= load_set;
    load_point_q <= load_point;
    load_data_q <= load_data;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      load_bank[k] = digit_sum(load_point_q[k][5:0]) + load_point_q[k][7:6];
      for (int b = 0; b < 4; b++) begin
        load_match[b][k] = load_valid_q[k] && load_bank[k] == 2'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      load_addr[b] = '0;
      load_word[b] = '0;
      for (int k = 0; k < 4; k++) begin
        load_addr[b] = load_addr[b] | ({6{load_match[b][k]}} & load_point_q[k][5:0]);
        load_word[b] = load_word[b] | ({WORD_W{load_match[b][k]}} & load_data_q[k]);
      end
      for (int s = 0; s < 2; s++) begin
        load_enable[s][b] = load_set_q == 1'(s) && load_match[b] != 4'd0;
      end
    end
  end

  // Bank ports
  logic [1:0][3:0]             bank_ce;
  logic [1:0][3:0]             bank_we;
  logic [1:0][3:0][5:0]        bank_addr;
  logic [1:0][3:0][WORD_W-1:0] bank_wdata;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        bank_ce[s][b] = read_enable[s][b] | write_enable[s][b] | load_enable[s][b];
        bank_we[s][b] = write_enable[s][b] | load_enable[s][b];
        bank_addr[s][b] = ({6{read_enable[s][b]}} & read_addr[b])
                        | ({6{write_enable[s][b]}} & write_addr[b])
                        | ({6{load_enable[s][b]}} & load_addr[b]);
        bank_wdata[s][b] = ({WORD_W{write_enable[s][b]}} & write_data[b])
                         | ({WORD_W{load_enable[s][b]}} & load_word[b]);
      end
    end
  end

  fde_sram_64x28 u_bank_s0_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][0]),
    .we      (bank_we[0][0]),
    .addr    (bank_addr[0][0]),
    .wdata   (bank_wdata[0][0]),
    .rdata   (bank_rdata[0][0])
  );

  fde_sram_64x28 u_bank_s0_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][1]),
    .we      (bank_we[0][1]),
    .addr    (bank_addr[0][1]),
    .wdata   (bank_wdata[0][1]),
    .rdata   (bank_rdata[0][1])
  );

  fde_sram_64x28 u_bank_s0_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][2]),
    .we      (bank_we[0][2]),
    .addr    (bank_addr[0][2]),
    .wdata   (bank_wdata[0][2]),
    .rdata   (bank_rdata[0][2])
  );

  fde_sram_64x28 u_bank_s0_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][3]),
    .we      (bank_we[0][3]),
    .addr    (bank_addr[0][3]),
    .wdata   (bank_wdata[0][3]),
    .rdata   (bank_rdata[0][3])
  );

  fde_sram_64x28 u_bank_s1_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][0]),
    .we      (bank_we[1][0]),
    .addr    (bank_addr[1][0]),
    .wdata   (bank_wdata[1][0]),
    .rdata   (bank_rdata[1][0])
  );

  fde_sram_64x28 u_bank_s1_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][1]),
    .we      (bank_we[1][1]),
    .addr    (bank_addr[1][1]),
    .wdata   (bank_wdata[1][1]),
    .rdata   (bank_rdata[1][1])
  );

  fde_sram_64x28 u_bank_s1_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][2]),
    .we      (bank_we[1][2]),
    .addr    (bank_addr[1][2]),
    .wdata   (bank_wdata[1][2]),
    .rdata   (bank_rdata[1][2])
  );

  fde_sram_64x28 u_bank_s1_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][3]),
    .we      (bank_we[1][3]),
    .addr    (bank_addr[1][3]),
    .wdata   (bank_wdata[1][3]),
    .rdata   (bank_rdata[1][3])
  );

  // Caller rules: command spacing, four banks per load, no bank used twice
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_start && issue_active));
      assert ((read_enable & write_enable) == '0);
      assert ((load_enable & (read_enable | write_enable)) == '0);
      for (int b = 0; b < 4; b++) begin
        assert ($onehot0(load_match[b]));
      end
    end
  end

  // Busy until the last bank write or export of the stage
  always_comb begin
    busy = issue_active | (write_enable != '0);
    for (int n = 1; n <= 6; n++) begin
      busy = busy | token[n].valid;
    end
    for (int n = 7; n <= 10; n++) begin
      busy = busy | (token[n].valid & (token[n].command.half | token[n].command.last));
    end
  end

endmodule

// Tap-set accumulators. During the last gradient stage butterfly i brings
// time sample i on lane 0, and butterfly 0 also brings sample 64 on lane 1.
// Each tap is read from the beam's tap set ahead of its gradient, updated
// with sat17(acc + round(g * step / 2^STEP_FRAC)) and written back, and
// sat14(round(acc / 8)) goes through the load port to point i, with zeros
// at points 65 to 255. Reads fall on one parity of the two-cycle butterfly
// slot and writes on the other; tap 64 is read before tap 0 and written
// after tap 63, since its slot pair is taken.
module fde_adapt_taps
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     init_write,
  input  logic [7:0]               init_addr,

  input  logic                     start,
  input  logic [1:0]               beam,
  input  logic [STEP_W-1:0]        step,

  // Last-stage results of the engine
  input  logic [3:0][2*DATA_W-1:0] out_data,

  // Tap-set memories, one chip enable each
  output logic [3:0]               mem_ce,
  output logic                     mem_we,
  output logic [6:0]               mem_addr,
  output logic [2*ACC_W-1:0]       mem_wdata,
  input  logic [3:0][2*ACC_W-1:0]  mem_rdata,

  // Load port
  output logic [3:0]               load_valid,
  output logic [3:0][7:0]          load_point,
  output logic [3:0][2*DATA_W-1:0] load_data
);

  // Cycles after start, which is the engine's cmd_start of the stage. Tap i
  // leaves the engine at OutFirst + 2i, is in the gradient register one
  // cycle later, in the product register three cycles later and in the
  // write pins four cycles later, which is where the read and write slots
  // of fde_pkg come from
  localparam int OutFirst = XFORM_OUT_LATENCY;
  localparam int Read64 = UPDATE_TAP64_READ - UPDATE_TAPS;
  localparam int ReadFirst = UPDATE_TAP_READ - UPDATE_TAPS;
  localparam int WriteFirst = UPDATE_TAP_WRITE - UPDATE_TAPS;
  localparam int Write64 = UPDATE_TAP64_WRITE - UPDATE_TAPS;
  localparam int Sum64 = OutFirst + 4;

  localparam int ProdW = 31 - STEP_FRAC;
  localparam int SumW = (ProdW > ACC_W ? ProdW : ACC_W) + 1;
  localparam logic signed [ACC_W-1:0] AccMax = {1'b0, {(ACC_W-1){1'b1}}};
  localparam logic signed [ACC_W-1:0] AccMin = {1'b1, {(ACC_W-1){1'b0}}};
  localparam logic [ACC_W-1:0] AccOne = ACC_W'(1 << 15);

  logic                     running;
  logic [7:0]               count;
  logic                     read64_now;
  logic                     read_now;
  logic                     write_now;
  logic                     write64_now;
  logic [6:0]               read_tap;
  logic [6:0]               write_tap;
  logic                     update_request;
  logic                     init_request;
  logic                     read_data_valid;
  logic                     tap_written;
  logic [2*ACC_W-1:0]       read_word;
  logic [2*ACC_W-1:0]       acc64;
  logic [2*ACC_W-1:0]       sum;
  logic [2*ACC_W-1:0]       sum64;
  logic [2*DATA_W-1:0]      gradient;
  logic [2*DATA_W-1:0]      gradient64;
  logic [2*ACC_W-1:0]       convert_in;
  logic [2*DATA_W-1:0]      tap14;
  logic [5:0]               load_index;

  // Stage counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      count <= 8'd1;
    end else if (running) begin
      count <= count + 8'd1;
      if (count == 8'(Write64)) begin
        running <= 1'b0;
      end
    end
  end

  // Memory slots, decided one cycle before the access
  assign read64_now = running && count == 8'(Read64 - 1);
  assign read_now = running && count >= 8'(ReadFirst - 1) && count < 8'(ReadFirst - 1 + 2 * (TAPS - 1))
                    && count[0] == 1'((ReadFirst - 1) % 2);
  assign write_now = running && count >= 8'(WriteFirst - 1) && count < 8'(WriteFirst - 1 + 2 * (TAPS - 1))
                     && count[0] == 1'((WriteFirst - 1) % 2);
  assign write64_now = running && count == 8'(Write64 - 1);

  always_ff @(posedge clk) begin
    if (start) begin
      read_tap <= '0;
      write_tap <= '0;
    end else begin
      if (read_now) begin
        read_tap <= read_tap + 7'd1;
      end
      if (write_now) begin
        write_tap <= write_tap + 7'd1;
      end
    end
  end

  assign update_request = read64_now | read_now | write_now | write64_now;
  assign init_request = init_write && init_addr <= 8'(TAPS - 1);

  // Tap-set pins, shared but for the chip enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= '0;
    end else if (init_request) begin
      mem_ce <= 4'b1111;
    end else if (update_request) begin
      mem_ce <= 4'b0001 << beam;
    end else begin
      mem_ce <= '0;
    end
  end

  always_ff @(posedge clk) begin
    mem_we <= init_request | write_now | write64_now;
    if (init_request) begin
      mem_addr <= init_addr[6:0];
      mem_wdata <= init_addr == 8'd0 ? {AccOne, {ACC_W{1'b0}}} : '0;
    end else if (read64_now || write64_now) begin
      mem_addr <= 7'(TAPS - 1);
      mem_wdata <= sum64;
    end else if (read_now) begin
      mem_addr <= read_tap;
    end else begin
      mem_addr <= write_tap;
      mem_wdata <= sum;
    end
  end

  // Accumulator read from the beam's tap set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= |mem_ce & ~mem_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      read_word <= mem_rdata[beam];
    end
    if (read_data_valid && count == 8'(Read64 + 1)) begin
      acc64 <= mem_rdata[beam];
    end
  end

  // Gradient samples: lane 0 of each butterfly, then lane 1 of butterfly 0
  always_ff @(posedge clk) begin
    if (count == 8'(OutFirst)) begin
      gradient64 <= out_data[1];
    end
    if (count == 8'(OutFirst + 1)) begin
      gradient <= gradient64;
    end else begin
      gradient <= out_data[0];
    end
  end

  // Products and accumulation, I in the upper half
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [DATA_W-1:0] g;
    logic signed [30:0]       full;
    logic signed [ProdW-1:0]  scaled;
    logic signed [ProdW-1:0]  product;
    logic signed [ACC_W-1:0]  acc_part;
    logic signed [SumW-1:0]   total;
    logic signed [ACC_W-1:0]  total_sat;
    logic signed [ACC_W:0]    rounded;

    assign g = gradient[DATA_W*(2-part)-1 -: DATA_W];

    // The rounded product is ready after one cycle and waits one more, for
    // the accumulator read
    assign full = 31'(g) * 31'($signed({1'b0, step})) + (31'sd1 <<< (STEP_FRAC - 1));

    always_ff @(posedge clk) begin
      scaled <= full[30:STEP_FRAC];
      product <= scaled;
    end

    // Tap 64 adds to its own held accumulator
    assign acc_part = count == 8'(Sum64) ? acc64[ACC_W*(2-part)-1 -: ACC_W] : read_word[ACC_W*(2-part)-1 -: ACC_W];
    assign total = SumW'(acc_part) + SumW'(product);

    always_comb begin
      if (total > SumW'(AccMax)) begin
        total_sat = AccMax;
      end else if (total < SumW'(AccMin)) begin
        total_sat = AccMin;
      end else begin
        total_sat = total[ACC_W-1:0];
      end
    end

    assign sum[ACC_W*(2-part)-1 -: ACC_W] = total_sat;

    // Engine tap: sat14(round(acc / 8))
    assign rounded = ($signed({convert_in[ACC_W*(2-part)-1], convert_in[ACC_W*(2-part)-1 -: ACC_W]}) + 18'sd4) >>> 3;

    always_comb begin
      if (rounded > (ACC_W+1)'(8191)) begin
        tap14[DATA_W*(2-part)-1 -: DATA_W] = 14'h1fff;
      end else begin
        tap14[DATA_W*(2-part)-1 -: DATA_W] = rounded[DATA_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count == 8'(Sum64)) begin
      sum64 <= sum;
    end
  end

  // Load port: tap i with three zero points a butterfly, then tap 64
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_written <= 1'b0;
    end else begin
      tap_written <= write_now;
    end
  end

  assign convert_in = count == 8'(Sum64 + 1) ? sum64 : mem_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else if (tap_written) begin
      load_valid <= {2'b11, mem_addr != 7'd0, 1'b1};
    end else if (running && count == 8'(Sum64 + 1)) begin
      load_valid <= 4'b0010;
    end else begin
      load_valid <= '0;
    end
  end

  // Points i + 64k; tap 64 goes out as lane 1 of index 0
  always_ff @(posedge clk) begin
    load_index <= tap_written ? mem_addr[5:0] : 6'd0;
    load_data[0] <= tap14;
    load_data[1] <= tap_written ? '0 : tap14;
  end

  assign load_data[2] = '0;
  assign load_data[3] = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_point
    assign load_point[lane] = {2'(lane), load_index};
  end

endmodule

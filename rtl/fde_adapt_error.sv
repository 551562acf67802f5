// Error memory writer and loader. The writer packs two error samples into a
// word as they arrive (sample i in word i/2, lane 0 in the upper half). The
// loader reads the 96 words back after the window closes, one a cycle,
// scales each sample to the working format and writes it through the
// engine's load port at points 64 + i.
module fde_adapt_error
  import fde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Error stream from the input registers
  input  logic                     err_valid,
  input  logic [15:0]              err_i,
  input  logic [15:0]              err_q,
  input  logic                     err_last,

  input  logic                     load_start,

  // Error memory
  output logic                     mem_ce,
  output logic                     mem_we,
  output logic [6:0]               mem_addr,
  output logic [63:0]              mem_wdata,
  input  logic [63:0]              mem_rdata,

  // Load port lanes 0 and 1
  output logic [1:0]               load_valid,
  output logic [1:0][7:0]          load_point,
  output logic [1:0][2*DATA_W-1:0] load_data
);

  localparam int Words = NEW_SAMPLES / 2;

  logic [7:0]  sample_index;
  logic [31:0] lane0;
  logic        write_request;
  logic        read_request;
  logic        loading;
  logic [6:0]  load_word;
  logic        read_data_valid;
  logic        read_word_valid;
  logic [63:0] read_word;
  logic [6:0]  data_word;
  logic [6:0]  word_index;
  logic [6:0]  point_pair;

  // Working sample: sat14(round(e16 / 4))
  function automatic logic [DATA_W-1:0] to_working(input logic [15:0] sample);
    logic signed [14:0] rounded;
    rounded = $signed(sample[15:2]) + $signed({14'd0, sample[1]});
    if (rounded > 15'sd8191) begin
      return 14'h1fff;
    end
    return rounded[13:0];
  endfunction

  // Writer: lane 0 waits for its partner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (err_valid) begin
      if (err_last) begin
        sample_index <= '0;
      end else begin
        sample_index <= sample_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid && !sample_index[0]) begin
      lane0 <= {err_i, err_q};
    end
  end

  assign write_request = err_valid & sample_index[0];

  // Loader: word 0 is read in the cycle after load_start
  assign read_request = (load_start | loading) & ~write_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_word <= '0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end
      if (read_request) begin
        if (load_word == 7'(Words - 1)) begin
          loading <= 1'b0;
          load_word <= '0;
        end else begin
          loading <= 1'b1;
          load_word <= load_word + 7'd1;
        end
      end
    end
  end

  // Memory pins; the schedule keeps writes and reads apart, a write would win
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
    end else begin
      mem_ce <= write_request | read_request;
    end
  end

  always_ff @(posedge clk) begin
    mem_we <= write_request;
    if (write_request) begin
      mem_addr <= sample_index[7:1];
      mem_wdata <= {lane0, err_i, err_q};
    end else begin
      mem_addr <= load_word;
    end
  end

  // Read data is registered, then scaled into the load register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      read_word_valid <= 1'b0;
      load_valid <= '0;
    end else begin
      read_data_valid <= mem_ce & ~mem_we;
      read_word_valid <= read_data_valid;
      load_valid <= {2{read_word_valid}};
    end
  end

  always_ff @(posedge clk) begin
    data_word <= mem_addr;
    if (read_data_valid) begin
      read_word <= mem_rdata;
      word_index <= data_word;
    end
    point_pair <= 7'(OLD_SAMPLES / 2) + word_index;
    load_data[0] <= {to_working(read_word[63:48]), to_working(read_word[47:32])};
    load_data[1] <= {to_working(read_word[31:16]), to_working(read_word[15:0])};
  end

  // Samples 2j and 2j+1 go to points 64 + 2j and 65 + 2j
  assign load_point[0] = {point_pair, 1'b0};
  assign load_point[1] = {point_pair, 1'b1};

endmodule

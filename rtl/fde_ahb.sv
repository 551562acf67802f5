// AHB-Lite slave on the fabric clock. Size, alignment, address and access
// rights are checked here, and ID is answered without wait states. Every
// other access crosses through the handshake to the sample domain while
// ahb_hreadyout is low, if that domain is out of reset and initialized.
module fde_ahb
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sample-domain reset and initialization, synchronized to clk
  input  logic        sample_rst_n,
  input  logic        init_done,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Request to the sample domain: write, word address, write data
  output logic        hs_start,
  output logic [42:0] hs_request,
  input  logic        hs_ready,
  input  logic        hs_done,
  // Response: error, read data
  input  logic [32:0] hs_response
);

  // The revision comes from tie cells, which a metal-only change can rewire
  logic [7:0]  revision;
  logic [31:0] id_value;

  fde_revision #(
    .VALUE (8'h03)
  ) u_revision (
    .revision (revision)
  );

  assign id_value = {16'h4644, 8'(COEF_W), revision};

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        write;
  logic [9:0]  address;

  logic        transfer;
  logic        refused;
  logic        is_id;
  logic        sample_ok;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign is_id = ahb_haddr[11:2] == 10'd0;
  assign sample_ok = init_done && sample_rst_n;

  // Size, alignment, map and access rights
  always_comb begin
    refused = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
    case (ahb_haddr[11:2])
      // ID, UPDATES, FRAME and ERR_ENERGY0 to ERR_ENERGY3 are read-only
      10'd0, 10'd5, 10'd6, 10'd16, 10'd17, 10'd18, 10'd19: refused = refused || ahb_hwrite;
      // CTRL, STEP, ALIGN, STATUS, CH_DATA0 to CH_DATA3
      10'd1, 10'd2, 10'd3, 10'd4, 10'd8, 10'd9, 10'd10, 10'd11: ;
      // CH_ADDR is write-only
      10'd12: refused = refused || !ahb_hwrite;
      default: refused = 1'b1;
    endcase
  end

  assign hs_start = (state == START) && hs_ready && sample_rst_n;
  assign hs_request = {write, address, ahb_hwdata};

  always_ff @(posedge clk) begin
    if (transfer && (state == IDLE)) begin
      write <= ahb_hwrite;
      address <= ahb_haddr[11:2];
    end
  end

  // The reset synchronizer releases two cycles after hresetn rises, so a
  // master may already start a transfer while the slave is in reset. Such a
  // transfer gets an ERROR response; ahb_hreadyout stays high otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= transfer ? ERROR : IDLE;
      ahb_hreadyout <= !transfer;
      ahb_hresp <= transfer || (state == ERROR);
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= '0;
          if (transfer) begin
            if (refused) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (is_id) begin
              ahb_hrdata <= id_value;
            end else if (!sample_ok) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else begin
              state <= START;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        // Data phase: write data is valid, wait for the crossing to be free
        START: begin
          if (!sample_rst_n) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (hs_ready) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!sample_rst_n || (hs_done && hs_response[32])) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (hs_done) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= write ? 32'd0 : hs_response[31:0];
          end
        end

        // Second cycle of the error response
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end
      endcase
    end
  end

endmodule

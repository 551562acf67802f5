// Four-phase request and acknowledge between two asynchronous clocks, with
// the request data held while the request is high and the response data
// while the acknowledge is high. Each side returns to idle on its own reset,
// and after a reset the serving side waits for the request to be low, so
// that a request it has served is never served twice.
module fde_handshake #(
  parameter int REQUEST_W = 1,
  parameter int RESPONSE_W = 1
) (
  // Requesting side
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  input  logic                  src_start,
  input  logic [REQUEST_W-1:0]  src_request,
  output logic                  src_ready,
  output logic                  src_done,
  output logic [RESPONSE_W-1:0] src_response,

  // Serving side
  input  logic                  dst_clk,
  input  logic                  dst_rst_n,
  output logic                  dst_valid,
  output logic [REQUEST_W-1:0]  dst_request,
  input  logic [RESPONSE_W-1:0] dst_response
);

  logic                  request;
  logic [REQUEST_W-1:0]  request_data;
  logic                  ack_sync;

  logic                  request_sync;
  logic                  armed;
  logic                  ack;
  logic [RESPONSE_W-1:0] response_data;

  // Requesting side
  fde_sync u_ack_sync (
    .clk      (src_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  assign src_ready = !request && !ack_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      src_done <= 1'b0;
    end else begin
      src_done <= request && ack_sync;
      if (src_start && src_ready) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_start && src_ready) begin
      request_data <= src_request;
    end
  end

  // Response taken while the acknowledge holds it
  always_ff @(posedge src_clk) begin
    if (request && ack_sync) begin
      src_response <= response_data;
    end
  end

  // Serving side
  fde_sync u_request_sync (
    .clk      (dst_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      armed <= 1'b0;
      dst_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      dst_valid <= armed && request_sync;
      if (armed && request_sync) begin
        armed <= 1'b0;
      end else if (!dst_valid && !request_sync) begin
        armed <= 1'b1;
      end
      if (dst_valid) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Request taken while the requester holds it
  always_ff @(posedge dst_clk) begin
    if (armed && request_sync) begin
      dst_request <= request_data;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      response_data <= dst_response;
    end
  end

endmodule

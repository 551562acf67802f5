`timescale 1ns / 1ps

// fde_handshake with the top's reset structure, at random clock ratios. In
// every trial one transfer starts and a reset of rst_n, hresetn or both hits
// at a swept offset. Every transfer must end (done or aborted), none may be
// served twice, a done transfer must carry its own response, and transfers
// after the reset must go through.
module handshake_tb;

  localparam real RST_N_LOW = 40.0;
  localparam real HRESETN_LOW = 20.0;
  localparam real TIMEOUT = 400.0;

  real clk_half = 0.5;
  real hclk_half = 1.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(clk_half) clk = ~clk;
  always #(hclk_half) hclk = ~hclk;

  // Reset structure of fde_top
  logic clk_rst_sync_n;
  logic core_rst_n;
  logic fabric_rst_n;
  logic sample_rst_async_n;
  logic sample_rst_h_n;
  logic src_rst_n;

  fde_reset_sync u_clk_reset (.clk(clk), .rst_async_n(rst_n), .rst_sync_n(clk_rst_sync_n));

  always_ff @(posedge clk) begin
    core_rst_n <= clk_rst_sync_n;
  end

  fde_reset_sync u_hclk_reset (.clk(hclk), .rst_async_n(hresetn), .rst_sync_n(fabric_rst_n));
  fde_reset_sync u_sample_reset_hclk (.clk(hclk), .rst_async_n(rst_n), .rst_sync_n(sample_rst_async_n));
  fde_sync u_sample_reset_sync (.clk(hclk), .async_in(sample_rst_async_n), .sync_out(sample_rst_h_n));

  assign src_rst_n = fabric_rst_n && sample_rst_h_n;

  logic        src_start = 1'b0;
  logic [31:0] src_request = '0;
  logic        src_ready;
  logic        src_done;
  logic [31:0] src_response;
  logic        dst_valid;
  logic [31:0] dst_request;
  logic [31:0] dst_response;

  fde_handshake #(
    .REQUEST_W  (32),
    .RESPONSE_W (32)
  ) dut (
    .src_clk      (hclk),
    .src_rst_n    (src_rst_n),
    .src_start    (src_start),
    .src_request  (src_request),
    .src_ready    (src_ready),
    .src_done     (src_done),
    .src_response (src_response),
    .dst_clk      (clk),
    .dst_rst_n    (core_rst_n),
    .dst_valid    (dst_valid),
    .dst_request  (dst_request),
    .dst_response (dst_response)
  );

  function automatic logic [31:0] answer(input logic [31:0] request);
    return request ^ 32'ha5c3_3c5a;
  endfunction

  // Serving side: count how often each request is served
  int served [int];
  int errors = 0;
  int done_count = 0;
  int abort_count = 0;
  int served_late = 0;

  assign dst_response = answer(dst_request);

  always @(posedge clk) begin
    if (dst_valid) begin
      if (served.exists(int'(dst_request))) begin
        served[int'(dst_request)]++;
        errors++;
        $display("%t request %0d served twice", $time, dst_request);
      end else begin
        served[int'(dst_request)] = 1;
      end
    end
  end

  // One transfer: 1 done, 0 aborted by a reset, -1 hung
  task automatic transfer(input int tag, output int outcome);
    real started;
    started = $realtime;
    outcome = -1;
    // wait until the requester may start
    while ((!src_ready || !src_rst_n) && ($realtime - started < TIMEOUT)) begin
      @(posedge hclk);
      #0.01;
    end
    if (!src_ready || !src_rst_n) begin
      return;
    end
    src_request = tag;
    src_start = 1'b1;
    @(posedge hclk);
    #0.01;
    src_start = 1'b0;
    while ($realtime - started < TIMEOUT) begin
      if (!src_rst_n) begin
        outcome = 0;
        return;
      end
      if (src_done) begin
        outcome = 1;
        if (src_response !== answer(tag)) begin
          errors++;
          $display("%t request %0d: response %h, expected %h", $time, tag, src_response, answer(tag));
        end
        if (!served.exists(tag) || served[tag] != 1) begin
          errors++;
          $display("%t request %0d done but not served once", $time, tag);
        end
        return;
      end
      @(posedge hclk);
      #0.01;
    end
  endtask

  task automatic pulse_reset(input int kind, input real offset);
    #(offset);
    if (kind != 1) rst_n = 1'b0;
    if (kind != 0) hresetn = 1'b0;
    if (kind == 1) begin
      #(HRESETN_LOW);
      hresetn = 1'b1;
    end else begin
      #(RST_N_LOW);
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
  endtask

  int tag = 1;
  int outcome;
  int trials = 0;
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    #(RST_N_LOW);
    rst_n = 1'b1;
    hresetn = 1'b1;
    #20;

    for (int round = 0; round < 6; round++) begin
      // Random ratio, clk 0.7 to 1.4 ns and hclk 1.4 to 2.8 ns
      clk_half = 0.35 + 0.35 * real'($urandom_range(0, 1000)) / 1000.0;
      hclk_half = 0.7 + 0.7 * real'($urandom_range(0, 1000)) / 1000.0;
      $display("round %0d: clk %.3f ns, hclk %.3f ns", round, 2 * clk_half, 2 * hclk_half);
      for (int kind = 0; kind < 3; kind++) begin
        for (real offset = 0.0; offset < 30.0; offset += 0.37) begin
          trials++;
          fork
            pulse_reset(kind, offset + real'($urandom_range(0, 100)) / 400.0);
            begin
              transfer(tag, outcome);
              if (outcome < 0) begin
                errors++;
                $display("%t request %0d hung", $time, tag);
              end else if (outcome == 0) begin
                abort_count++;
              end else begin
                done_count++;
              end
              tag++;
            end
          join
          // Transfers after the reset, the first as soon as the requester is ready
          for (int n = 0; n < 3; n++) begin
            transfer(tag, outcome);
            if (outcome != 1) begin
              errors++;
              $display("%t request %0d after reset did not complete", $time, tag);
            end else begin
              done_count++;
            end
            tag++;
          end
        end
      end
    end

    // A request that was aborted may still be served once, never later
    foreach (served[t]) begin
      if (served[t] > 1) served_late++;
    end
    $display("handshake: %0d trials, %0d done, %0d aborted, %0d errors", trials, done_count, abort_count, errors);
    if (errors != 0 || served_late != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "handshake failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule

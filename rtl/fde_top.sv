// Kadina-FDE top. It frames the four beam inputs and the loop-back, records
// each captured block and replays it against the loop-back to form the
// error stream, and carries the registers from the AHB-Lite port. Between
// two partitions it adds exactly one register.
module fde_top
  import fde_pkg::*;
(
  // Sample clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // AHB-Lite on the fabric clock
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Beam 0 streams
  input  logic                   bin0_valid,
  input  logic [15:0]            bin0_i,
  input  logic [15:0]            bin0_q,
  output logic                   bout0_valid,
  output logic [15:0]            bout0_i,
  output logic [15:0]            bout0_q,

  // Beam 1 streams
  input  logic                   bin1_valid,
  input  logic [15:0]            bin1_i,
  input  logic [15:0]            bin1_q,
  output logic                   bout1_valid,
  output logic [15:0]            bout1_i,
  output logic [15:0]            bout1_q,

  // Beam 2 streams
  input  logic                   bin2_valid,
  input  logic [15:0]            bin2_i,
  input  logic [15:0]            bin2_q,
  output logic                   bout2_valid,
  output logic [15:0]            bout2_i,
  output logic [15:0]            bout2_q,

  // Beam 3 streams
  input  logic                   bin3_valid,
  input  logic [15:0]            bin3_i,
  input  logic [15:0]            bin3_q,
  output logic                   bout3_valid,
  output logic [15:0]            bout3_i,
  output logic [15:0]            bout3_q,

  // Loop-back capture
  input  logic                   lpbk_valid,
  input  logic [15:0]            lpbk_i,
  input  logic [15:0]            lpbk_q,
  output logic [1:0]             lpbk_sel,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // Resets
  logic                        clk_rst_sync_n;
  logic [3:0]                  beam_rst_n;
  logic                        adapt_rst_n;
  logic                        core_rst_n;
  logic                        fabric_rst_n;
  logic                        sample_rst_async_n;
  logic                        sample_rst_h_n;
  logic                        init_done_h;

  // South port registers
  logic [3:0]                  bin_valid_q;
  logic [3:0][15:0]            bin_i_q;
  logic [3:0][15:0]            bin_q_q;
  logic [3:0]                  bout_valid_q;
  logic [3:0][15:0]            bout_i_q;
  logic [3:0][15:0]            bout_q_q;
  logic                        lpbk_valid_q;
  logic [15:0]                 lpbk_i_q;
  logic [15:0]                 lpbk_q_q;

  // Framed streams and framer status
  logic [3:0]                  framed_valid;
  logic [3:0][15:0]            framed_i;
  logic [3:0][15:0]            framed_q;
  logic [3:0]                  in_missing;
  logic [3:0]                  in_phase;
  logic [3:0]                  in_relock;
  logic                        lpbk_framed_valid;
  logic [15:0]                 lpbk_framed_i;
  logic [15:0]                 lpbk_framed_q;
  logic                        lpbk_clean;
  logic                        lpbk_missing;
  logic                        lpbk_phase;
  logic                        lpbk_relock;

  // Frame
  logic [4:0]                  sts_init_q;
  logic                        frame_run;
  logic [9:0]                  frame_cycle;
  logic [15:0]                 frame_block;
  logic [2:0]                  frame_pair;
  logic                        frm_block;
  logic [3:0]                  frm_capture;
  logic [3:0]                  beam_frm_block;
  logic [3:0]                  beam_frm_capture;
  logic                        adapt_frm_block;

  // Register crossing
  logic                        hs_start;
  logic [42:0]                 hs_request;
  logic                        hs_ready;
  logic                        hs_done;
  logic [32:0]                 hs_response;
  logic                        access_valid;
  logic [42:0]                 access_request;
  logic [31:0]                 access_rdata;
  logic                        access_error;

  // Register values
  logic [3:0]                  adapt_en;
  logic [3:0]                  adapt_en_change;
  logic [STEP_W-1:0]           step;
  logic [ALIGN_W-1:0]          align;
  logic                        align_write;
  logic                        ch_valid;
  logic [7:0]                  ch_addr;
  logic [127:0]                ch_data;
  logic [3:0]                  skip;
  logic                        update_done_q;
  logic [1:0]                  update_beam_q;
  logic [31:0]                 err_read_data;

  // Capture and error
  logic                        cap_slot;
  logic                        cap_first;
  logic                        cap_odd;
  logic [1:0]                  cap_beam;
  logic [2:0]                  cap_segment;
  logic                        rd_request;
  logic                        rd_first;
  logic [2:0]                  rd_segment;
  logic                        win_prepare;
  logic                        win_odd;
  logic                        win_slot;
  logic                        win_last;
  logic [1:0]                  win_beam;
  logic                        win_run;
  logic                        win_ok;
  logic [15:0]                 ref_i;
  logic [15:0]                 ref_q;
  logic                        err_valid;
  logic [15:0]                 err_i;
  logic [15:0]                 err_q;
  logic                        err_last;
  logic [1:0]                  err_beam;
  logic                        err_run;
  logic                        err_ok;

  // Beam partition ports
  logic [3:0]                  beam_bout_valid;
  logic [3:0][15:0]            beam_bout_i;
  logic [3:0][15:0]            beam_bout_q;
  logic [3:0]                  beam_wt_valid;
  logic [3:0][6:0]             beam_wt_addr;
  logic [3:0][63:0]            beam_wt_data;
  logic [3:0]                  beam_sp_rd;
  logic [3:0][6:0]             beam_sp_addr;
  logic [3:0][63:0]            beam_sp_data;
  logic [3:0]                  beam_init_done;
  logic [3:0][BEAM_CHAINS-1:0] beam_scan_out;

  // Adaptation partition ports
  logic                        adapt_sp_rd;
  logic [1:0]                  adapt_sp_beam;
  logic [6:0]                  adapt_sp_addr;
  logic [63:0]                 adapt_sp_data;
  logic [3:0][1:0]             sp_beam_delay;
  logic                        adapt_wt_valid;
  logic [1:0]                  adapt_wt_beam;
  logic [6:0]                  adapt_wt_addr;
  logic [63:0]                 adapt_wt_data;
  logic                        adapt_init_done;
  logic                        adapt_update_done;
  logic [1:0]                  adapt_update_beam;
  logic [ADAPT_CHAINS-1:0]     adapt_scan_out;

  // Pins as arrays
  logic [3:0]                  pin_bin_valid;
  logic [3:0][15:0]            pin_bin_i;
  logic [3:0][15:0]            pin_bin_q;

  assign pin_bin_valid = {bin3_valid, bin2_valid, bin1_valid, bin0_valid};
  assign pin_bin_i = {bin3_i, bin2_i, bin1_i, bin0_i};
  assign pin_bin_q = {bin3_q, bin2_q, bin1_q, bin0_q};

  assign bout0_valid = bout_valid_q[0];
  assign bout0_i = bout_i_q[0];
  assign bout0_q = bout_q_q[0];
  assign bout1_valid = bout_valid_q[1];
  assign bout1_i = bout_i_q[1];
  assign bout1_q = bout_q_q[1];
  assign bout2_valid = bout_valid_q[2];
  assign bout2_i = bout_i_q[2];
  assign bout2_q = bout_q_q[2];
  assign bout3_valid = bout_valid_q[3];
  assign bout3_i = bout_i_q[3];
  assign bout3_q = bout_q_q[3];

  // Sample-domain reset, one register for each partition and one for the top
  fde_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (clk_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    beam_rst_n <= {4{clk_rst_sync_n}};
    adapt_rst_n <= clk_rst_sync_n;
    core_rst_n <= clk_rst_sync_n;
  end

  // Fabric-domain resets; rst_n is synchronized again so that its
  // assertion reaches every fabric flop in the same cycle
  fde_reset_sync u_hclk_reset (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .rst_sync_n  (fabric_rst_n)
  );

  fde_reset_sync u_sample_reset_hclk (
    .clk         (hclk),
    .rst_async_n (rst_n),
    .rst_sync_n  (sample_rst_async_n)
  );

  fde_sync u_sample_reset_sync (
    .clk      (hclk),
    .async_in (sample_rst_async_n),
    .sync_out (sample_rst_h_n)
  );

  fde_sync u_init_sync (
    .clk      (hclk),
    .async_in (frame_run),
    .sync_out (init_done_h)
  );

  // AHB-Lite slave and register crossing
  fde_ahb u_ahb (
    .clk           (hclk),
    .rst_n         (fabric_rst_n),
    .sample_rst_n  (sample_rst_h_n),
    .init_done     (init_done_h),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .hs_start      (hs_start),
    .hs_request    (hs_request),
    .hs_ready      (hs_ready),
    .hs_done       (hs_done),
    .hs_response   (hs_response)
  );

  fde_handshake #(
    .REQUEST_W  (43),
    .RESPONSE_W (33)
  ) u_handshake (
    .src_clk      (hclk),
    .src_rst_n    (fabric_rst_n && sample_rst_h_n),
    .src_start    (hs_start),
    .src_request  (hs_request),
    .src_ready    (hs_ready),
    .src_done     (hs_done),
    .src_response (hs_response),
    .dst_clk      (clk),
    .dst_rst_n    (core_rst_n),
    .dst_valid    (access_valid),
    .dst_request  (access_request),
    .dst_response ({access_error, access_rdata})
  );

  fde_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_valid    (access_valid),
    .access_write    (access_request[42]),
    .access_address  (access_request[41:32]),
    .access_wdata    (access_request[31:0]),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .init_done       (frame_run),
    .block           (frame_block),
    .in_missing      (in_missing),
    .in_phase        (in_phase),
    .in_relock       (in_relock),
    .lpbk_missing    (lpbk_missing),
    .lpbk_phase      (lpbk_phase),
    .lpbk_relock     (lpbk_relock),
    .skip            (skip),
    .update_done     (update_done_q),
    .update_beam     (update_beam_q),
    .err_read_data   (err_read_data),
    .adapt_en        (adapt_en),
    .adapt_en_change (adapt_en_change),
    .step            (step),
    .align           (align),
    .align_write     (align_write),
    .ch_valid        (ch_valid),
    .ch_addr         (ch_addr),
    .ch_data         (ch_data)
  );

  // Partition status
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_init_q <= '0;
      update_done_q <= 1'b0;
      update_beam_q <= '0;
    end else begin
      sts_init_q <= {adapt_init_done, beam_init_done};
      update_done_q <= adapt_update_done;
      update_beam_q <= adapt_update_beam;
    end
  end

  // Frame timer, started when every partition is initialized
  fde_frame u_frame (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (&sts_init_q),
    .run         (frame_run),
    .cycle       (frame_cycle),
    .block       (frame_block),
    .pair        (frame_pair),
    .frm_block   (frm_block),
    .frm_capture (frm_capture)
  );

  // Frame strobes, one register to every partition
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beam_frm_block <= '0;
      beam_frm_capture <= '0;
      adapt_frm_block <= 1'b0;
    end else begin
      beam_frm_block <= {4{frm_block}};
      beam_frm_capture <= frm_capture;
      adapt_frm_block <= frm_block;
    end
  end

  // South port registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bin_valid_q <= '0;
      bout_valid_q <= '0;
      lpbk_valid_q <= 1'b0;
    end else begin
      bin_valid_q <= pin_bin_valid;
      bout_valid_q <= beam_bout_valid;
      lpbk_valid_q <= lpbk_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_i_q <= pin_bin_i;
    bin_q_q <= pin_bin_q;
    bout_i_q <= beam_bout_i;
    bout_q_q <= beam_bout_q;
    lpbk_i_q <= lpbk_i;
    lpbk_q_q <= lpbk_q;
  end

  // Framers
  for (genvar b = 0; b < 4; b++) begin : g_framer
    fde_framer u_framer (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .run         (frame_run),
      .phase       (frame_cycle[1:0]),
      .in_valid    (bin_valid_q[b]),
      .in_i        (bin_i_q[b]),
      .in_q        (bin_q_q[b]),
      .out_valid   (framed_valid[b]),
      .out_i       (framed_i[b]),
      .out_q       (framed_q[b]),
      .out_clean   (),
      .sts_missing (in_missing[b]),
      .sts_phase   (in_phase[b]),
      .sts_relock  (in_relock[b])
    );
  end

  fde_framer u_lpbk_framer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run         (frame_run),
    .phase       (frame_cycle[1:0]),
    .in_valid    (lpbk_valid_q),
    .in_i        (lpbk_i_q),
    .in_q        (lpbk_q_q),
    .out_valid   (lpbk_framed_valid),
    .out_i       (lpbk_framed_i),
    .out_q       (lpbk_framed_q),
    .out_clean   (lpbk_clean),
    .sts_missing (lpbk_missing),
    .sts_phase   (lpbk_phase),
    .sts_relock  (lpbk_relock)
  );

  // Capture scheduler, reference delay, error and error energy
  fde_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (frame_run),
    .cycle           (frame_cycle),
    .block           (frame_block),
    .pair            (frame_pair),
    .align           (align),
    .align_write     (align_write),
    .adapt_en        (adapt_en),
    .adapt_en_change (adapt_en_change),
    .lpbk_clean      (lpbk_framed_valid && lpbk_clean),
    .cap_slot        (cap_slot),
    .cap_first       (cap_first),
    .cap_odd         (cap_odd),
    .cap_beam        (cap_beam),
    .cap_segment     (cap_segment),
    .rd_request      (rd_request),
    .rd_first        (rd_first),
    .rd_segment      (rd_segment),
    .win_prepare     (win_prepare),
    .win_odd         (win_odd),
    .win_slot        (win_slot),
    .win_last        (win_last),
    .win_beam        (win_beam),
    .win_run         (win_run),
    .win_ok          (win_ok),
    .skip            (skip),
    .lpbk_sel        (lpbk_sel)
  );

  fde_refdelay u_refdelay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beam_i      (framed_i),
    .beam_q      (framed_q),
    .cap_slot    (cap_slot),
    .cap_first   (cap_first),
    .cap_odd     (cap_odd),
    .cap_beam    (cap_beam),
    .cap_segment (cap_segment),
    .rd_request  (rd_request),
    .rd_first    (rd_first),
    .rd_segment  (rd_segment),
    .win_prepare (win_prepare),
    .win_odd     (win_odd),
    .ref_i       (ref_i),
    .ref_q       (ref_q)
  );

  fde_error u_error (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .win_slot  (win_slot),
    .win_last  (win_last),
    .win_beam  (win_beam),
    .win_run   (win_run),
    .win_ok    (win_ok),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .lpbk_i    (lpbk_framed_i),
    .lpbk_q    (lpbk_framed_q),
    .err_valid (err_valid),
    .err_i     (err_i),
    .err_q     (err_q),
    .err_last  (err_last),
    .err_beam  (err_beam),
    .err_run   (err_run),
    .err_ok    (err_ok)
  );

  fde_err_energy u_err_energy (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .err_valid (err_valid),
    .err_i     (err_i),
    .err_q     (err_q),
    .err_last  (err_last),
    .err_ok    (err_ok),
    .err_beam     (err_beam),
    .read_address (access_request[41:32]),
    .read_data    (err_read_data)
  );

  // Weight writes, adaptation to the beam named by wt_beam
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beam_wt_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        beam_wt_valid[b] <= adapt_wt_valid && (adapt_wt_beam == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (adapt_wt_valid && (adapt_wt_beam == 2'(b))) begin
        beam_wt_addr[b] <= adapt_wt_addr;
        beam_wt_data[b] <= adapt_wt_data;
      end
    end
  end

  // Spectrum reads. Read data is taken from the beam of the request in the
  // fourth cycle after the request register.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beam_sp_rd <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        beam_sp_rd[b] <= adapt_sp_rd && (adapt_sp_beam == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (adapt_sp_rd && (adapt_sp_beam == 2'(b))) begin
        beam_sp_addr[b] <= adapt_sp_addr;
      end
    end
    sp_beam_delay <= {sp_beam_delay[2:0], adapt_sp_beam};
    adapt_sp_data <= beam_sp_data[sp_beam_delay[3]];
  end

  // Partitions
  fde_beam u_beam0 (
    .clk           (clk),
    .rst_n         (beam_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: BEAM_CHAINS]),
    .scan_out      (beam_scan_out[0]),
    .frm_block     (beam_frm_block[0]),
    .frm_capture   (beam_frm_capture[0]),
    .bin_valid     (framed_valid[0]),
    .bin_i         (framed_i[0]),
    .bin_q         (framed_q[0]),
    .bout_valid    (beam_bout_valid[0]),
    .bout_i        (beam_bout_i[0]),
    .bout_q        (beam_bout_q[0]),
    .wt_valid      (beam_wt_valid[0]),
    .wt_addr       (beam_wt_addr[0]),
    .wt_data       (beam_wt_data[0]),
    .sp_rd         (beam_sp_rd[0]),
    .sp_addr       (beam_sp_addr[0]),
    .sp_data       (beam_sp_data[0]),
    .sts_init_done (beam_init_done[0])
  );

  fde_beam u_beam1 (
    .clk           (clk),
    .rst_n         (beam_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BEAM_CHAINS +: BEAM_CHAINS]),
    .scan_out      (beam_scan_out[1]),
    .frm_block     (beam_frm_block[1]),
    .frm_capture   (beam_frm_capture[1]),
    .bin_valid     (framed_valid[1]),
    .bin_i         (framed_i[1]),
    .bin_q         (framed_q[1]),
    .bout_valid    (beam_bout_valid[1]),
    .bout_i        (beam_bout_i[1]),
    .bout_q        (beam_bout_q[1]),
    .wt_valid      (beam_wt_valid[1]),
    .wt_addr       (beam_wt_addr[1]),
    .wt_data       (beam_wt_data[1]),
    .sp_rd         (beam_sp_rd[1]),
    .sp_addr       (beam_sp_addr[1]),
    .sp_data       (beam_sp_data[1]),
    .sts_init_done (beam_init_done[1])
  );

  fde_beam u_beam2 (
    .clk           (clk),
    .rst_n         (beam_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*BEAM_CHAINS +: BEAM_CHAINS]),
    .scan_out      (beam_scan_out[2]),
    .frm_block     (beam_frm_block[2]),
    .frm_capture   (beam_frm_capture[2]),
    .bin_valid     (framed_valid[2]),
    .bin_i         (framed_i[2]),
    .bin_q         (framed_q[2]),
    .bout_valid    (beam_bout_valid[2]),
    .bout_i        (beam_bout_i[2]),
    .bout_q        (beam_bout_q[2]),
    .wt_valid      (beam_wt_valid[2]),
    .wt_addr       (beam_wt_addr[2]),
    .wt_data       (beam_wt_data[2]),
    .sp_rd         (beam_sp_rd[2]),
    .sp_addr       (beam_sp_addr[2]),
    .sp_data       (beam_sp_data[2]),
    .sts_init_done (beam_init_done[2])
  );

  fde_beam u_beam3 (
    .clk           (clk),
    .rst_n         (beam_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*BEAM_CHAINS +: BEAM_CHAINS]),
    .scan_out      (beam_scan_out[3]),
    .frm_block     (beam_frm_block[3]),
    .frm_capture   (beam_frm_capture[3]),
    .bin_valid     (framed_valid[3]),
    .bin_i         (framed_i[3]),
    .bin_q         (framed_q[3]),
    .bout_valid    (beam_bout_valid[3]),
    .bout_i        (beam_bout_i[3]),
    .bout_q        (beam_bout_q[3]),
    .wt_valid      (beam_wt_valid[3]),
    .wt_addr       (beam_wt_addr[3]),
    .wt_data       (beam_wt_data[3]),
    .sp_rd         (beam_sp_rd[3]),
    .sp_addr       (beam_sp_addr[3]),
    .sp_data       (beam_sp_data[3]),
    .sts_init_done (beam_init_done[3])
  );

  fde_adapt u_adapt (
    .clk             (clk),
    .rst_n           (adapt_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*BEAM_CHAINS +: ADAPT_CHAINS]),
    .scan_out        (adapt_scan_out),
    .frm_block       (adapt_frm_block),
    .cfg_step        (step),
    .err_valid       (err_valid),
    .err_i           (err_i),
    .err_q           (err_q),
    .err_last        (err_last),
    .err_beam        (err_beam),
    .err_run         (err_run),
    .ch_valid        (ch_valid),
    .ch_addr         (ch_addr),
    .ch_data         (ch_data),
    .sp_rd           (adapt_sp_rd),
    .sp_beam         (adapt_sp_beam),
    .sp_addr         (adapt_sp_addr),
    .sp_data         (adapt_sp_data),
    .wt_valid        (adapt_wt_valid),
    .wt_beam         (adapt_wt_beam),
    .wt_addr         (adapt_wt_addr),
    .wt_data         (adapt_wt_data),
    .sts_init_done   (adapt_init_done),
    .sts_update_done (adapt_update_done),
    .sts_update_beam (adapt_update_beam)
  );

  // Scan chains; the top's own chains are stitched after placement.
  // scan_mode is not used: every reset below the synchronizers is
  // synchronous, so the chains control it.
  assign scan_out[4*BEAM_CHAINS-1:0] = beam_scan_out;
  assign scan_out[4*BEAM_CHAINS +: ADAPT_CHAINS] = adapt_scan_out;
  assign scan_out[4*BEAM_CHAINS+ADAPT_CHAINS +: TOP_CHAINS] = '0;

endmodule

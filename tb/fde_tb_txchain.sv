// Transmit chains of the four beams and the loop-back switch.
// Each beam output n passes a 3-tap complex FIR in 1.14 fixed point, rounded
// half up and saturated to 16 bits, giving v[n]. Loop-back sample m is
// v[m - delay] of the beam that lpbk_sel names, driven base + 4m edges after
// the first output valid.
module fde_tb_txchain (
  input  logic        clk,
  input  longint      now,
  input  logic [3:0]  out_valid,
  input  logic [15:0] out_i [4],
  input  logic [15:0] out_q [4],
  input  logic [1:0]  sel,
  output logic        lpbk_valid,
  output logic [15:0] lpbk_i,
  output logic [15:0] lpbk_q
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 16384;
  localparam int EVENTS = 64;
  localparam int TAPS = 3;
  localparam int WINDOW = 192;

  // Chain settings
  int          tap_re [4][TAPS];
  int          tap_im [4][TAPS];
  int          delay = 0;
  int          base = 2;

  // Beam outputs and chain outputs since arm()
  logic [31:0] u [4][ENTRIES];
  logic [31:0] v [4][ENTRIES];
  int          count [4];
  bit          armed = 1'b0;

  // Loop-back timing
  bit          running = 1'b0;
  longint      first_edge = 0;
  int          phase = 0;
  int          sent = 0;

  // Loop-back disturbances: [63:60] kind, [59:32] sample, [31:0] argument.
  // Kind 1 drops the valids of samples m to m+arg-1, kind 2 adds an inverted
  // valid at cycle arg of sample m's window, kind 3 moves the valid to cycle
  // arg of the window from sample m on, kind 4 sends arg ({I, Q}) as samples
  // m to m+191 instead of the chain output.
  logic [63:0] event_word [EVENTS];
  int          event_count = 0;
  int          loaded_count = 0;

  task automatic load_events(input string path, input int entries);
    if (entries > EVENTS) begin
      $error("txchain: %s holds %0d events, more than %0d", path, entries, EVENTS);
    end
    if (entries > 0) begin
      $readmemh(path, event_word, 0, entries - 1);
    end
    event_count = entries;
    loaded_count = entries;
  endtask

  // Phase moves that a run adds while it goes, kept until the next arm()
  task automatic move_phase(input int sample, input int new_phase);
    if (event_count >= EVENTS) begin
      $error("txchain: more than %0d loop-back events", EVENTS);
      return;
    end
    event_word[event_count] = {4'd3, 28'(sample), 32'(new_phase)};
    event_count++;
  endtask

  // First loop-back sample whose valid is still to come
  function automatic int next_sample();
    return int'((now + 1 - first_edge) / 4) + 1;
  endfunction

  task automatic arm();
    for (int b = 0; b < 4; b++) begin
      count[b] = 0;
    end
    running = 1'b0;
    sent = 0;
    phase = 0;
    event_count = loaded_count;
    armed = 1'b1;
  endtask

  task automatic disarm();
    armed = 1'b0;
    running = 1'b0;
  endtask

  task automatic start(input longint first_output_edge);
    first_edge = first_output_edge + base;
    running = 1'b1;
  endtask

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'sd32767;
    end
    if (value < -32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] filter(input int beam, input int n);
    longint acc_re;
    longint acc_im;
    longint x_re;
    longint x_im;
    acc_re = 0;
    acc_im = 0;
    for (int k = 0; k < TAPS; k++) begin
      if (n - k >= 0) begin
        x_re = longint'($signed(u[beam][n-k][31:16]));
        x_im = longint'($signed(u[beam][n-k][15:0]));
        acc_re += tap_re[beam][k] * x_re - tap_im[beam][k] * x_im;
        acc_im += tap_re[beam][k] * x_im + tap_im[beam][k] * x_re;
      end
    end
    return {saturate((acc_re + 8192) >>> 14), saturate((acc_im + 8192) >>> 14)};
  endfunction

  // Chains run on every output valid
  always @(negedge clk) begin
    if (armed) begin
      for (int b = 0; b < 4; b++) begin
        if (out_valid[b] && count[b] < ENTRIES) begin
          u[b][count[b]] = {out_i[b], out_q[b]};
          v[b][count[b]] = filter(b, count[b]);
          count[b]++;
        end
      end
    end
  end

  // Loop-back port, sampled at the next rising edge
  always @(negedge clk) begin
    longint next;
    longint offset;
    int m;
    int cycle;
    int source;
    bit drop;
    bit extra;
    bit held;
    logic [31:0] held_sample;
    logic take;
    logic [31:0] sample;
    next = now + 1;
    take = 1'b0;
    sample = $urandom;
    if (running && next >= first_edge) begin
      offset = next - first_edge;
      m = int'(offset / 4);
      cycle = int'(offset % 4);
      drop = 1'b0;
      extra = 1'b0;
      held = 1'b0;
      held_sample = '0;
      for (int e = 0; e < event_count; e++) begin
        if (event_word[e][63:60] == 4'd3 && int'(event_word[e][59:32]) <= m) begin
          phase = int'(event_word[e][31:0]);
        end
      end
      for (int e = 0; e < event_count; e++) begin
        if (event_word[e][63:60] == 4'd1 && m >= int'(event_word[e][59:32]) &&
            m < int'(event_word[e][59:32]) + int'(event_word[e][31:0])) begin
          drop = 1'b1;
        end
        if (event_word[e][63:60] == 4'd2 && m == int'(event_word[e][59:32]) &&
            cycle == int'(event_word[e][31:0])) begin
          extra = 1'b1;
        end
        if (event_word[e][63:60] == 4'd4 && m >= int'(event_word[e][59:32]) &&
            m < int'(event_word[e][59:32]) + WINDOW) begin
          held = 1'b1;
          held_sample = event_word[e][31:0];
        end
      end
      if (cycle == phase || extra) begin
        source = m - delay;
        sample = '0;
        if (held) begin
          sample = held_sample;
        end else if (source >= 0) begin
          if (source < count[sel]) begin
            sample = v[sel][source];
          end else begin
            $error("txchain: loop-back sample %0d needs output %0d of beam %0d, which has not come",
                   m, source, sel);
          end
        end
        if (extra) begin
          sample = ~sample;
        end
        take = extra || !drop;
        if (cycle == phase) begin
          sent++;
        end
      end
    end
    lpbk_valid <= take;
    lpbk_i <= sample[31:16];
    lpbk_q <= sample[15:0];
  end

  initial begin
    lpbk_valid = 1'b0;
    lpbk_i = '0;
    lpbk_q = '0;
    for (int b = 0; b < 4; b++) begin
      count[b] = 0;
      for (int k = 0; k < TAPS; k++) begin
        tap_re[b][k] = 0;
        tap_im[b][k] = 0;
      end
      tap_re[b][0] = 16384;
    end
  end

endmodule

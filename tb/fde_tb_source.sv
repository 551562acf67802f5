// Stream drivers of the four beam inputs, from vector files or free-running
module fde_tb_source (
  input  logic        clk,
  input  longint      now,
  output logic [3:0]  valid,
  output logic [15:0] data_i [4],
  output logic [15:0] data_q [4]
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 16384;

  // Entry s of a beam is driven in the 4-cycle window that starts base + 4s
  // edges: [34] main valid, [33:32] its cycle in the window, [31:0] I and Q;
  // [38] extra valid carrying the inverted sample, [37:36] its cycle.
  logic [39:0] entry [4][ENTRIES];
  int          count [4];
  longint      base = 0;
  bit          playing = 1'b0;

  // Free-running traffic: one valid every four edges at a phase, some dropped
  bit          free_on = 1'b0;
  int          free_phase [4];
  int          free_drop_pct = 0;
  bit          muted [4];
  int          inject_beam = -1;

  // $readmemh fills a one-dimensional array only
  logic [39:0] buffer [ENTRIES];

  task automatic load(input int beam, input string path, input int entries);
    for (int s = 0; s < ENTRIES; s++) begin
      entry[beam][s] = '0;
    end
    if (entries > ENTRIES) begin
      $error("source: %s holds %0d entries, more than %0d", path, entries, ENTRIES);
    end
    if (entries > 0) begin
      $readmemh(path, buffer, 0, entries - 1);
      for (int s = 0; s < entries && s < ENTRIES; s++) begin
        entry[beam][s] = buffer[s];
      end
    end
    count[beam] = entries;
  endtask

  task automatic play(input longint first_edge);
    base = first_edge;
    playing = 1'b1;
    free_on = 1'b0;
  endtask

  task automatic free_run(input int drop_pct);
    playing = 1'b0;
    for (int b = 0; b < 4; b++) begin
      free_phase[b] = $urandom_range(3);
    end
    free_drop_pct = drop_pct;
    free_on = 1'b1;
  endtask

  task automatic stop();
    playing = 1'b0;
    free_on = 1'b0;
    for (int b = 0; b < 4; b++) begin
      muted[b] = 1'b0;
    end
  endtask

  // One extra valid two cycles off a free-running beam's phase
  task automatic inject(input int beam);
    inject_beam = beam;
  endtask

  task automatic mute(input int beam);
    muted[beam] = 1'b1;
  endtask

  // Pin edge at which entry s of a beam is sampled
  function automatic longint main_edge(input int beam, input int s);
    return base + 4 * longint'(s) + longint'(entry[beam][s][33:32]);
  endfunction

  function automatic longint end_edge();
    int longest;
    longest = 0;
    for (int b = 0; b < 4; b++) begin
      if (count[b] > longest) begin
        longest = count[b];
      end
    end
    return base + 4 * longint'(longest);
  endfunction

  // Values driven here are sampled at the next rising edge, now + 1
  always @(negedge clk) begin
    longint next;
    longint offset;
    int slot;
    int cycle;
    logic take;
    logic [31:0] sample;
    next = now + 1;
    for (int b = 0; b < 4; b++) begin
      take = 1'b0;
      sample = $urandom;
      if (playing && next >= base) begin
        offset = next - base;
        slot = int'(offset / 4);
        cycle = int'(offset % 4);
        if (slot < count[b]) begin
          if (entry[b][slot][34] && int'(entry[b][slot][33:32]) == cycle) begin
            take = 1'b1;
            sample = entry[b][slot][31:0];
          end else if (entry[b][slot][38] && int'(entry[b][slot][37:36]) == cycle) begin
            take = 1'b1;
            sample = ~entry[b][slot][31:0];
          end
        end
      end else if (free_on && !muted[b] && int'(next % 4) == free_phase[b]) begin
        take = $urandom_range(99) >= free_drop_pct;
      end else if (free_on && b == inject_beam && int'(next % 4) == (free_phase[b] + 2) % 4) begin
        take = 1'b1;
        inject_beam = -1;
      end
      valid[b] <= take;
      data_i[b] <= sample[31:16];
      data_q[b] <= sample[15:0];
    end
  end

  initial begin
    valid = '0;
    for (int b = 0; b < 4; b++) begin
      data_i[b] = '0;
      data_q[b] = '0;
      count[b] = 0;
      free_phase[b] = 0;
      muted[b] = 1'b0;
    end
  end

endmodule

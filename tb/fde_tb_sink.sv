// Output monitors of the four beams: cadence, bit-exact comparison, marked samples
module fde_tb_sink (
  input  logic        clk,
  input  longint      now,
  input  logic [3:0]  valid,
  input  logic [15:0] data_i [4],
  input  logic [15:0] data_q [4]
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 16384;
  localparam int MARKS = 8;
  localparam int MARK_LEVEL = 12000;

  // Outputs since arm(), index n from each beam's first valid
  logic [31:0] got [4][ENTRIES];
  longint      got_edge [4][ENTRIES];
  int          count [4];
  bit          armed = 1'b0;
  longint      first_edge [4];
  longint      last_edge [4];
  int          longest_gap = 0;
  int          longest_block = 0;
  bit          stalled [4];

  // Expected samples from the model, checked while check_on is set
  logic [31:0] expected [4][ENTRIES];
  int          expected_count [4];
  bit          check_on = 1'b0;
  int          checked [4];

  // Outputs of an earlier pass, compared while reference_on is set
  logic [31:0] reference [4][ENTRIES];
  int          reference_count [4];
  bit          reference_on = 1'b0;
  int          compared [4];

  // Marked samples: outputs far above the stimulus level
  int          mark_count [4];
  int          mark_index [4][MARKS];
  longint      mark_edge [4][MARKS];

  // $readmemh fills a one-dimensional array only
  logic [31:0] buffer [ENTRIES];

  // Optional listing of outputs for diagnosis: +dump_from=N +dump_to=M
  int dump_from = 0;
  int dump_to = 0;

  initial begin
    void'($value$plusargs("dump_from=%d", dump_from));
    void'($value$plusargs("dump_to=%d", dump_to));
  end

  task automatic load(input int beam, input string path, input int entries);
    if (entries > ENTRIES) begin
      $error("sink: %s holds %0d entries, more than %0d", path, entries, ENTRIES);
    end
    if (entries > 0) begin
      $readmemh(path, buffer, 0, entries - 1);
      for (int s = 0; s < entries && s < ENTRIES; s++) begin
        expected[beam][s] = buffer[s];
      end
    end
    expected_count[beam] = entries;
  endtask

  task automatic arm();
    for (int b = 0; b < 4; b++) begin
      count[b] = 0;
      checked[b] = 0;
      compared[b] = 0;
      first_edge[b] = -1;
      last_edge[b] = -1;
      mark_count[b] = 0;
      stalled[b] = 1'b0;
    end
    check_on = 1'b0;
    reference_on = 1'b0;
    armed = 1'b1;
  endtask

  task automatic disarm();
    armed = 1'b0;
  endtask

  // Keep this pass as the reference of later ones
  task automatic keep_reference();
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < count[b]; n++) begin
        reference[b][n] = got[b][n];
      end
      reference_count[b] = count[b];
    end
  endtask

  // An output register holds its sample from the rising edge now on
  always @(negedge clk) begin
    logic [31:0] sample;
    int n;
    if (armed) begin
      for (int b = 0; b < 4; b++) begin
        n = count[b];
        if (valid[b]) begin
          sample = {data_i[b], data_q[b]};
          if (n >= dump_from && n < dump_to) begin
            $display("output beam %0d n %0d edge %0d I %0d Q %0d", b, n, now, $signed(data_i[b]),
                     $signed(data_q[b]));
          end
          if (n > 0) begin
            if (now - last_edge[b] > longest_gap) begin
              longest_gap = int'(now - last_edge[b]);
            end
            if (now - last_edge[b] != 4) begin
              $error("beam %0d: output %0d comes %0d cycles after the last, not 4", b, n,
                     now - last_edge[b]);
            end
          end else begin
            first_edge[b] = now;
          end
          if (n < ENTRIES) begin
            got[b][n] = sample;
            got_edge[b][n] = now;
            if (n >= 192 && now - got_edge[b][n-192] > longest_block) begin
              longest_block = int'(now - got_edge[b][n-192]);
            end
          end
          if (check_on && n < expected_count[b]) begin
            if (sample !== expected[b][n]) begin
              $error("beam %0d: output %0d (block %0d, sample %0d) is I %0d Q %0d, the model gives I %0d Q %0d",
                     b, n, n / 192, n % 192, $signed(sample[31:16]), $signed(sample[15:0]),
                     $signed(expected[b][n][31:16]), $signed(expected[b][n][15:0]));
            end
            checked[b]++;
          end
          if (reference_on && n < reference_count[b]) begin
            if (sample !== reference[b][n]) begin
              $error("beam %0d: output %0d (block %0d, sample %0d) is I %0d Q %0d, the first pass gave I %0d Q %0d",
                     b, n, n / 192, n % 192, $signed(sample[31:16]), $signed(sample[15:0]),
                     $signed(reference[b][n][31:16]), $signed(reference[b][n][15:0]));
            end
            compared[b]++;
          end
          if ($signed(data_i[b]) >= MARK_LEVEL && $signed(data_q[b]) <= -MARK_LEVEL &&
              mark_count[b] < MARKS) begin
            mark_index[b][mark_count[b]] = n;
            mark_edge[b][mark_count[b]] = now;
            mark_count[b]++;
          end
          last_edge[b] = now;
          count[b]++;
        end else if (n > 0 && !stalled[b] && now - last_edge[b] > 8) begin
          $error("beam %0d: outputs stopped after output %0d", b, n - 1);
          stalled[b] = 1'b1;
        end
      end
    end
  end

  initial begin
    for (int b = 0; b < 4; b++) begin
      count[b] = 0;
      expected_count[b] = 0;
      reference_count[b] = 0;
      mark_count[b] = 0;
      stalled[b] = 1'b0;
    end
  end

endmodule

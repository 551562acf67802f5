// AHB-Lite master and protocol monitor for the register port
module fde_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam int HANG_CYCLES = 64;

  // The bench samples and drives on the falling edge of hclk, so values read
  // there belong to the cycle that the next rising edge closes.

  // Single-slave interconnect: hready follows the slave, unless a test
  // stalls the bus as if another slave held it
  logic stall_bus = 1'b0;

  assign hready = hreadyout & ~stall_bus;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Transfer list of one sequence, each address phase in the previous data phase
  localparam int SEQ_MAX = 8;

  logic        seq_sel   [SEQ_MAX];
  logic [1:0]  seq_trans [SEQ_MAX];
  logic [11:0] seq_addr  [SEQ_MAX];
  logic        seq_write [SEQ_MAX];
  logic [2:0]  seq_size  [SEQ_MAX];
  logic [31:0] seq_wdata [SEQ_MAX];
  int          seq_resp  [SEQ_MAX];
  logic [31:0] seq_rdata [SEQ_MAX];
  int          seq_waits [SEQ_MAX];

  // With the crossing free, a sample-domain access waits six cycles, ID
  // none, and an ERROR has only its first cycle with hreadyout low
  localparam int CROSSING_WAITS = 6;
  bit check_waits = 1'b0;

  // Counters for the runs' reports
  int okay_count = 0;
  int error_count = 0;
  int longest_wait = 0;

  task automatic drive_address(input int index);
    if (index < 0) begin
      hsel <= 1'b0;
      htrans <= IDLE;
      hwrite <= 1'b0;
    end else begin
      hsel <= seq_sel[index];
      htrans <= seq_trans[index];
      haddr <= seq_addr[index];
      hwrite <= seq_write[index];
      hsize <= seq_size[index];
    end
  endtask

  function automatic bit is_transfer(input int index);
    return index >= 0 && seq_sel[index] && seq_trans[index][1];
  endfunction

  task automatic run(input int count);
    int next_index;
    int address_index;
    int data_index;
    bit previous_ready;
    bit error_first;
    bit cancel;
    bit first;
    next_index = 0;
    first = 1'b1;
    address_index = -1;
    data_index = -1;
    previous_ready = 1'b1;
    error_first = 1'b0;
    for (int k = 0; k < count; k++) begin
      seq_resp[k] = -1;
      seq_rdata[k] = '0;
      seq_waits[k] = 0;
    end
    forever begin
      @(negedge hclk);

      // Reset of the fabric domain ends the sequence; the first address phase
      // may go out as hresetn rises
      if (!hresetn && !first) begin
        for (int k = 0; k < count; k++) begin
          if (seq_resp[k] < 0) begin
            seq_resp[k] = ABORTED;
          end
        end
        drive_address(-1);
        return;
      end
      first = 1'b0;

      // Address phase of the last cycle taken
      if (previous_ready) begin
        data_index = (address_index >= 0 && (is_transfer(address_index) ||
                      seq_sel[address_index])) ? address_index : -1;
        if (address_index >= 0 && data_index < 0) begin
          seq_resp[address_index] = OKAY;
        end
        address_index = (next_index < count) ? next_index : -1;
        if (next_index < count) begin
          next_index++;
        end
        error_first = 1'b0;
      end

      // Data phase of this cycle
      cancel = 1'b0;
      if (data_index >= 0) begin
        if (!hreadyout) begin
          seq_waits[data_index]++;
          if (hresp) begin
            error_first = 1'b1;
          end
          if (seq_waits[data_index] > HANG_CYCLES) begin
            $error("AHB: access to 0x%03h hangs for %0d hclk cycles", seq_addr[data_index],
                   seq_waits[data_index]);
            drive_address(-1);
            return;
          end
        end else begin
          seq_resp[data_index] = hresp ? ERROR : OKAY;
          seq_rdata[data_index] = hrdata;
          if (check_waits && count == 1 && is_transfer(data_index)) begin
            if (hresp && seq_waits[data_index] != 1) begin
              $error("AHB: ERROR at 0x%03h after %0d wait cycles, expected 1", seq_addr[data_index],
                     seq_waits[data_index]);
            end else if (!hresp && seq_addr[data_index] != 12'h000 &&
                         seq_waits[data_index] != CROSSING_WAITS) begin
              $error("AHB: OKAY at 0x%03h after %0d wait cycles, expected %0d",
                     seq_addr[data_index], seq_waits[data_index], CROSSING_WAITS);
            end else if (!hresp && seq_addr[data_index] == 12'h000 && seq_waits[data_index] != 0) begin
              $error("AHB: ID read after %0d wait cycles, expected none", seq_waits[data_index]);
            end
          end
          if (seq_waits[data_index] > longest_wait) begin
            longest_wait = seq_waits[data_index];
          end
          if (hresp) begin
            error_count++;
            cancel = 1'b1;
          end else if (is_transfer(data_index)) begin
            okay_count++;
          end
        end
      end

      // An ERROR response cancels the address phase behind it, which is issued again
      if (cancel && address_index >= 0) begin
        next_index = address_index;
        address_index = -1;
      end

      drive_address(address_index);
      if (data_index >= 0) begin
        hwdata <= seq_write[data_index] ? seq_wdata[data_index] : $urandom;
      end
      previous_ready = hreadyout;
      if (address_index < 0 && next_index >= count && (data_index < 0 || hreadyout)) begin
        break;
      end
    end
  endtask

  // Single transfers

  task automatic set_entry(input int index, input logic sel, input logic [1:0] trans,
                           input logic [11:0] addr, input logic write, input logic [2:0] size,
                           input logic [31:0] wdata);
    seq_sel[index] = sel;
    seq_trans[index] = trans;
    seq_addr[index] = addr;
    seq_write[index] = write;
    seq_size[index] = size;
    seq_wdata[index] = wdata;
  endtask

  task automatic access(input logic [11:0] addr, input logic write, input logic [2:0] size,
                        input logic [31:0] wdata, output int resp, output logic [31:0] rdata);
    set_entry(0, 1'b1, NONSEQ, addr, write, size, wdata);
    run(1);
    resp = seq_resp[0];
    rdata = seq_rdata[0];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    logic [31:0] rdata;
    access(addr, 1'b1, 3'd2, data, resp, rdata);
    if (resp != OKAY) begin
      $error("AHB: write of 0x%08h to 0x%03h got %s", data, addr, resp_name(resp));
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    access(addr, 1'b0, 3'd2, '0, resp, data);
    if (resp != OKAY) begin
      $error("AHB: read of 0x%03h got %s", addr, resp_name(resp));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      $error("AHB: %s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr,
             data, expected, mask);
    end
  endtask

  task automatic expect_error(input logic [11:0] addr, input logic write, input logic [2:0] size,
                              input logic [31:0] wdata, input string what);
    int resp;
    logic [31:0] rdata;
    access(addr, write, size, wdata, resp, rdata);
    if (resp != ERROR) begin
      $error("AHB: %s: %s of 0x%03h with size %0d got %s, expected ERROR", what,
             write ? "write" : "read", addr, size, resp_name(resp));
    end
  endtask

  // Address phase while another slave holds hready low, which this slave must ignore
  task automatic stalled_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge hclk);
    stall_bus <= 1'b1;
    hsel <= 1'b1;
    htrans <= NONSEQ;
    haddr <= addr;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    @(negedge hclk);
    stall_bus <= 1'b0;
    drive_address(-1);
    hwdata <= data;
    @(negedge hclk);
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "no response (hresetn)";
      default: return "no response";
    endcase
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Protocol monitor, independent of the sequence engine. The address phase
  // is taken at the rising edge, where only the bench drives the bus, and
  // the slave's response is read at the falling edge.
  logic        bus_sel;
  logic [1:0]  bus_trans;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic        bus_stall;
  bit          last_ready = 1'b1;
  bit          in_data_phase = 1'b0;
  bit          data_write;
  logic [11:0] data_addr;
  bit          expect_error_second = 1'b0;
  int          data_waits;

  always @(posedge hclk) begin
    bus_sel = hsel;
    bus_trans = htrans;
    bus_write = hwrite;
    bus_addr = haddr;
    bus_stall = stall_bus;
  end

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("ahb_trace");
  end

  always @(negedge hclk) begin
    if (trace) begin
      $display("%0t ahb: sel %b trans %0d addr %03h write %b size %0d wdata %08h | ready %b resp %b rdata %08h",
               $realtime, hsel, htrans, haddr, hwrite, hsize, hwdata, hreadyout, hresp, hrdata);
    end
    if (!hresetn) begin
      in_data_phase = 1'b0;
      expect_error_second = 1'b0;
      last_ready = 1'b1;
    end else begin

      // Transfer taken at the end of the last cycle
      if (last_ready) begin
        in_data_phase = bus_sel && bus_trans[1] && !bus_stall;
        data_write = bus_write;
        data_addr = bus_addr;
        data_waits = 0;
      end

      // Response shape
      if (expect_error_second) begin
        if (!(hreadyout && hresp)) begin
          $error("AHB: ERROR response to 0x%03h is not two cycles (second cycle hreadyout %b hresp %b)",
                 data_addr, hreadyout, hresp);
        end
        expect_error_second = 1'b0;
      end else if (in_data_phase) begin
        if (hresp && !hreadyout) begin
          expect_error_second = 1'b1;
        end else if (hresp && hreadyout) begin
          $error("AHB: ERROR response to 0x%03h without its first cycle", data_addr);
        end
      end else if (!hreadyout || hresp) begin
        $error("AHB: no transfer in its data phase, but hreadyout %b hresp %b", hreadyout,
               hresp);
      end

      // Read data only in the last cycle of an OKAY read
      if (hrdata != 0 && !(in_data_phase && !data_write && hreadyout && !hresp)) begin
        $error("AHB: hrdata 0x%08h outside the last cycle of an OKAY read", hrdata);
      end

      if (in_data_phase && !hreadyout) begin
        data_waits++;
        if (data_waits == HANG_CYCLES) begin
          $error("AHB: hreadyout low for %0d hclk cycles at 0x%03h", data_waits, data_addr);
        end
      end
      last_ready = hreadyout;
    end
  end

endmodule

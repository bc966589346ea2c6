`timescale 1ns/1ps

module txs_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int TIMEOUT = 64;

  // Outputs change this long after the edge. A task resumed at a rising edge would otherwise
  // race the slave's own flops at that edge under verilator's scheduling.
  localparam real DRIVE_DELAY = 0.1;

  // another slave's data phase, which holds the bus
  logic other_busy;

  int errors;
  int cycles;
  int address_cycles;
  bit last_aborted;

  assign hready = hreadyout & ~other_busy;

  bit trace;
  initial trace = $test$plusargs("trace_ahb");

  always @(posedge clk)
    if (trace && (hsel || !hreadyout || hresp))
      $display("%t ahb hsel %b htrans %b haddr %h hwrite %b hsize %0d hwdata %h hready %b hreadyout %b hresp %b hrdata %h",
               $realtime, hsel, htrans, haddr, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);

  // ERROR response: HRESP high with HREADYOUT low, then both high
  bit error_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_first <= 0;
    end else begin
      if (error_first && hresp && !hreadyout) begin
        $display("BENCH FAIL ahb: HRESP high with HREADYOUT low for a second cycle at %t", $realtime);
        errors++;
      end else if (error_first && !hresp) begin
        $display("BENCH FAIL ahb: ERROR response withdrawn after its first cycle at %t", $realtime);
        errors++;
      end else if (!error_first && hresp && hreadyout) begin
        $display("BENCH FAIL ahb: ERROR response without its first cycle at %t", $realtime);
        errors++;
      end
      error_first <= hresp && !hreadyout;
    end
  end

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    other_busy = 0;
    errors = 0;
  end

  task automatic idle_bus();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    haddr = '0;
  endtask

  task automatic address(input bit select, input logic [1:0] trans, input logic [15:0] addr,
                         input bit write, input logic [2:0] size);
    hsel = select;
    htrans = trans;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  // One transfer. error reports an ERROR response, aborted a fab reset that cut it off.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, input logic [1:0] trans,
                        output logic [31:0] rdata, output bit error, output bit aborted,
                        input real drive_delay = DRIVE_DELAY);
    int wait_cycles;
    bit first_error;

    rdata = '0;
    error = 0;
    aborted = 0;
    cycles = 0;
    address_cycles = 0;

    // address phase
    if (drive_delay > 0.0) #(drive_delay);
    address(1, trans, addr, write, size);
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
      if (!rst_n) begin
        aborted = 1;
        #(DRIVE_DELAY);
        idle_bus();
        last_aborted = 1;
        return;
      end
    end while (!hready && wait_cycles < TIMEOUT);
    address_cycles = wait_cycles;
    if (wait_cycles >= TIMEOUT) begin
      $display("BENCH FAIL ahb: address phase to %h never taken", addr);
      errors++;
      #(DRIVE_DELAY);
      idle_bus();
      return;
    end

    // data phase
    #(DRIVE_DELAY);
    idle_bus();
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    wait_cycles = 0;
    first_error = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
      if (!rst_n) begin
        aborted = 1;
        last_aborted = 1;
        return;
      end
      if (!hreadyout && hresp) first_error = 1;
    end while (!hreadyout && wait_cycles < TIMEOUT);
    cycles = wait_cycles;
    if (wait_cycles >= TIMEOUT) begin
      $display("BENCH FAIL ahb: transfer to %h did not end in %0d fab_clk cycles", addr, TIMEOUT);
      errors++;
      return;
    end
    rdata = hrdata;
    error = hresp;
    if (error && !first_error) begin
      $display("BENCH FAIL ahb: ERROR response to %h without its first cycle", addr);
      errors++;
    end
    last_aborted = 0;
  endtask

  // A transfer whose address phase is sampled at the rising edge cycle + 1 counted from the call,
  // which is made between two edges. For cycle 0 the address is driven at once.
  task automatic access_in_cycle(input int cycle, input bit write, input logic [15:0] addr,
                                 input logic [31:0] wdata, output logic [31:0] rdata,
                                 output bit error, output bit aborted);
    if (cycle == 0) begin
      access(write, addr, wdata, 3'd2, NONSEQ, rdata, error, aborted, 0.0);
    end else begin
      repeat (cycle) @(posedge clk);
      access(write, addr, wdata, 3'd2, NONSEQ, rdata, error, aborted);
    end
    if (!aborted && address_cycles != 1) begin
      $display("BENCH FAIL ahb: address phase to %h taken %0d edges late, not in cycle %0d",
               addr, address_cycles - 1, cycle);
      errors++;
    end
  endtask

  // An address phase that is never taken: another slave holds hready low while it is on the
  // bus, and it is withdrawn in the cycle in which hready rises.
  task automatic ghost(input logic [15:0] addr, input logic [31:0] wdata);
    @(posedge clk);
    #(DRIVE_DELAY);
    other_busy = 1;
    address(1, NONSEQ, addr, 1, 3'd2);
    repeat (3) @(posedge clk);
    #(DRIVE_DELAY);
    other_busy = 0;
    idle_bus();
    hwdata = wdata;
    repeat (3) @(posedge clk);
  endtask

  // a transfer to another slave: hsel low
  task automatic unselected(input logic [15:0] addr, input logic [31:0] wdata);
    @(posedge clk);
    #(DRIVE_DELAY);
    address(0, NONSEQ, addr, 1, 3'd2);
    @(posedge clk);
    #(DRIVE_DELAY);
    idle_bus();
    hwdata = wdata;
    repeat (3) @(posedge clk);
  endtask

endmodule

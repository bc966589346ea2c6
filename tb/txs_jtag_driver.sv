`timescale 1ns/1ps

module txs_jtag_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // Inputs change on the falling edge of tck, and tdo is sampled on the rising edge.
  initial begin
    tms = 1;
    tdi = 0;
  end

  // falling edge in Update-IR and Update-DR, at which the TAP updates its parallel outputs
  event update_ir;
  event update_dr;

  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic move(input bit mode);
    bit unused;
    step(mode, 0, unused);
  endtask

  // from Update-xR to Run-Test/Idle
  task automatic leave_update(input bit instruction);
    @(negedge tck);
    if (instruction) -> update_ir;
    else -> update_dr;
    tms <= 0;
    tdi <= 0;
    @(posedge tck);
  endtask

  // to Run-Test/Idle through Test-Logic-Reset
  task automatic reset_by_tms();
    repeat (5) move(1);
    move(0);
  endtask

  task automatic idle(input int count);
    repeat (count) move(0);
  endtask

  // Shift-IR or Shift-DR from Run-Test/Idle and back, lsb first
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    bit out;
    data_out = '0;
    move(1);
    if (instruction) move(1);
    move(0);
    move(0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    move(1);
    leave_update(instruction);
  endtask

  // the same scan with a stop in Pause-xR after pause_after bits
  task automatic scan_paused(input bit instruction, input int length, input int pause_after,
                             input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    move(1);
    if (instruction) move(1);
    move(0);
    move(0);
    for (int i = 0; i < length; i++) begin
      step(i == pause_after - 1 || i == length - 1, data_in[i], out);
      data_out[i] = out;
      if (i == pause_after - 1) begin
        move(0);
        move(0);
        move(1);
        move(0);
      end
    end
    move(1);
    leave_update(instruction);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    scan(1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(0, length, data_in, data_out);
  endtask

endmodule

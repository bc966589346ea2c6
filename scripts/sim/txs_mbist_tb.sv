`timescale 1ns/1ps

module txs_mbist_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A51_C001;
  localparam int BIST_CYCLES = 12000;
  localparam int MACROS = 18;
  localparam int FAULT_BIT = 3;

  // clocks and resets
  logic core_clk;
  logic fab_clk;
  logic tap_tck;
  logic core_rst_n;
  logic fab_rst_n;
  logic tap_trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  initial begin
    core_clk = 0;
    #0.2;
    forever #0.5555 core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 0;
    #0.7;
    forever #1.0 fab_clk = ~fab_clk;
  end

  initial begin
    tap_tck = 0;
    #3.3;
    forever #10.0 tap_tck = ~tap_tck;
  end

  // functional ports idle, scan off
  txs_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .tap_tck          (tap_tck),
    .tap_trst_n       (tap_trst_n),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .host_valid       (1'b0),
    .host_ready       (),
    .host_data        (256'd0),
    .host_stream      (7'd0),
    .host_ctrl        (1'b0),
    .host_free_valid  (),
    .host_free_stream (),
    .egr_valid        (),
    .egr_ready        (1'b1),
    .egr_data         (),
    .egr_sof          (),
    .crd_valid        (1'b0),
    .crd_data         (16'd0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (16'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       (),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (34'd0),
    .scan_out         ()
  );

  txs_jtag_driver u_jtag (
    .tck (tap_tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // macro pins, in MBIST_STATUS order: 4 s + b for bank b of slice s, then descriptor and control queue
  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  int                words [MACROS];

  assign macro_clk[0] = dut.u_slice0.\u_memory.g_bank[0].u_sram.u_macro .clk;
  assign macro_clk[1] = dut.u_slice0.\u_memory.g_bank[1].u_sram.u_macro .clk;
  assign macro_clk[2] = dut.u_slice0.\u_memory.g_bank[2].u_sram.u_macro .clk;
  assign macro_clk[3] = dut.u_slice0.\u_memory.g_bank[3].u_sram.u_macro .clk;
  assign macro_clk[4] = dut.u_slice1.\u_memory.g_bank[0].u_sram.u_macro .clk;
  assign macro_clk[5] = dut.u_slice1.\u_memory.g_bank[1].u_sram.u_macro .clk;
  assign macro_clk[6] = dut.u_slice1.\u_memory.g_bank[2].u_sram.u_macro .clk;
  assign macro_clk[7] = dut.u_slice1.\u_memory.g_bank[3].u_sram.u_macro .clk;
  assign macro_clk[8] = dut.u_slice2.\u_memory.g_bank[0].u_sram.u_macro .clk;
  assign macro_clk[9] = dut.u_slice2.\u_memory.g_bank[1].u_sram.u_macro .clk;
  assign macro_clk[10] = dut.u_slice2.\u_memory.g_bank[2].u_sram.u_macro .clk;
  assign macro_clk[11] = dut.u_slice2.\u_memory.g_bank[3].u_sram.u_macro .clk;
  assign macro_clk[12] = dut.u_slice3.\u_memory.g_bank[0].u_sram.u_macro .clk;
  assign macro_clk[13] = dut.u_slice3.\u_memory.g_bank[1].u_sram.u_macro .clk;
  assign macro_clk[14] = dut.u_slice3.\u_memory.g_bank[2].u_sram.u_macro .clk;
  assign macro_clk[15] = dut.u_slice3.\u_memory.g_bank[3].u_sram.u_macro .clk;
  assign macro_clk[16] = dut.\u_descriptor_memory.u_sram.u_macro .clk;
  assign macro_clk[17] = dut.\u_control_queue.u_sram.u_macro .clk;

  assign macro_ce[0] = dut.u_slice0.\u_memory.g_bank[0].u_sram.u_macro .ce_in;
  assign macro_ce[1] = dut.u_slice0.\u_memory.g_bank[1].u_sram.u_macro .ce_in;
  assign macro_ce[2] = dut.u_slice0.\u_memory.g_bank[2].u_sram.u_macro .ce_in;
  assign macro_ce[3] = dut.u_slice0.\u_memory.g_bank[3].u_sram.u_macro .ce_in;
  assign macro_ce[4] = dut.u_slice1.\u_memory.g_bank[0].u_sram.u_macro .ce_in;
  assign macro_ce[5] = dut.u_slice1.\u_memory.g_bank[1].u_sram.u_macro .ce_in;
  assign macro_ce[6] = dut.u_slice1.\u_memory.g_bank[2].u_sram.u_macro .ce_in;
  assign macro_ce[7] = dut.u_slice1.\u_memory.g_bank[3].u_sram.u_macro .ce_in;
  assign macro_ce[8] = dut.u_slice2.\u_memory.g_bank[0].u_sram.u_macro .ce_in;
  assign macro_ce[9] = dut.u_slice2.\u_memory.g_bank[1].u_sram.u_macro .ce_in;
  assign macro_ce[10] = dut.u_slice2.\u_memory.g_bank[2].u_sram.u_macro .ce_in;
  assign macro_ce[11] = dut.u_slice2.\u_memory.g_bank[3].u_sram.u_macro .ce_in;
  assign macro_ce[12] = dut.u_slice3.\u_memory.g_bank[0].u_sram.u_macro .ce_in;
  assign macro_ce[13] = dut.u_slice3.\u_memory.g_bank[1].u_sram.u_macro .ce_in;
  assign macro_ce[14] = dut.u_slice3.\u_memory.g_bank[2].u_sram.u_macro .ce_in;
  assign macro_ce[15] = dut.u_slice3.\u_memory.g_bank[3].u_sram.u_macro .ce_in;
  assign macro_ce[16] = dut.\u_descriptor_memory.u_sram.u_macro .ce_in;
  assign macro_ce[17] = dut.\u_control_queue.u_sram.u_macro .ce_in;

  assign macro_we[0] = dut.u_slice0.\u_memory.g_bank[0].u_sram.u_macro .we_in;
  assign macro_we[1] = dut.u_slice0.\u_memory.g_bank[1].u_sram.u_macro .we_in;
  assign macro_we[2] = dut.u_slice0.\u_memory.g_bank[2].u_sram.u_macro .we_in;
  assign macro_we[3] = dut.u_slice0.\u_memory.g_bank[3].u_sram.u_macro .we_in;
  assign macro_we[4] = dut.u_slice1.\u_memory.g_bank[0].u_sram.u_macro .we_in;
  assign macro_we[5] = dut.u_slice1.\u_memory.g_bank[1].u_sram.u_macro .we_in;
  assign macro_we[6] = dut.u_slice1.\u_memory.g_bank[2].u_sram.u_macro .we_in;
  assign macro_we[7] = dut.u_slice1.\u_memory.g_bank[3].u_sram.u_macro .we_in;
  assign macro_we[8] = dut.u_slice2.\u_memory.g_bank[0].u_sram.u_macro .we_in;
  assign macro_we[9] = dut.u_slice2.\u_memory.g_bank[1].u_sram.u_macro .we_in;
  assign macro_we[10] = dut.u_slice2.\u_memory.g_bank[2].u_sram.u_macro .we_in;
  assign macro_we[11] = dut.u_slice2.\u_memory.g_bank[3].u_sram.u_macro .we_in;
  assign macro_we[12] = dut.u_slice3.\u_memory.g_bank[0].u_sram.u_macro .we_in;
  assign macro_we[13] = dut.u_slice3.\u_memory.g_bank[1].u_sram.u_macro .we_in;
  assign macro_we[14] = dut.u_slice3.\u_memory.g_bank[2].u_sram.u_macro .we_in;
  assign macro_we[15] = dut.u_slice3.\u_memory.g_bank[3].u_sram.u_macro .we_in;
  assign macro_we[16] = dut.\u_descriptor_memory.u_sram.u_macro .we_in;
  assign macro_we[17] = dut.\u_control_queue.u_sram.u_macro .we_in;

  initial begin
    foreach (words[macro]) words[macro] = 256;
    words[16] = 128;
    words[17] = 64;
  end

  // accesses from START until DONE is read
  bit counting;
  int writes [MACROS];
  int reads [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_count
    always @(posedge macro_clk[macro]) begin
      if (counting && macro_ce[macro]) begin
        if (macro_we[macro]) writes[macro] <= writes[macro] + 1;
        else reads[macro] <= reads[macro] + 1;
      end
    end
  end

  // +fault=N holds a read data bit of macro N at 0. It is written after the macro's
  // own update at the rising edge, so the BIST compare at the next edge sees it.
  // +expect_fail=N names the one FAIL bit that the run must report.
  int fault;
  int expect_fail;

  always @(negedge core_clk) begin
    case (fault)
      0: dut.u_slice0.\u_memory.g_bank[0].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      1: dut.u_slice0.\u_memory.g_bank[1].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      2: dut.u_slice0.\u_memory.g_bank[2].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      3: dut.u_slice0.\u_memory.g_bank[3].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      4: dut.u_slice1.\u_memory.g_bank[0].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      5: dut.u_slice1.\u_memory.g_bank[1].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      6: dut.u_slice1.\u_memory.g_bank[2].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      7: dut.u_slice1.\u_memory.g_bank[3].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      8: dut.u_slice2.\u_memory.g_bank[0].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      9: dut.u_slice2.\u_memory.g_bank[1].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      10: dut.u_slice2.\u_memory.g_bank[2].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      11: dut.u_slice2.\u_memory.g_bank[3].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      12: dut.u_slice3.\u_memory.g_bank[0].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      13: dut.u_slice3.\u_memory.g_bank[1].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      14: dut.u_slice3.\u_memory.g_bank[2].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      15: dut.u_slice3.\u_memory.g_bank[3].u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      16: dut.\u_descriptor_memory.u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      17: dut.\u_control_queue.u_sram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      default: ;
    endcase
  end

  // TAP access, lsb first
  task automatic tap_dr(input logic [3:0] instruction, input int length, input logic [63:0] data_in,
                        output logic [63:0] data_out);
    logic [3:0] captured;
    u_jtag.shift_ir(instruction, captured);
    u_jtag.shift_dr(length, data_in, data_out);
  endtask

  task automatic read_status(output logic [18:0] status);
    logic [63:0] data;
    tap_dr(IR_MBIST_STATUS, 19, 64'h0, data);
    status = data[18:0];
  endtask

  longint cycle;
  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    #100_000;
    $display("FAIL watchdog at %0d core cycles", cycle);
    $finish;
  end

  int errors;
  longint start;
  logic [63:0] data;
  logic [18:0] status;
  logic [17:0] expected;

  initial begin
    cycle = 0;
    counting = 0;
    errors = 0;
    fault = -1;
    expect_fail = -1;
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    expected = (expect_fail >= 0 && expect_fail < MACROS) ? 18'(1) << expect_fail : '0;

    // resets as the interface gives them
    core_rst_n = 0;
    fab_rst_n = 0;
    tap_trst_n = 0;
    repeat (4) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1;
    @(negedge fab_clk);
    fab_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (20) @(posedge core_clk);
    u_jtag.reset_by_tms();

    u_jtag.shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      $display("IDCODE %h after TAP reset, expected %h", data[31:0], IDCODE_VALUE);
      errors++;
    end
    read_status(status);
    if (status !== '0) begin
      $display("MBIST_STATUS %h before the test", status);
      errors++;
    end

    // MODE, then MODE and START
    tap_dr(IR_MBIST_CTRL, 2, 64'b01, data);
    repeat (20) @(posedge core_clk);
    counting = 1;
    tap_dr(IR_MBIST_CTRL, 2, 64'b11, data);
    start = cycle;
    do begin
      read_status(status);
    end while (status[0] !== 1'b1 && cycle < start + BIST_CYCLES);
    counting = 0;
    $display("MBIST_STATUS %h read %0d core cycles after Update-DR of START", status, cycle - start);

    if (status[0] !== 1'b1) begin
      $display("DONE not set within %0d core cycles", BIST_CYCLES);
      errors++;
    end else if (status[18:1] !== expected) begin
      $display("MBIST_STATUS reports FAIL bits %b, expected %b", status[18:1], expected);
      errors++;
    end

    // March C- writes and reads every word five times for each of its two backgrounds
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("macro %2d: %0d words, %0d writes, %0d reads, FAIL %b", macro, words[macro],
               writes[macro], reads[macro], status[macro + 1]);
      if (writes[macro] != 10 * words[macro] || reads[macro] != 10 * words[macro]) begin
        $display("macro %0d: expected %0d writes and %0d reads", macro, 10 * words[macro], 10 * words[macro]);
        errors++;
      end
    end

    // MODE low clears the result
    tap_dr(IR_MBIST_CTRL, 2, 64'b00, data);
    repeat (20) @(posedge core_clk);
    read_status(status);
    if (status !== '0) begin
      $display("MBIST_STATUS %h after MODE fell", status);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS memory BIST on %0d macros%s", MACROS,
               fault >= 0 ? $sformatf(", fault in macro %0d found", fault) : ", none failing");
    end else begin
      $display("FAIL memory BIST, errors %0d", errors);
    end
    $finish;
  end

endmodule

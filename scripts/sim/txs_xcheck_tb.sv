`timescale 1ns/1ps

module txs_xcheck_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_FRAMES = 16'h0108;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0F00;
  localparam logic [31:0] ID_VALUE = 32'h7A51_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A51_C001;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int STREAMS = 5;
  localparam int LIVE_CYCLES = 900;
  localparam int MIN_FRAMES = 20;

  // clocks
  logic core_clk;
  logic fab_clk;
  logic tap_tck;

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

  // ports
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         host_valid;
  logic         host_ready;
  logic [255:0] host_data;
  logic [6:0]   host_stream;
  logic         host_ctrl;
  logic         host_free_valid;
  logic [6:0]   host_free_stream;
  logic         egr_valid;
  logic         egr_ready;
  logic [255:0] egr_data;
  logic         egr_sof;
  logic         crd_valid;
  logic [15:0]  crd_data;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [33:0]  scan_out;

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
    .host_valid       (host_valid),
    .host_ready       (host_ready),
    .host_data        (host_data),
    .host_stream      (host_stream),
    .host_ctrl        (host_ctrl),
    .host_free_valid  (host_free_valid),
    .host_free_stream (host_free_stream),
    .egr_valid        (egr_valid),
    .egr_ready        (egr_ready),
    .egr_data         (egr_data),
    .egr_sof          (egr_sof),
    .crd_valid        (crd_valid),
    .crd_data         (crd_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (34'd0),
    .scan_out         (scan_out)
  );

  txs_jtag_driver u_jtag (
    .tck (tap_tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // An output is forced to X by +force_x=NAME, from the given core cycle on, to
  // see the check fail.
  string force_name;
  int force_cycle;

  // edge numbering, E1 and F1 at the first rising edge with the reset high
  int core_edge;
  int fab_edge;
  longint cycle;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) core_edge <= 0;
    else core_edge <= core_edge + 1;
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) fab_edge <= 0;
    else fab_edge <= fab_edge + 1;
  end

  // Outputs are sampled at the falling edge, where the zero-delay netlist has settled.
  // host_ready, host_free_valid and egr_valid are gated by the reset itself, so they
  // are checked from the first core_clk edge, the rest from the first live edge.
  int errors;
  int hangs;
  int reported;
  bit tap_reset_seen;

  function automatic void unknown(string name, logic value, string clock, longint edge_count);
    errors++;
    if (reported < 20) begin
      $display("%s is %b at %0t ps, %s edge %0d", name, value, $time, clock, edge_count);
      reported++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (cycle > 0) begin
      if ($isunknown(host_ready)) unknown("host_ready", host_ready, "core_clk", core_edge);
      if ($isunknown(host_free_valid)) unknown("host_free_valid", host_free_valid, "core_clk", core_edge);
      if ($isunknown(egr_valid)) unknown("egr_valid", egr_valid, "core_clk", core_edge);
    end
    if (core_rst_n && core_edge >= 6) begin
      if ($isunknown(egr_sof)) unknown("egr_sof", egr_sof, "core_clk", core_edge);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_rst_n && fab_edge >= 3) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", ahb_hreadyout, "fab_clk", fab_edge);
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", ahb_hresp, "fab_clk", fab_edge);
    end
  end

  // tap_tdo changes on the falling edge of tap_tck
  int tck_edge;

  always @(posedge tap_tck) begin
    tck_edge++;
    if (!tap_trst_n) tap_reset_seen = 1;
    if (tap_reset_seen && $isunknown(tap_tdo)) unknown("tap_tdo", tap_tdo, "tap_tck", tck_edge);
  end

  always @(posedge core_clk) begin
    if (force_name != "" && cycle == force_cycle) begin
      if (force_name == "host_ready") force host_ready = 1'bx;
      else if (force_name == "host_free_valid") force host_free_valid = 1'bx;
      else if (force_name == "egr_valid") force egr_valid = 1'bx;
      else if (force_name == "egr_sof") force egr_sof = 1'bx;
      else if (force_name == "ahb_hreadyout") force ahb_hreadyout = 1'bx;
      else if (force_name == "ahb_hresp") force ahb_hresp = 1'bx;
      else if (force_name == "tap_tdo") force tap_tdo = 1'bx;
      else begin
        $display("FAIL no control output %s to force", force_name);
        $finish;
      end
    end
  end

  // host traffic: one valid stream in each slice and a fifth in slice 0,
  // each with four slot credits, and now and then a control flit
  int stream_numbers [STREAMS] = '{0, 33, 66, 99, 7};
  int slot_credits [STREAMS];
  bit host_run;
  bit flit_open;
  int beat;
  int flit_index;
  int beats_sent;
  bit control_pending;
  bit ready_seen;

  function automatic int stream_index(logic [6:0] stream);
    for (int index = 0; index < STREAMS; index++) begin
      if (stream_numbers[index] == int'(stream)) return index;
    end
    return -1;
  endfunction

  // A beat offered before an edge is taken at it when host_ready was high, which
  // the falling edge before it shows.
  always @(negedge core_clk) begin
    if (host_valid && ready_seen) begin
      beats_sent++;
      beat++;
      if (beat == 4) begin
        beat = 0;
        flit_open = 0;
        if (host_ctrl) control_pending = 0;
      end
    end

    if (host_free_valid === 1'b1 && stream_index(host_free_stream) >= 0) begin
      slot_credits[stream_index(host_free_stream)]++;
    end

    if (host_run && !flit_open) begin
      if (control_pending) begin
        flit_open = 1;
        host_ctrl = 1;
        host_stream = '0;
      end else begin
        for (int tries = 0; tries < STREAMS && !flit_open; tries++) begin
          flit_index = (flit_index + 1) % STREAMS;
          if (slot_credits[flit_index] > 0) begin
            slot_credits[flit_index]--;
            flit_open = 1;
            host_ctrl = 0;
            host_stream = 7'(stream_numbers[flit_index]);
          end
        end
      end
    end
    host_valid = flit_open;
    host_data = {8{$urandom}};
    ready_seen = host_ready;
  end

  // egress with back-pressure one cycle in four
  int frames_seen;
  bit egr_valid_seen;
  bit egr_sof_seen;

  always @(negedge core_clk) begin
    if (egr_valid_seen && egr_sof_seen && egr_ready) frames_seen++;
    egr_valid_seen = egr_valid === 1'b1;
    egr_sof_seen = egr_sof === 1'b1;
    egr_ready = ($urandom % 4) != 0;
  end

  // credit returns, 15 a stream
  task automatic give_credits();
    for (int index = 0; index < STREAMS; index++) begin
      @(negedge core_clk);
      crd_valid = 1;
      crd_data = {4'd0, 4'd15, 1'b0, 7'(stream_numbers[index])};
    end
    @(negedge core_clk);
    crd_valid = 0;
  endtask

  // AHB-Lite, driven and sampled at falling edges
  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge fab_clk);
    ahb_hsel = 1;
    ahb_htrans = NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    for (waited = 0; ahb_hreadyout !== 1'b1 && waited < 64; waited++) @(negedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    for (waited = 0; ahb_hreadyout !== 1'b1 && waited < 64; waited++) @(negedge fab_clk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= 64) begin
      $display("AHB-Lite access to %h did not end", addr);
      hangs++;
    end
  endtask

  task automatic register_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1, addr, data, unused, error);
    if (error !== 1'b0) $display("note: write to %h ended with hresp %b", addr, error);
  endtask

  task automatic register_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(0, addr, 32'h0, data, error);
    if (error !== 1'b0) $display("note: read of %h ended with hresp %b", addr, error);
  endtask

  // TAP reads of IDCODE keep tap_tdo moving
  task automatic tap_traffic(input int count);
    logic [63:0] data;
    u_jtag.reset_by_tms();
    repeat (count) begin
      u_jtag.shift_dr(32, 64'h0, data);
      if (data[31:0] !== IDCODE_VALUE) $display("note: IDCODE read %h", data[31:0]);
      u_jtag.reset_by_tms();
    end
  endtask

  logic [31:0] data;
  bit error;

  initial begin
    cycle = 0;
    core_edge = 0;
    fab_edge = 0;
    errors = 0;
    hangs = 0;
    reported = 0;
    tap_reset_seen = 0;
    tck_edge = 0;
    force_name = "";
    force_cycle = 0;
    void'($value$plusargs("force_x=%s", force_name));
    void'($value$plusargs("force_cycle=%d", force_cycle));
    foreach (slot_credits[index]) slot_credits[index] = 4;
    host_run = 0;
    flit_open = 0;
    beat = 0;
    flit_index = 0;
    beats_sent = 0;
    control_pending = 0;
    ready_seen = 0;
    frames_seen = 0;
    egr_valid_seen = 0;
    egr_sof_seen = 0;

    // inputs defined from the start, the design's state unknown
    core_rst_n = 0;
    fab_rst_n = 0;
    tap_trst_n = 0;
    host_valid = 0;
    host_data = '0;
    host_stream = '0;
    host_ctrl = 0;
    egr_ready = 1;
    crd_valid = 0;
    crd_data = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // resets released between edges, each in its own domain
    repeat (4) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1;
    @(negedge fab_clk);
    fab_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    wait (core_edge >= 6 && fab_edge >= 3);

    fork
      begin
        register_read(ADDR_ID, data);
        if (data !== ID_VALUE) $display("note: ID read %h", data);
        for (int index = 0; index < STREAMS; index++) begin
          register_write(16'h1000 + 16'(16 * stream_numbers[index]), 32'h0000_1001);
        end
        give_credits();
        host_run = 1;
        register_write(ADDR_SCRATCH, 32'h5A5A_0F0F);
        register_read(ADDR_SCRATCH, data);
        ahb_access(0, ADDR_UNMAPPED, 32'h0, data, error);
        if (error !== 1'b1) $display("note: unmapped read ended with hresp %b", error);
        control_pending = 1;
        repeat (200) @(posedge core_clk);
        control_pending = 1;
        register_read(ADDR_FRAMES, data);
      end
      tap_traffic(1);
    join
    while (core_edge < 6 + LIVE_CYCLES) @(posedge core_clk);

    if (errors > 0) begin
      $display("FAIL %0d unknown control output samples", errors);
    end else if (hangs > 0) begin
      $display("FAIL %0d AHB-Lite accesses did not end", hangs);
    end else if (frames_seen < MIN_FRAMES) begin
      $display("FAIL only %0d egress frames, at least %0d expected", frames_seen, MIN_FRAMES);
    end else begin
      $display("PASS no control output unknown in %0d core_clk cycles from E6, %0d host beats, %0d egress frames",
               core_edge - 6, beats_sent, frames_seen);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module txs_register_crossing_unit;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_ERR = 16'h0100;
  localparam logic [15:0] ADDR_DISCARDS = 16'h0104;
  localparam logic [15:0] ADDR_FRAMES = 16'h0108;
  localparam logic [31:0] ID_VALUE = 32'h7A51_0001;
  localparam logic [31:0] FRAMES_VALUE = 32'h0005_1F3C;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int TIMEOUT = 32;
  localparam int CORE_ACCESS_CYCLES = 16;

  localparam real FAB_PERIOD = 2.0;
  localparam real CORE_PERIOD = 1.111;
  localparam int CORE_FIRST_EDGE_PS = 300;
  localparam int CORE_PERIOD_PS = 1111;
  localparam real DRIVE_DELAY = 0.1;
  localparam real RESET_LEAD = 0.03;

  // routes between the two sides
  localparam real TOGGLE_ROUTE = 0.05;
  localparam real FIELD_ROUTE = 0.6;
  localparam real RESET_ROUTE = 0.7;

  // Five windows for the time from the fab_clk edge at which the reset arrives to the next
  // core_clk edge. They overlap a little because the two clocks step by 0.222 ns.
  localparam int PHASES = 5;
  localparam real PHASE_FIRST = 0.1;
  localparam real PHASE_STEP = 0.2222;
  localparam real PHASE_WIDTH = 0.225;

  localparam int HOLD_NONE = 0;
  localparam int HOLD_ADDRESS = 1;
  localparam int HOLD_ALL = 2;

  localparam int LEADS = 10;
  localparam int LEAD_FIRST_PS = 55;
  localparam int LEAD_STEP_PS = 111;
  localparam int RESET_DELAYS = 5;

  logic             fab_clk;
  logic             core_clk;
  logic             fab_rst_n;
  logic             fab_reset_n;
  logic             core_reset_n;

  logic             hsel;
  logic [15:0]      haddr;
  logic [1:0]       htrans;
  logic             hwrite;
  logic [31:0]      hwdata;
  logic             hreadyout;
  logic             hresp;
  logic [31:0]      hrdata;

  logic             request_toggle;
  logic             request_write;
  logic [15:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             ack_toggle;
  logic [31:0]      ack_rdata;
  logic             core_toggle;
  logic             core_write;
  logic [15:0]      core_addr;
  logic [31:0]      core_wdata;
  logic             fab_live;
  logic             core_fab_live;

  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0][2:0]  cfg_err;
  logic             desc_request;
  logic             desc_write;
  logic [6:0]       desc_addr;
  logic [63:0]      desc_wdata;

  int errors;
  int fab_edge;
  int desc_writes;
  logic [15:0] held_addr;
  logic        held_write;
  logic        held_size;
  logic [31:0] held_wdata;
  int          core_stretch_ps;
  int          core_shift_ps;

  // clocks, core_clk edges at 0.3 ns + n * 1.111 ns
  initial begin
    fab_clk = 0;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // A stretch set by case d lengthens one low phase, which moves every later core_clk edge
  // against fab_clk. core_shift_ps keeps the sum for core_lead.
  initial begin
    core_clk = 0;
    core_stretch_ps = 0;
    core_shift_ps = 0;
    #0.3;
    forever begin
      core_clk = 1;
      #0.556;
      core_clk = 0;
      #0.555;
      if (core_stretch_ps > 0) begin
        #(core_stretch_ps / 1000.0);
        core_stretch_ps = 0;
      end
    end
  end

  // F1 is the first edge with fab_rst_n high
  always @(posedge fab_clk) fab_edge <= fab_rst_n ? fab_edge + 1 : 0;

  txs_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (fab_reset_n)
  );

  txs_ahb_slave u_ahb_slave (
    .clk            (fab_clk),
    .rst_n          (fab_reset_n),
    .core_live      (core_reset_n),
    .scan_en        (1'b0),
    .ahb_hsel       (hsel),
    .ahb_haddr      (haddr),
    .ahb_htrans     (htrans),
    .ahb_hwrite     (hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (hwdata),
    .ahb_hready     (hreadyout),
    .ahb_hreadyout  (hreadyout),
    .ahb_hresp      (hresp),
    .ahb_hrdata     (hrdata),
    .fab_live       (fab_live),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata)
  );

  assign #(TOGGLE_ROUTE) core_toggle = request_toggle;
  assign #(FIELD_ROUTE) core_write = request_write;
  assign #(FIELD_ROUTE) core_addr = request_addr;
  assign #(FIELD_ROUTE) core_wdata = request_wdata;
  assign #(RESET_ROUTE) core_fab_live = fab_live;

  txs_register_core u_register_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .fab_live         (core_fab_live),
    .scan_en          (1'b0),
    .request_toggle   (core_toggle),
    .request_write    (core_write),
    .request_addr     (core_addr),
    .request_wdata    (core_wdata),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_err          (cfg_err),
    .frames           (FRAMES_VALUE),
    .round_slot       (11'd0),
    .round_count      (16'd0),
    .control_complete (5'd0),
    .desc_request     (desc_request),
    .desc_write       (desc_write),
    .desc_addr        (desc_addr),
    .desc_wdata       (desc_wdata),
    .desc_grant       (desc_request),
    .desc_rdata       (64'd0)
  );

  // slice configuration ports, acknowledging two cycles after cfg_valid as a slice does
  logic [31:0] slice_words [512];
  logic [31:0] kept_words [512];
  logic [3:0]  slice_valid_q;
  logic        slice_write_q;
  logic [6:0]  slice_addr_q;
  logic [31:0] slice_wdata_q;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      slice_valid_q <= '0;
      cfg_ack <= '0;
      cfg_rdata <= '0;
      for (int index = 0; index < 512; index++) slice_words[index] <= '0;
    end else begin
      slice_valid_q <= cfg_valid;
      slice_write_q <= cfg_write;
      slice_addr_q <= cfg_addr;
      slice_wdata_q <= cfg_wdata;
      cfg_ack <= slice_valid_q;
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_valid_q[slice]) begin
          cfg_rdata[slice] <= slice_words[128 * slice + slice_addr_q];
          if (slice_write_q) slice_words[128 * slice + slice_addr_q] <= slice_wdata_q;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (desc_request && desc_write) desc_writes++;
  end

  function automatic void fail(string message);
    $display("unit fail: %s", message);
    errors++;
  endfunction

  function automatic logic [15:0] stream_ctrl_addr(int stream);
    return 16'h1000 + 16'(16 * stream);
  endfunction

  // time from a fab_clk edge to the next core_clk edge
  function automatic real core_lead(real edge_time);
    int edge_ps;
    int first_ps;
    int next_ps;
    edge_ps = $rtoi(edge_time * 1000.0 + 0.5);
    first_ps = CORE_FIRST_EDGE_PS + core_shift_ps;
    next_ps = first_ps + ((edge_ps - first_ps) / CORE_PERIOD_PS + 1) * CORE_PERIOD_PS;
    return (next_ps - edge_ps) / 1000.0;
  endfunction

  function automatic bit in_phase(real lead, int phase);
    real low;
    low = PHASE_FIRST + phase * PHASE_STEP;
    return (lead >= low && lead < low + PHASE_WIDTH)
        || (lead + CORE_PERIOD >= low && lead + CORE_PERIOD < low + PHASE_WIDTH);
  endfunction

  function automatic string phase_name(int phase);
    real middle;
    middle = PHASE_FIRST + phase * PHASE_STEP + PHASE_WIDTH / 2;
    if (middle >= CORE_PERIOD) middle -= CORE_PERIOD;
    return $sformatf("core edge about %0.2f ns after E", middle);
  endfunction

  // Called at a fab_clk edge. Returns at the first edge from which the edge count ahead
  // has its next core_clk edge in the phase window.
  task automatic wait_phase(input int ahead, input int phase);
    int tries;
    tries = 0;
    while (!in_phase(core_lead($realtime + ahead * FAB_PERIOD), phase) && tries < 40) begin
      @(posedge fab_clk);
      tries++;
    end
    if (tries >= 40) fail($sformatf("no fab_clk edge found with the %s", phase_name(phase)));
  endtask

  // bus master
  task automatic drive_idle();
    hsel = 0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 0;
  endtask

  task automatic drive_address(input bit write, input logic [15:0] addr);
    hsel = 1;
    htrans = NONSEQ;
    haddr = addr;
    hwrite = write;
  endtask

  // Called at a fab_clk edge, so the address phase is sampled at the next one. cycles
  // counts the data phase and address_edge is the F number of the address phase.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output int cycles,
                        output int address_edge);
    int count;

    #(DRIVE_DELAY);
    drive_address(write, addr);
    count = 0;
    do begin
      @(posedge fab_clk);
      count++;
    end while (!hreadyout && count < TIMEOUT);
    if (count >= TIMEOUT) fail($sformatf("address phase to %h never taken", addr));

    #(DRIVE_DELAY);
    address_edge = fab_edge;
    drive_idle();
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    cycles = 0;
    do begin
      @(posedge fab_clk);
      cycles++;
    end while (!hreadyout && cycles < TIMEOUT);
    if (cycles >= TIMEOUT) fail($sformatf("access to %h did not end in %0d cycles", addr, TIMEOUT));
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int cycles;
    int address_edge;
    @(posedge fab_clk);
    access(1, addr, data, unused, error, cycles, address_edge);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    int cycles;
    int address_edge;
    @(posedge fab_clk);
    access(0, addr, 32'h0, data, error, cycles, address_edge);
    if (error) fail($sformatf("read of %h got ERROR", addr));
  endtask

  // core side
  task automatic discard(input int slice);
    @(negedge core_clk);
    cfg_err = 12'(1) << (3 * slice);
    @(negedge core_clk);
    cfg_err = '0;
  endtask

  // resets
  task automatic full_reset();
    fab_rst_n = 0;
    core_reset_n = 0;
    drive_idle();
    hwdata = '0;
    cfg_err = '0;
    repeat (4) @(posedge fab_clk);
    @(negedge core_clk);
    core_reset_n = 1;
    @(negedge fab_clk);
    fab_rst_n = 1;
    repeat (8) @(posedge fab_clk);
  endtask

  // A capture window skew can hold the request fields over the edge at which the toggle
  // takes the reset. The force stands in for it, at whichever edge that is.
  task automatic hold_fields(input int hold);
    held_addr = u_ahb_slave.addr_q;
    held_write = u_ahb_slave.write_q;
    held_size = u_ahb_slave.size_q;
    held_wdata = u_ahb_slave.wdata_q;
    force u_ahb_slave.addr_q = held_addr;
    force u_ahb_slave.write_q = held_write;
    force u_ahb_slave.size_q = held_size;
    if (hold == HOLD_ALL) force u_ahb_slave.wdata_q = held_wdata;
    @(posedge fab_clk);
    #0.5;
    release u_ahb_slave.addr_q;
    release u_ahb_slave.write_q;
    release u_ahb_slave.size_q;
    if (hold == HOLD_ALL) release u_ahb_slave.wdata_q;
  endtask

  // Called RESET_LEAD before the fab_clk edge E at which the reset arrives. The hold is
  // placed 10 ps before each edge, once the toggle's reset is seen to be low there.
  task automatic fab_reset_fall(input int hold);
    bit held;
    fab_rst_n = 0;
    #0.01;
    if (!hreadyout || hresp) fail("slave not ready and OKAY once fab_rst_n fell");
    #(RESET_LEAD - 0.02);
    held = (hold == HOLD_NONE);
    for (int count = 0; count < 4 && !held; count++) begin
      if (!u_ahb_slave.handshake_rst_n) begin
        hold_fields(hold);
        held = 1;
      end else begin
        @(posedge fab_clk);
        @(negedge fab_clk);
        #(FAB_PERIOD / 2 - 0.01);
      end
    end
    if (!held) fail("request toggle never took the fab reset");
  endtask

  // Called at a fab_clk edge P, with the reset arriving just before P + 2 ns.
  task automatic fab_reset_enter(input int hold);
    @(negedge fab_clk);
    #(FAB_PERIOD / 2 - RESET_LEAD);
    fab_reset_fall(hold);
  endtask

  // release between two edges, so the next edge is F1
  task automatic fab_reset_leave(input int cycles);
    repeat (cycles) begin
      @(posedge fab_clk);
      if (!hreadyout || hresp) fail("slave not ready and OKAY during fab reset");
    end
    @(negedge fab_clk);
    fab_rst_n = 1;
  endtask

  // a: the toggle of a finished DISCARDS clear falls with the fab reset
  task automatic discards_across_reset(input int phase, output bit passed);
    logic [31:0] data;
    int start_errors;

    start_errors = errors;
    full_reset();
    reg_write(ADDR_DISCARDS, 32'h0000_00A5);
    if (u_ahb_slave.toggle_q !== 1'b1 || u_ahb_slave.addr_q !== ADDR_DISCARDS || u_ahb_slave.write_q !== 1'b1
        || u_ahb_slave.wdata_q !== 32'h0000_00A5)
      fail($sformatf("case a: slave holds toggle %b addr %h write %b data %h after the DISCARDS clear",
                     u_ahb_slave.toggle_q, u_ahb_slave.addr_q, u_ahb_slave.write_q, u_ahb_slave.wdata_q));
    discard(0);
    discard(2);
    discard(3);
    repeat (4) @(posedge core_clk);
    if (u_register_core.discards_q !== 16'd3)
      fail($sformatf("case a: DISCARDS counts %0d before the fab reset", u_register_core.discards_q));

    @(posedge fab_clk);
    wait_phase(1, phase);
    fab_reset_enter(HOLD_ALL);
    fab_reset_leave(4);
    repeat (6) @(posedge fab_clk);

    reg_read(ADDR_DISCARDS, data);
    if (data !== 32'd3) fail($sformatf("case a, %s: DISCARDS reads %0d after the fab reset, expected 3",
                                       phase_name(phase), data));
    passed = (errors == start_errors);
  endtask

  // b: a write in its data phase when the reset arrives, with the next address phase on the bus
  task automatic write_across_reset(input logic [15:0] write_addr, input logic [31:0] write_data,
                                    input logic [15:0] next_addr, input logic [31:0] next_data,
                                    input int offset, input int phase, input int hold,
                                    output bit passed, output bit landed);
    logic [15:0] kept_addr [3];
    logic [31:0] kept_data [3];
    logic [31:0] data;
    string name;
    string held_name;
    int start_errors;
    bit first_error;
    bit next_error;

    start_errors = errors;
    landed = 0;
    held_name = "nothing";
    if (hold == HOLD_ADDRESS) held_name = "address fields";
    if (hold == HOLD_ALL) held_name = "all fields";
    name = $sformatf("case b, write %h then %h, reset %0d fab_clk edges after the request, %s, %s held",
                     write_addr, next_addr, offset, phase_name(phase), held_name);
    full_reset();
    kept_addr = '{stream_ctrl_addr(3), stream_ctrl_addr(37), stream_ctrl_addr(70)};
    kept_data = '{32'h0001_0401, 32'h0001_0501, 32'h0001_0601};
    foreach (kept_addr[i]) reg_write(kept_addr[i], kept_data[i]);
    discard(1);
    discard(2);
    repeat (4) @(posedge core_clk);
    foreach (slice_words[index]) kept_words[index] = slice_words[index];
    desc_writes = 0;

    // write address phase, then the next one for as long as the write waits
    @(posedge fab_clk);
    wait_phase(2 + offset, phase);
    #(DRIVE_DELAY);
    drive_address(1, write_addr);
    @(posedge fab_clk);
    if (!hreadyout) fail($sformatf("%s: write not taken", name));
    #(DRIVE_DELAY);
    drive_address(1, next_addr);
    hwdata = write_data;

    fork
      begin
        int count;
        count = 0;
        do begin
          @(posedge fab_clk);
          count++;
        end while (!hreadyout && count < TIMEOUT);
        first_error = hresp;
        #(DRIVE_DELAY);
        drive_idle();
        hwdata = next_data;
        @(posedge fab_clk);
        next_error = hresp || !hreadyout;
        #(DRIVE_DELAY);
        hwdata = '0;
      end
      begin
        #(FAB_PERIOD * (1 + offset) - DRIVE_DELAY - RESET_LEAD);
        if (hreadyout) fail($sformatf("%s: write ended before the reset arrived", name));
        fab_reset_fall(hold);
        fab_reset_leave(4);
      end
    join
    if (first_error || next_error) fail($sformatf("%s: transfers in fab reset not ended with OKAY", name));
    repeat (8) @(posedge fab_clk);

    // the write at its own place or nowhere, and nothing else changed
    foreach (kept_addr[i]) begin
      reg_read(kept_addr[i], data);
      if (kept_addr[i] == write_addr) begin
        landed = (data === write_data);
        if (data !== kept_data[i] && data !== write_data)
          fail($sformatf("%s: %h reads %h, neither %h nor the written %h", name, kept_addr[i], data,
                         kept_data[i], write_data));
      end else if (data !== kept_data[i]) begin
        fail($sformatf("%s: %h reads %h, expected %h", name, kept_addr[i], data, kept_data[i]));
      end
    end
    reg_read(ADDR_DISCARDS, data);
    if (data !== 32'd2 && !(write_addr == ADDR_DISCARDS && data === 32'd0))
      fail($sformatf("%s: DISCARDS reads %0d, expected 2", name, data));
    reg_read(ADDR_ERR, data);
    if (write_addr == ADDR_ERR) landed = (data === (32'd1 & ~write_data));
    if (data !== 32'd1 && !(write_addr == ADDR_ERR && data === (32'd1 & ~write_data)))
      fail($sformatf("%s: ERR reads %h, expected 1", name, data));
    foreach (slice_words[index]) begin
      if (slice_words[index] !== kept_words[index]
          && !(write_addr[15:12] == 4'h1 && index == int'({write_addr[10:9], write_addr[8:4], write_addr[3:2]})
               && slice_words[index] === write_data))
        fail($sformatf("%s: slice %0d word %0d changed to %h", name, index / 128, index % 128, slice_words[index]));
    end
    if (desc_writes != 0) fail($sformatf("%s: %0d descriptor writes", name, desc_writes));
    passed = (errors == start_errors);
  endtask

  // c: an address phase sampled at F3, the first live edge
  task automatic access_at_first_edge(input logic [15:0] addr, input logic [31:0] expected,
                                      input int phase, output bit passed);
    logic [31:0] data;
    bit error;
    int cycles;
    int address_edge;
    int start_errors;
    bit core;

    start_errors = errors;
    core = (addr != ADDR_ID);
    full_reset();
    reg_write(ADDR_SCRATCH, 32'h5A5A_0F0F);
    reg_write(stream_ctrl_addr(37), 32'h0006_1101);

    @(posedge fab_clk);
    wait_phase(1, phase);
    fab_reset_enter(HOLD_NONE);
    fab_reset_leave(3);
    repeat (2) @(posedge fab_clk);
    access(0, addr, 32'h0, data, error, cycles, address_edge);
    if (address_edge != 3)
      fail($sformatf("case c: address phase to %h taken at F%0d, expected F3", addr, address_edge));
    if (error) fail($sformatf("case c, %s: read of %h at F3 got ERROR", phase_name(phase), addr));
    else if (data !== expected)
      fail($sformatf("case c, %s: read of %h at F3 returns %h, expected %h", phase_name(phase), addr, data, expected));
    if (!core && cycles != 2) fail($sformatf("case c: ID read at F3 took %0d wait states, expected 1", cycles - 1));
    if (core && cycles + 1 > CORE_ACCESS_CYCLES)
      fail($sformatf("case c, %s: read of %h at F3 took %0d cycles", phase_name(phase), addr, cycles + 1));
    reg_read(ADDR_SCRATCH, data);
    if (data !== 32'd0) fail($sformatf("case c: SCRATCH reads %h after the fab reset", data));
    passed = (errors == start_errors);
  endtask

  // d: a read acknowledged just before the core leaves live. lead_ps is the time from the
  // fab_clk edge that sends the request toggle to the next core_clk edge, and the core reset
  // falls as a register output after the delay-th core_clk edge from the acknowledge.
  task automatic read_before_core_reset(input logic [15:0] addr, input logic [31:0] expected,
                                        input int lead_ps, input int delay,
                                        output bit passed, output bit okay);
    logic [31:0] data;
    logic        toggle_before;
    string name;
    int start_errors;
    int now_ps;
    int call_ps;
    int stretch_ps;
    int cycles;
    bit error;
    bit error_seen;
    real acknowledge_time;

    start_errors = errors;
    okay = 0;
    name = $sformatf("case d, read of %h, core reset %0d core_clk cycles after the acknowledge, core edge %0.3f ns after the request toggle",
                     addr, delay, lead_ps / 1000.0);
    full_reset();
    if (addr != ADDR_FRAMES) reg_write(addr, expected);

    // move the core_clk edges so that the request toggle, sent two fab_clk edges after the
    // address phase, sees the next core_clk edge lead_ps later
    @(posedge core_clk);
    now_ps = $rtoi($realtime * 1000.0 + 0.5);
    call_ps = 1000 + ((now_ps - 1000) / 2000 + 2) * 2000;
    stretch_ps = lead_ps - $rtoi(core_lead((call_ps + 4000) / 1000.0) * 1000.0 + 0.5);
    stretch_ps = ((stretch_ps % CORE_PERIOD_PS) + CORE_PERIOD_PS) % CORE_PERIOD_PS;
    core_stretch_ps = stretch_ps;
    core_shift_ps = (core_shift_ps + stretch_ps) % CORE_PERIOD_PS;
    while ($realtime < (call_ps - 500) / 1000.0) @(posedge fab_clk);

    toggle_before = ack_toggle;
    fork
      begin
        #(DRIVE_DELAY);
        drive_address(0, addr);
        @(posedge fab_clk);
        if (!hreadyout) fail($sformatf("%s: address phase not taken", name));
        #(DRIVE_DELAY);
        drive_idle();
        hwdata = 32'hDEAD_BEEF;
        cycles = 0;
        error_seen = 0;
        do begin
          @(posedge fab_clk);
          cycles++;
          if (!hreadyout) begin
            if (error_seen) fail($sformatf("%s: HRESP high in more than one wait state", name));
            error_seen = hresp;
          end
        end while (!hreadyout && cycles < TIMEOUT);
        if (cycles >= TIMEOUT) fail($sformatf("%s: read did not end in %0d cycles", name, TIMEOUT));
        error = hresp;
        data = hrdata;
      end
      begin
        wait (ack_toggle !== toggle_before);
        acknowledge_time = $realtime;
        repeat (delay) @(posedge core_clk);
        core_reset_n <= 1'b0;
      end
    join

    if (error != error_seen) fail($sformatf("%s: response not OKAY or a two-cycle ERROR", name));
    if (!error && data !== expected)
      fail($sformatf("%s: acknowledge at %0.3f ns, OKAY with %h, expected %h", name, acknowledge_time, data, expected));
    okay = !error;
    passed = (errors == start_errors);
  endtask

  task automatic write_pair(input logic [15:0] write_addr, input logic [31:0] write_data,
                            input logic [15:0] next_addr, input logic [31:0] next_data,
                            inout int runs, inout int failed_runs, inout int landed_runs);
    bit passed;
    bit landed;
    for (int offset = 0; offset < 3; offset++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int hold = HOLD_NONE; hold <= HOLD_ADDRESS; hold++) begin
          write_across_reset(write_addr, write_data, next_addr, next_data, offset, phase, hold, passed, landed);
          runs++;
          if (landed) landed_runs++;
          if (!passed) failed_runs++;
        end
      end
    end
  endtask

  initial begin
    bit passed;
    int failed_runs;
    int runs;
    int landed_runs;
    int okay_runs;
    bit okay;

    errors = 0;
    desc_writes = 0;
    fab_rst_n = 0;
    core_reset_n = 0;

    failed_runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      discards_across_reset(phase, passed);
      if (!passed) failed_runs++;
    end
    if (failed_runs == 0) $display("case a: DISCARDS reads 3 after a fab reset at %0d core_clk phases", PHASES);
    else $display("case a: failed at %0d of %0d core_clk phases", failed_runs, PHASES);

    failed_runs = 0;
    runs = 0;
    landed_runs = 0;
    write_pair(stream_ctrl_addr(3), 32'h0002_0801, ADDR_DISCARDS, 32'h0, runs, failed_runs, landed_runs);
    write_pair(stream_ctrl_addr(37), 32'h0004_1001, stream_ctrl_addr(70), 32'h0007_2003, runs, failed_runs, landed_runs);
    write_pair(ADDR_ERR, 32'h1, stream_ctrl_addr(3), 32'h0009_3003, runs, failed_runs, landed_runs);
    if (failed_runs == 0)
      $display("case b: a write cut by a fab reset lands whole or not at all in %0d runs, landing in %0d",
               runs, landed_runs);
    else $display("case b: failed in %0d of %0d runs", failed_runs, runs);

    failed_runs = 0;
    runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      access_at_first_edge(ADDR_ID, ID_VALUE, phase, passed);
      if (!passed) failed_runs++;
      access_at_first_edge(stream_ctrl_addr(37), 32'h0006_1101, phase, passed);
      if (!passed) failed_runs++;
      access_at_first_edge(ADDR_FRAMES, FRAMES_VALUE, phase, passed);
      if (!passed) failed_runs++;
      runs += 3;
    end
    if (failed_runs == 0) $display("case c: ID and core-register reads at F3 end normally in %0d runs", runs);
    else $display("case c: failed in %0d of %0d runs", failed_runs, runs);

    failed_runs = 0;
    runs = 0;
    okay_runs = 0;
    for (int lead = 0; lead < LEADS; lead++) begin
      for (int delay = 0; delay < RESET_DELAYS; delay++) begin
        read_before_core_reset(ADDR_FRAMES, FRAMES_VALUE, LEAD_FIRST_PS + lead * LEAD_STEP_PS, delay, passed, okay);
        runs++;
        if (okay) okay_runs++;
        if (!passed) failed_runs++;
        read_before_core_reset(stream_ctrl_addr(52), 32'h0003_2A03, LEAD_FIRST_PS + lead * LEAD_STEP_PS, delay,
                               passed, okay);
        runs++;
        if (okay) okay_runs++;
        if (!passed) failed_runs++;
      end
    end
    if (failed_runs == 0)
      $display("case d: reads with a core reset 0 to %0d core_clk cycles after the acknowledge end with ERROR or their own data in %0d runs, OKAY in %0d",
               RESET_DELAYS - 1, runs, okay_runs);
    else $display("case d: failed in %0d of %0d runs", failed_runs, runs);

    if (errors == 0) begin
      $display("UNIT PASS");
      $finish(0);
    end
    $display("UNIT FAIL %0d errors", errors);
    $fatal(1);
  end

  initial begin
    #200000;
    fail("watchdog");
    $display("UNIT FAIL %0d errors", errors);
    $fatal(1);
  end

endmodule

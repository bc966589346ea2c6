`timescale 1ns/1ps

module txs_ahb_slave_unit;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_FRAMES = 16'h0108;
  localparam logic [31:0] ID_VALUE = 32'h7A51_0001;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int TIMEOUT = 32;

  logic        clk;
  logic        rst_n;
  logic        core_live;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  int errors;
  logic held_response;

  // the only slave on the bus, and a core side that never acknowledges
  txs_ahb_slave dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_live      (core_live),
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
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack_toggle     (1'b0),
    .ack_rdata      (32'h0)
  );

  initial begin
    clk = 0;
    forever #1.0 clk = ~clk;
  end

  function automatic void fail(string message);
    $display("unit fail: %s", message);
    errors++;
  endfunction

  task automatic address_phase(input logic [15:0] addr);
    #0.1;
    hsel = 1;
    htrans = NONSEQ;
    haddr = addr;
    @(posedge clk);
    if (!hreadyout) fail($sformatf("address phase to %h not taken", addr));
    #0.1;
    hsel = 0;
    htrans = IDLE;
    haddr = '0;
  endtask

  // Each case reads FRAMES, lets the slave wait on the core side, and lowers core_live between
  // two edges. One register is then held over the first edge after the fall, as a capture
  // window skew would hold it if the fall reached the register as data.
  task automatic read_across_fall(input string held);
    int wait_states;
    int error_states;
    bit ended;
    bit last_error;

    rst_n = 0;
    core_live = 1;
    hsel = 0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 0;
    hwdata = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1;
    repeat (4) @(posedge clk);

    // ID first, so a false OKAY shows its data
    address_phase(ADDR_ID);
    repeat (2) @(posedge clk);
    if (hrdata !== ID_VALUE) fail($sformatf("%s: ID reads %h", held, hrdata));
    address_phase(ADDR_FRAMES);

    fork
      begin
        repeat (3) @(posedge clk);
        if (request_toggle !== 1'b1) fail($sformatf("%s: no request sent to the core side", held));
        if (hreadyout) fail($sformatf("%s: read ended before the core side answered", held));

        // asynchronous fall, then the hold
        #1.3;
        core_live = 0;
        if (held == "hresp_q") begin
          held_response = dut.hresp_q;
          force dut.hresp_q = held_response;
        end else begin
          if (dut.state_q != dut.WAIT) fail($sformatf("%s: slave not in its wait state at the fall", held));
          force dut.state_q = dut.WAIT;
        end
        @(posedge clk);
        #0.5;
        if (held == "hresp_q") release dut.hresp_q;
        else release dut.state_q;
      end

      // each cycle of the data phase, sampled in mid-cycle
      begin
        wait_states = 0;
        error_states = 0;
        ended = 0;
        last_error = 0;
        while (!ended && wait_states < TIMEOUT) begin
          @(negedge clk);
          if (hreadyout) begin
            ended = 1;
          end else begin
            wait_states++;
            if (hresp) error_states++;
            last_error = hresp;
          end
        end
        if (!ended) fail($sformatf("%s: read did not end in %0d cycles", held, TIMEOUT));
        else if (!hresp) fail($sformatf("%s: read ended OKAY with %h", held, hrdata));
        else if (error_states != 1 || !last_error)
          fail($sformatf("%s: %0d wait states with HRESP high, expected only the last one", held, error_states));
        else $display("case %s held: two-cycle ERROR after %0d wait states", held, wait_states);
      end
    join
  endtask

  initial begin
    errors = 0;
    read_across_fall("hresp_q");
    read_across_fall("state_q");
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish(0);
    end
    $display("UNIT FAIL %0d errors", errors);
    $fatal(1);
  end

endmodule

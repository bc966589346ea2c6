`timescale 1ns/1ps

module txs_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 6;
`endif
  localparam int LONGEST = 2048;
  localparam int WINDOW = 512;
  localparam int CYCLES = LONGEST + WINDOW;

  // core_clk and fab_clk shift together at 100 MHz
  logic              shift_clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  initial begin
    shift_clk = 0;
    forever #5.0 shift_clk = ~shift_clk;
  end

`ifdef SCAN_TOP
  // resets held asserted and the TAP in reset, as a tester holds them in shift
  txs_top dut (
    .core_clk         (shift_clk),
    .core_rst_n       (1'b0),
    .fab_clk          (shift_clk),
    .fab_rst_n        (1'b0),
    .tap_tck          (1'b0),
    .tap_trst_n       (1'b0),
    .tap_tms          (1'b1),
    .tap_tdi          (1'b0),
    .tap_tdo          (),
    .host_valid       (1'b0),
    .host_ready       (),
    .host_data        (256'd0),
    .host_stream      (7'd0),
    .host_ctrl        (1'b0),
    .host_free_valid  (),
    .host_free_stream (),
    .egr_valid        (),
    .egr_ready        (1'b0),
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
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  txs_slice dut (
    .core_clk        (shift_clk),
    .rst_n           (1'b0),
    .mbist_mode      (1'b0),
    .ing_valid       (1'b0),
    .ing_data        (256'd0),
    .ing_stream      (5'd0),
    .ing_beat        (2'd0),
    .ing_credit      (),
    .ing_free_valid  (),
    .ing_free_ready  (1'b0),
    .ing_free_stream (),
    .cand_valid      (),
    .cand_stream     (),
    .cand_priority   (),
    .gnt_valid       (1'b0),
    .gnt_win         (1'b0),
    .gnt_read        (1'b0),
    .pay_data        (),
    .crd_valid       (1'b0),
    .crd_stream      (5'd0),
    .crd_count       (4'd0),
    .tick_frame      (1'b0),
    .tick_round      (1'b0),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (7'd0),
    .cfg_wdata       (32'd0),
    .cfg_ack         (),
    .cfg_rdata       (),
    .cfg_err         (),
    .mbist_start     (1'b0),
    .mbist_done      (),
    .mbist_fail      (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  integer seed;
  logic [63:0] bits;
  int failing;
  int compared;
  int errors;
  int length;
  int expected;
  bit straight;
  bit inverted;
  bit invert;
  string lengths;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;

    // Cycle t runs from rising edge t to t+1. scan_out is sampled and scan_in
    // changed at the falling edge, so a chain of L flops shows sent[t] in seen[t+L].
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clk);
      seen[t] = scan_out;
      bits = {$random(seed), $random(seed)};
      scan_in = bits[CHAINS-1:0];
      sent[t] = scan_in;
    end

    // delay and polarity of each chain
    failing = 0;
    compared = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      length = -1;
      invert = 0;
      for (int delay = 0; delay <= LONGEST && length < 0; delay++) begin
        straight = 1;
        inverted = 1;
        for (int t = delay; t < CYCLES && (straight || inverted); t++) begin
          if (seen[t][chain] !== sent[t - delay][chain]) straight = 0;
          if (seen[t][chain] !== ~sent[t - delay][chain]) inverted = 0;
        end
        if (straight || inverted) begin
          length = delay;
          invert = inverted;
        end
      end

      if (length < 0) begin
        $display("chain %0d: pattern not seen at scan_out within %0d cycles", chain, LONGEST);
        failing++;
        lengths = {lengths, " -"};
        continue;
      end
      lengths = {lengths, $sformatf(" %0d", length)};
      $display("chain %0d: %0d flops, output %s", chain, length, invert ? "inverted" : "straight");

      // every SDFH inverts, so only an odd chain may invert
      if (invert != length[0]) begin
        $display("chain %0d: %s output does not match %0d inverting flops", chain,
                 invert ? "an inverted" : "a straight", length);
        errors++;
      end

      if ($value$plusargs($sformatf("chain%0d=%%d", chain), expected)) begin
        compared++;
        if (expected != length) begin
          $display("chain %0d: placement report gives %0d flops", chain, expected);
          errors++;
        end
      end else begin
        $display("chain %0d: no placement report to compare", chain);
      end
      if (errors > 0) failing++;
    end

    if (failing == 0) begin
      $display("PASS %0d chains, %0d compared with the placement report, flops%s", CHAINS, compared, lengths);
    end else begin
      $display("FAIL %0d of %0d chains, flops%s", failing, CHAINS, lengths);
    end
    $finish;
  end

endmodule

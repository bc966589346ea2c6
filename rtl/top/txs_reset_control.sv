module txs_reset_control (
  input  logic       core_clk,
  input  logic       fab_clk,
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  input  logic       scan_mode,
  input  logic       mbist_mode_tck,
  output logic       core_reset_n,
  output logic       mbist_hold,
  output logic [3:0] slice_rst_n,
  output logic [3:0] slice_mbist_mode,
  output logic       bist_rst_n,
  output logic       bist_mode,
  output logic       func_rst_n,
  output logic       fab_reset_n
);

  logic mbist_mode_test;
  logic live_stage1_q;
  logic live_stage2_q;
  logic func_live_q;
  logic bist_rst_stage1_q;
  logic bist_rst_stage2_q;
  logic bist_mode_stage1_q;
  logic bist_mode_stage2_q;

  // domain resets
  txs_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  txs_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fab_reset_n)
  );

  // memory bist mode into core_clk
  assign mbist_mode_test = mbist_mode_tck & !scan_mode;

  txs_sync u_mbist_mode_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (mbist_mode_test),
    .q     (mbist_hold)
  );

  // one register for each slice and one for the top, placed apart. They are
  // kept so that synthesis does not merge the copies.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic rst_n_q;
    logic mbist_q;

    (* keep *) always_ff @(posedge core_clk) begin
      rst_n_q <= core_reset_n;
      mbist_q <= mbist_hold;
    end

    assign slice_rst_n[slice] = rst_n_q;
    assign slice_mbist_mode[slice] = mbist_q;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    bist_rst_stage1_q <= core_reset_n;
    bist_mode_stage1_q <= mbist_hold;
  end

  // top stages matching the slice boundary and functional reset registers
  always_ff @(posedge core_clk) begin
    bist_rst_stage2_q <= bist_rst_stage1_q;
    bist_mode_stage2_q <= bist_mode_stage1_q;
    live_stage1_q <= core_reset_n & !mbist_hold;
    live_stage2_q <= live_stage1_q;
    func_live_q <= live_stage2_q;
  end

  assign bist_rst_n = bist_rst_stage2_q;
  assign bist_mode = bist_mode_stage2_q;
  assign func_rst_n = func_live_q;

endmodule

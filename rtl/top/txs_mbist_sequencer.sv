module txs_mbist_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_mode,
  input  logic            start_tck,
  output logic            bist_start,
  input  logic [3:0]      slice_done,
  input  logic [3:0][3:0] slice_fail,
  input  logic            desc_done,
  input  logic            desc_fail,
  input  logic            queue_done,
  input  logic            queue_fail,
  output logic            done,
  output logic [17:0]     fail
);

  logic        start_sync;
  logic        armed_q;
  logic        start_q;
  logic [3:0]  slice_done_q;
  logic [15:0] slice_fail_q;
  logic        done_q;
  logic [17:0] fail_q;
  logic        armed;
  logic        all_done;

  txs_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tck),
    .q     (start_sync)
  );

  // START is taken once while MODE holds the core, even if both were set together
  assign armed = start_sync && bist_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      armed_q <= armed;
      start_q <= armed && !armed_q;
    end
  end

  assign bist_start = start_q;

  // results, fail bit 4 s + b for payload bank b of slice s
  assign all_done = (&slice_done_q) && desc_done && queue_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done_q <= '0;
      slice_fail_q <= '0;
      done_q <= 1'b0;
    end else begin
      slice_done_q <= slice_done;
      slice_fail_q <= slice_fail;
      done_q <= all_done;
    end
  end

  // The fail bits have no reset and load only as done rises. The TAP takes
  // them under its synchronized done, which still shows a done that a reset,
  // an abort or a new start has just cleared here.
  always_ff @(posedge clk) begin
    if (rst_n && all_done && !done_q) begin
      fail_q <= {queue_fail, desc_fail, slice_fail_q};
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule

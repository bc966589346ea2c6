module txs_payload_chain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              commit,
  input  logic [3:0][255:0] pay_data,
  input  logic              control_valid,
  input  logic [255:0]      control_data,
  output logic [255:0]      chain_data
);

  // a frame committed at P+1 passes the chain from P+7 and leaves it with
  // the zero that follows beat 3 at P+15, so the stages are clocked for
  // fourteen edges after each commit.
  localparam logic [3:0] ACTIVE_EDGES = 4'd14;

  // every source is zero while it does not send, so the chain is an OR, one
  // register stage per slice from u_slice0 eastward. The stages need no reset:
  // the slices drive zeros throughout their reset, and the edges before the
  // first beat of a frame shift out anything left behind.
  logic [3:0]        active_q;
  logic [3:0]        stage_clk;
  logic [3:0][255:0] pay_q;
  logic [3:0][255:0] stage_q;
  logic [255:0]      control_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else if (commit) begin
      active_q <= ACTIVE_EDGES;
    end else if (active_q != '0) begin
      active_q <= active_q - 4'd1;
    end
  end

  assign control_beat = control_valid ? control_data : 256'd0;

  for (genvar slice = 0; slice < 4; slice++) begin : g_stage
    txs_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      ((active_q != '0) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[slice])
    );

    always_ff @(posedge stage_clk[slice]) begin
      pay_q[slice] <= pay_data[slice];
    end

    if (slice == 0) begin : g_first
      always_ff @(posedge stage_clk[slice]) begin
        stage_q[slice] <= pay_q[slice] | control_beat;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[slice]) begin
        stage_q[slice] <= stage_q[slice - 1] | pay_q[slice];
      end
    end
  end

  assign chain_data = stage_q[3];

endmodule

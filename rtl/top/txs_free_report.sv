module txs_free_report (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_enable,
  input  logic [3:0]      ing_free_valid,
  input  logic [3:0][4:0] ing_free_stream,
  output logic [3:0]      ing_free_ready,
  output logic            host_free_valid,
  output logic [6:0]      host_free_stream
);

  // A slice transfers a report at the edge that samples our ready, and the
  // report goes to the host from that same edge. The slice is not asked
  // again until its next report has been registered, two edges later.
  logic [3:0]      valid_q;
  logic [3:0][4:0] stream_q;
  logic [3:0]      ready_q;
  logic [3:0]      taken_q;
  logic [1:0]      next_slice_q;
  logic            free_valid_q;
  logic [6:0]      free_stream_q;

  logic [3:0]      offer;
  logic [3:0]      rotated;
  logic [1:0]      first_offset;
  logic [1:0]      grant_slice;
  logic            grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      stream_q <= '0;
      taken_q <= '0;
    end else begin
      valid_q <= ing_free_valid;
      stream_q <= ing_free_stream;
      taken_q <= ready_q;
    end
  end

  // round robin over the slices that offer a report
  assign offer = valid_q & ~ready_q & ~taken_q;

  for (genvar position = 0; position < 4; position++) begin : g_rotate
    assign rotated[position] = offer[2'(position) + next_slice_q];
  end

  always_comb begin
    first_offset = 2'd0;
    for (int position = 3; position >= 0; position--) begin
      if (rotated[position]) begin
        first_offset = 2'(position);
      end
    end
  end

  assign grant = |offer;
  assign grant_slice = first_offset + next_slice_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      next_slice_q <= '0;
    end else begin
      ready_q <= grant ? (4'b0001 << grant_slice) : 4'b0000;
      if (grant) begin
        next_slice_q <= grant_slice + 2'd1;
      end
    end
  end

  assign ing_free_ready = ready_q;

  // one report a cycle to the host
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      free_stream_q <= '0;
    end else begin
      free_valid_q <= grant;
      free_stream_q <= {grant_slice, stream_q[grant_slice]};
    end
  end

  assign host_free_valid = free_valid_q && port_enable;
  assign host_free_stream = free_stream_q;

endmodule

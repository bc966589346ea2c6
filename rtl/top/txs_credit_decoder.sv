module txs_credit_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crd_valid,
  input  logic [15:0] crd_data,
  output logic [3:0]  slice_valid,
  output logic [4:0]  slice_stream,
  output logic [3:0]  slice_count
);

  logic        valid_q;
  logic [6:0]  stream_q;
  logic [3:0]  count_q;
  logic [3:0]  slice_valid_q;
  logic [4:0]  slice_stream_q;
  logic [3:0]  slice_count_q;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      stream_q <= '0;
      count_q <= '0;
    end else begin
      valid_q <= crd_valid;
      stream_q <= crd_data[6:0];
      count_q <= crd_data[11:8];
    end
  end

  // A return for a local number without an engine goes to its slice too,
  // which drops it and flags the drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid_q <= '0;
      slice_stream_q <= '0;
      slice_count_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_valid_q[slice] <= valid_q && (stream_q[6:5] == 2'(slice));
      end
      slice_stream_q <= stream_q[4:0];
      slice_count_q <= count_q;
    end
  end

  assign slice_valid = slice_valid_q;
  assign slice_stream = slice_stream_q;
  assign slice_count = slice_count_q;

endmodule

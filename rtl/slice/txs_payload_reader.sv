module txs_payload_reader
  import txs_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset_request,

  // won picks and read starts
  input  logic                          serve,
  input  logic [STREAM_BITS-1:0]        serve_stream,
  input  logic [1:0]                    serve_slot,
  input  logic                          gnt_read,

  // payload memory
  output logic                          read_valid,
  output logic                          read_pair,
  output logic [PAYLOAD_ADDR_WIDTH-1:0] read_addr,
  output logic [1:0]                    read_busy,
  input  logic [BEAT_WIDTH-1:0]         pair0_data,
  input  logic [BEAT_WIDTH-1:0]         pair1_data,

  // payload port and slot release
  output logic [BEAT_WIDTH-1:0]         pay_data,
  output logic                          read_done_valid,
  output logic [STREAM_BITS-1:0]        read_done_stream
);

  localparam int DEPTH = 4;

  logic                                    reset_q;
  logic                                    pay_reset_q;
  logic [DEPTH-1:0][STREAM_BITS+1:0]       queue_q;
  logic [1:0]                              queue_write_q;
  logic [1:0]                              queue_read_q;
  logic [2:0]                              queue_count_q;
  logic                                    active_q;
  logic [1:0]                              beat_q;
  logic [STREAM_BITS-1:0]                  stream_q;
  logic [1:0]                              slot_q;
  logic                                    data_valid_q;
  logic                                    data_pair_q;
  logic                                    pay_busy_q;
  logic [BEAT_WIDTH-1:0]                   pay_data_q;
  logic                                    read_done_valid_q;
  logic [STREAM_BITS-1:0]                  read_done_stream_q;

  logic                                    start;
  logic                                    last_beat;
  logic                                    pay_clk;

  // separate reset copies for the control and the payload register
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= reset_request;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pay_reset_q <= reset_request;
  end

  assign start = gnt_read && (queue_count_q != 3'd0);
  assign last_beat = active_q && (beat_q == 2'd3);

  // won picks waiting for their read, oldest first
  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_q <= '0;
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (serve) begin
        queue_q[queue_write_q] <= {serve_stream, serve_slot};
      end
      queue_write_q <= queue_write_q + 2'(serve);
      queue_read_q <= queue_read_q + 2'(start);
      queue_count_q <= queue_count_q + 3'(serve) - 3'(start);
    end
  end

  // four beats on alternating pairs
  always_ff @(posedge clk) begin
    if (reset_q) begin
      active_q <= 1'b0;
      beat_q <= 2'd0;
      stream_q <= '0;
      slot_q <= 2'd0;
      data_valid_q <= 1'b0;
      data_pair_q <= 1'b0;
      pay_busy_q <= 1'b0;
      read_done_valid_q <= 1'b0;
      read_done_stream_q <= '0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        beat_q <= 2'd0;
        {stream_q, slot_q} <= queue_q[queue_read_q];
      end else if (last_beat) begin
        active_q <= 1'b0;
      end else if (active_q) begin
        beat_q <= beat_q + 2'd1;
      end
      data_valid_q <= active_q;
      data_pair_q <= beat_q[0];
      pay_busy_q <= data_valid_q;
      read_done_valid_q <= last_beat;
      read_done_stream_q <= stream_q;
    end
  end

  assign read_valid = active_q;
  assign read_pair = beat_q[0];
  assign read_addr = {stream_q, slot_q, beat_q[1]};
  assign read_busy = {active_q && beat_q[0], active_q && !beat_q[0]};

  // payload register, zero outside the four beats
  txs_clock_gate u_pay_gate (
    .clk         (clk),
    .enable      (pay_reset_q || data_valid_q || pay_busy_q),
    .test_enable (scan_en),
    .gated_clk   (pay_clk)
  );

  always_ff @(posedge pay_clk) begin
    if (pay_reset_q || !data_valid_q) begin
      pay_data_q <= '0;
    end else if (data_pair_q) begin
      pay_data_q <= pair1_data;
    end else begin
      pay_data_q <= pair0_data;
    end
  end

  assign pay_data = pay_data_q;
  assign read_done_valid = read_done_valid_q;
  assign read_done_stream = read_done_stream_q;

endmodule

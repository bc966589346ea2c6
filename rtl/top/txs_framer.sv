module txs_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   phase,
  input  logic         pick_valid,
  input  logic         pick_control,
  input  logic [6:0]   pick_stream,
  input  logic [3:0]   gnt_win,
  output logic [3:0]   gnt_read,
  output logic         desc_read,
  output logic [6:0]   desc_addr,
  input  logic [63:0]  desc_rdata,
  output logic         control_read,
  output logic [1:0]   control_beat,
  output logic         control_read_done,
  output logic         control_busy_next,
  output logic         control_data_valid,
  input  logic [255:0] chain_data,
  output logic         write_valid,
  output logic         write_sof,
  output logic [255:0] write_data
);

  // phases of the cycle after edge T+k (k mod 6). A pick registered at edge
  // P = T+8 moves to the frame register at P+6, reads its descriptor at P+9,
  // forms the header at P+10 and writes the frame to the egress buffer at
  // P+11 to P+16. Control payload enters the chain at stage 0 at P+8 to P+11,
  // in step with a stream payload from u_slice0.
  localparam logic [2:0] PICK_PHASE = 3'd1;
  localparam logic [2:0] DESC_PHASE = 3'd4;
  localparam logic [2:0] HEADER_PHASE = 3'd5;
  localparam logic [2:0] SOF_PHASE = 3'd0;
  localparam logic [2:0] CONTROL_FIRST_PHASE = 3'd2;
  localparam logic [2:0] CONTROL_LAST_PHASE = 3'd5;

  logic         frame_valid_q;
  logic         frame_control_q;
  logic [6:0]   frame_stream_q;
  logic [4:1][3:0] win_delay_q;
  logic [3:0]   gnt_read_q;
  logic         control_data_valid_q;
  logic         header_valid_q;
  logic [95:0]  header_q;
  logic [15:0]  sequence_q;
  logic         header_clk;
  logic         header_load;
  logic [95:0]  header_next;
  logic [255:0] header_beat;

  // frame register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid_q <= 1'b0;
      frame_control_q <= 1'b0;
      frame_stream_q <= '0;
    end else if (phase == PICK_PHASE) begin
      frame_valid_q <= pick_valid;
      frame_control_q <= pick_control;
      frame_stream_q <= pick_stream;
    end
  end

  // read strobes, slice s at P+2+s so every payload leaves the chain at P+11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_delay_q <= '0;
    end else begin
      win_delay_q <= {win_delay_q[3:1], gnt_win};
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gnt_read_q[slice] <= 1'b0;
      end else begin
        gnt_read_q[slice] <= win_delay_q[slice + 1][slice];
      end
    end
  end

  assign gnt_read = gnt_read_q;

  // descriptor read
  assign desc_read = frame_valid_q && !frame_control_q && (phase == DESC_PHASE);
  assign desc_addr = frame_stream_q;

  // control queue reads
  assign control_read = frame_valid_q && frame_control_q
                     && (phase >= CONTROL_FIRST_PHASE) && (phase <= CONTROL_LAST_PHASE);
  assign control_beat = 2'(phase - CONTROL_FIRST_PHASE);
  assign control_read_done = control_read && (phase == CONTROL_LAST_PHASE);

  always_comb begin
    if (phase == PICK_PHASE) begin
      control_busy_next = pick_valid && pick_control;
    end else begin
      control_busy_next = frame_valid_q && frame_control_q
                       && (phase >= CONTROL_FIRST_PHASE) && (phase < CONTROL_LAST_PHASE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_data_valid_q <= 1'b0;
    end else begin
      control_data_valid_q <= control_read;
    end
  end

  assign control_data_valid = control_data_valid_q;

  // header
  assign header_load = (phase == HEADER_PHASE) && frame_valid_q;
  assign header_next = {frame_control_q ? 64'd0 : desc_rdata, 8'd0, sequence_q, frame_control_q, frame_stream_q};

  txs_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      header_q <= '0;
    end else begin
      header_q <= header_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid_q <= 1'b0;
      sequence_q <= '0;
    end else if (phase == HEADER_PHASE) begin
      header_valid_q <= frame_valid_q;
      if (frame_valid_q) begin
        sequence_q <= sequence_q + 16'd1;
      end
    end
  end

  // egress writes: header, four payload beats from the chain, zero credit slot.
  // the chain carries zeros outside payload beats, so the header is ORed in.
  assign header_beat = {160'd0, header_q};
  assign write_valid = header_valid_q;
  assign write_sof = (phase == SOF_PHASE);
  assign write_data = write_sof ? (chain_data | header_beat) : chain_data;

endmodule

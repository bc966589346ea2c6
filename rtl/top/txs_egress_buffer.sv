module txs_egress_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         write_valid,
  input  logic         write_sof,
  input  logic [255:0] write_data,
  input  logic         commit,
  output logic         room,
  output logic [31:0]  frames,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         egr_sof,
  output logic [255:0] egr_data
);

  // a frame is committed at its pick and its six beats arrive eleven to
  // sixteen cycles later. Room is kept for every committed beat that has not
  // left the port, so egr_ready may fall on any beat. At full rate a pick
  // still finds 13 beats reserved (the last beat on the port and two whole
  // frames), so 19 places are needed: 18 entries and the output register.
  localparam int ENTRIES = 18;
  localparam int CAPACITY = ENTRIES + 1;
  localparam int FRAME_BEATS = 6;
  localparam int POINTER_WIDTH = 5;
  localparam int COUNT_WIDTH = 5;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ENTRIES - 1);
  localparam logic [COUNT_WIDTH-1:0] ROOM_LIMIT = COUNT_WIDTH'(CAPACITY - FRAME_BEATS);

  logic [ENTRIES-1:0][256:0]  entry;
  logic [ENTRIES-1:0]         entry_clk;
  logic [POINTER_WIDTH-1:0]   write_pointer_q;
  logic [POINTER_WIDTH-1:0]   read_pointer_q;
  logic [COUNT_WIDTH-1:0]     count_q;
  logic [COUNT_WIDTH-1:0]     reserved_q;
  logic                       out_valid_q;
  logic                       out_sof_q;
  logic [255:0]               out_data_q;
  logic [31:0]                frames_q;
  logic                       out_clk;
  logic                       transfer;
  logic                       load;
  logic [256:0]               head;

  assign egr_valid = out_valid_q && port_enable;
  assign transfer = egr_valid && egr_ready;
  assign load = (!out_valid_q || transfer) && (count_q != '0);

  // storage, one clock gate per entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    txs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((write_valid && (write_pointer_q == POINTER_WIDTH'(index))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [256:0] value_q;

    always_ff @(posedge entry_clk[index]) begin
      value_q <= {write_sof, write_data};
    end

    assign entry[index] = value_q;
  end

  assign head = entry[read_pointer_q];

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + 1'b1;
      end
      if (load) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(write_valid) - COUNT_WIDTH'(load);
    end
  end

  // output register
  txs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_sof_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_sof_q <= head[256];
      out_data_q <= head[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= 1'b1;
    end else if (transfer) begin
      out_valid_q <= 1'b0;
    end
  end

  // committed beats not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + (commit ? COUNT_WIDTH'(FRAME_BEATS) : '0) - COUNT_WIDTH'(transfer);
    end
  end

  assign room = (reserved_q <= ROOM_LIMIT);

  // frames sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_q <= '0;
    end else if (transfer && out_sof_q) begin
      frames_q <= frames_q + 32'd1;
    end
  end

  assign frames = frames_q;
  assign egr_sof = out_sof_q;
  assign egr_data = out_data_q;

endmodule

module txs_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [255:0] host_data,
  input  logic [6:0]   host_stream,
  input  logic         host_ctrl,
  input  logic [3:0]   ing_credit,
  input  logic         control_busy_next,
  input  logic         control_read_done,
  output logic [3:0]        ing_valid,
  output logic [3:0][255:0] ing_data,
  output logic [3:0][4:0]   ing_stream,
  output logic [3:0][1:0]   ing_beat,
  output logic              control_write,
  output logic [255:0]      control_write_data,
  output logic [1:0]        control_write_beat
);

  localparam logic [3:0] SLICE_CREDITS = 4'd8;
  localparam logic [6:0] QUEUE_BEATS = 7'd64;

  // skid buffer entry: {ctrl, beat[1:0], stream[6:0], data[255:0]}
  localparam int ENTRY_WIDTH = 1 + 2 + 7 + 256;

  logic [1:0][ENTRY_WIDTH-1:0] entry;
  logic [1:0]                  entry_clk;
  logic                        write_select_q;
  logic                        read_select_q;
  logic [1:0]                  count_q;
  logic                        room_q;
  logic [1:0]                  beat_q;
  logic [3:0]                  ing_credit_q;
  logic [3:0][3:0]             credit_q;
  logic [6:0]                  queue_free_q;
  logic [3:0]                  ing_valid_q;
  logic                        control_write_q;

  logic                        push;
  logic                        pop;
  logic [ENTRY_WIDTH-1:0]      head;
  logic                        head_ctrl;
  logic [1:0]                  head_beat;
  logic [6:0]                  head_stream;
  logic [255:0]                head_data;
  logic                        stream_ok;
  logic                        control_ok;
  logic [3:0]                  send_slice;
  logic [4:0]                  send_copy;
  logic [1:0]                  count_next;

  // host_ready comes from the registered room flag alone
  assign host_ready = room_q && port_enable;
  assign push = host_valid && host_ready;

  // skid buffer
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] value_q;

    txs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && (write_select_q == 1'(index))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      value_q <= {host_ctrl, beat_q, host_stream, host_data};
    end

    assign entry[index] = value_q;
  end

  assign head = entry[read_select_q];
  assign head_ctrl = head[ENTRY_WIDTH-1];
  assign head_beat = head[ENTRY_WIDTH-2 -: 2];
  assign head_stream = head[262:256];
  assign head_data = head[255:0];

  // a stream beat needs a credit of its slice, a control beat a free queue
  // entry and a free queue port in the next cycle
  assign stream_ok = (credit_q[head_stream[6:5]] != 4'd0);
  assign control_ok = (queue_free_q != 7'd0) && !control_busy_next;
  assign pop = (count_q != 2'd0) && (head_ctrl ? control_ok : stream_ok);

  for (genvar slice = 0; slice < 4; slice++) begin : g_send
    assign send_slice[slice] = pop && !head_ctrl && (head_stream[6:5] == 2'(slice));
  end

  assign count_next = count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= 1'b0;
      read_select_q <= 1'b0;
      count_q <= '0;
      room_q <= 1'b1;
      beat_q <= '0;
    end else begin
      if (push) begin
        write_select_q <= !write_select_q;
        beat_q <= beat_q + 2'd1;
      end
      if (pop) begin
        read_select_q <= !read_select_q;
      end
      count_q <= count_next;
      room_q <= (count_next != 2'd2);
    end
  end

  // ingress credits, eight per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_credit_q <= '0;
      credit_q <= {4{SLICE_CREDITS}};
    end else begin
      ing_credit_q <= ing_credit;
      for (int slice = 0; slice < 4; slice++) begin
        credit_q[slice] <= credit_q[slice] + 4'(ing_credit_q[slice]) - 4'(send_slice[slice]);
      end
    end
  end

  // control queue entries, counted from the pop until the beat has been read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_free_q <= QUEUE_BEATS;
    end else begin
      queue_free_q <= queue_free_q + (control_read_done ? 7'd4 : 7'd0) - 7'(pop && head_ctrl);
    end
  end

  // beat registers
  // Each slice and the control queue get their own copy, loaded only with their own beats and
  // placed beside their pins, because one shared register driving the whole north strip missed
  // the slice's input budget by about 200 ps at global route.
  assign send_copy = {pop && head_ctrl, send_slice};

  for (genvar copy = 0; copy < 5; copy++) begin : g_copy
    logic         copy_clk;
    logic [255:0] data_q;
    logic [1:0]   beat_q;

    txs_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (send_copy[copy] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n) begin
        data_q <= '0;
        beat_q <= '0;
      end else begin
        data_q <= head_data;
        beat_q <= head_beat;
      end
    end

    if (copy < 4) begin : g_slice
      logic [4:0] stream_q;

      always_ff @(posedge copy_clk) begin
        if (!rst_n) begin
          stream_q <= '0;
        end else begin
          stream_q <= head_stream[4:0];
        end
      end

      assign ing_data[copy] = data_q;
      assign ing_stream[copy] = stream_q;
      assign ing_beat[copy] = beat_q;
    end else begin : g_control
      assign control_write_data = data_q;
      assign control_write_beat = beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid_q <= '0;
      control_write_q <= 1'b0;
    end else begin
      ing_valid_q <= send_slice;
      control_write_q <= pop && head_ctrl;
    end
  end

  assign ing_valid = ing_valid_q;
  assign control_write = control_write_q;

endmodule

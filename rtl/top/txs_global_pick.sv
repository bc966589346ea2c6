module txs_global_pick (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       phase,
  input  logic [3:0]       cand_valid,
  input  logic [3:0][4:0]  cand_stream,
  input  logic [3:0][15:0] cand_priority,
  input  logic             control_ready,
  input  logic             egress_room,
  output logic             gnt_valid,
  output logic [3:0]       gnt_win,
  output logic             pick_valid,
  output logic             pick_control,
  output logic [6:0]       pick_stream,
  output logic             commit,
  output logic             control_commit
);

  // candidates are registered at T+7 and resolved at T+8
  localparam logic [2:0] PICK_PHASE = 3'd1;

  logic [3:0]       cand_valid_q;
  logic [3:0][4:0]  cand_stream_q;
  logic [3:0][15:0] cand_priority_q;
  logic [1:0]       last_slice_q;
  logic             started_q;
  logic             gnt_valid_q;
  logic [3:0]       gnt_win_q;
  logic             pick_valid_q;
  logic             pick_control_q;
  logic [6:0]       pick_stream_q;
  logic             commit_q;
  logic             control_commit_q;

  logic [3:0][1:0]  distance;
  logic [3:0][3:0]  beats;
  logic [3:0]       best;
  logic [3:0]       win;
  logic             pick_now;
  logic             control_win;
  logic             stream_win;
  logic [1:0]       win_slice;
  logic [4:0]       win_local;

  // slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= '0;
      cand_stream_q <= '0;
      cand_priority_q <= '0;
    end else begin
      cand_valid_q <= cand_valid;
      cand_stream_q <= cand_stream;
      cand_priority_q <= cand_priority;
    end
  end

  // rotating order: the slice after the last winner is nearest
  for (genvar slice = 0; slice < 4; slice++) begin : g_distance
    assign distance[slice] = 2'(slice) - last_slice_q - 2'd1;
  end

  // pairwise comparison, one level
  for (genvar first = 0; first < 4; first++) begin : g_first
    assign beats[first][first] = 1'b1;
    for (genvar second = first + 1; second < 4; second++) begin : g_second
      assign beats[first][second] = (cand_priority_q[first] > cand_priority_q[second])
                                  || ((cand_priority_q[first] == cand_priority_q[second])
                                      && (distance[first] < distance[second]));
      assign beats[second][first] = !beats[first][second];
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_best
    assign best[slice] = cand_valid_q[slice] && (&(beats[slice] | ~cand_valid_q));
  end

  // the first pick phase after reset comes two cycles after the first tick,
  // before any pick has started, so it resolves nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else if (phase == PICK_PHASE) begin
      started_q <= 1'b1;
    end
  end

  // a complete control flit goes first, and nothing is served without egress room
  assign pick_now = (phase == PICK_PHASE) && started_q;
  assign control_win = egress_room && control_ready;
  assign win = (egress_room && !control_ready) ? best : 4'b0000;
  assign stream_win = |win;
  assign win_slice = {win[3] | win[2], win[3] | win[1]};

  always_comb begin
    win_local = '0;
    for (int slice = 0; slice < 4; slice++) begin
      win_local = win_local | (cand_stream_q[slice] & {5{win[slice]}});
    end
  end

  // grant and pick registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid_q <= 1'b0;
      gnt_win_q <= '0;
      commit_q <= 1'b0;
      control_commit_q <= 1'b0;
    end else begin
      gnt_valid_q <= pick_now;
      gnt_win_q <= pick_now ? win : 4'b0000;
      commit_q <= pick_now && (stream_win || control_win);
      control_commit_q <= pick_now && control_win;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_control_q <= 1'b0;
      pick_stream_q <= '0;
      last_slice_q <= 2'd3;
    end else if (pick_now) begin
      pick_valid_q <= stream_win || control_win;
      pick_control_q <= control_win;
      pick_stream_q <= control_win ? 7'd0 : {win_slice, win_local};
      if (stream_win) begin
        last_slice_q <= win_slice;
      end
    end
  end

  assign gnt_valid = gnt_valid_q;
  assign gnt_win = gnt_win_q;
  assign pick_valid = pick_valid_q;
  assign pick_control = pick_control_q;
  assign pick_stream = pick_stream_q;
  assign commit = commit_q;
  assign control_commit = control_commit_q;

endmodule

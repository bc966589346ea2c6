module txs_max_tree
  import txs_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      stage1_strobe,
  input  logic                                      stage2_strobe,
  input  logic                                      stage3_strobe,
  input  logic [STREAMS_PER_SLICE-1:0][KEY_WIDTH-1:0] keys,
  output logic [KEY_WIDTH-1:0]                      winner_key,
  output logic [STREAM_BITS-1:0]                    winner_index
);

  localparam int LEAVES = 32;
  localparam int NODE_WIDTH = KEY_WIDTH + STREAM_BITS;

  typedef logic [NODE_WIDTH-1:0] node_t;

  function automatic node_t larger(input node_t left, input node_t right);
    if (left[NODE_WIDTH-1:STREAM_BITS] > right[NODE_WIDTH-1:STREAM_BITS]) begin
      return left;
    end
    return right;
  endfunction

  // Two tree levels in one step: all six pairs of four nodes are compared
  // at once, so a stage holds one comparator delay instead of two in series.
  // On equal keys the lower node wins, which keeps the choice one-hot.
  function automatic node_t largest(input node_t [3:0] nodes);
    logic [KEY_WIDTH-1:0]      key_0;
    logic [KEY_WIDTH-1:0]      key_1;
    logic [KEY_WIDTH-1:0]      key_2;
    logic [KEY_WIDTH-1:0]      key_3;
    logic                      above_1_0;
    logic                      above_2_0;
    logic                      above_3_0;
    logic                      above_2_1;
    logic                      above_3_1;
    logic                      above_3_2;
    logic [3:0]                winner;
    node_t                     result;

    key_0 = nodes[0][NODE_WIDTH-1:STREAM_BITS];
    key_1 = nodes[1][NODE_WIDTH-1:STREAM_BITS];
    key_2 = nodes[2][NODE_WIDTH-1:STREAM_BITS];
    key_3 = nodes[3][NODE_WIDTH-1:STREAM_BITS];

    above_1_0 = key_1 > key_0;
    above_2_0 = key_2 > key_0;
    above_3_0 = key_3 > key_0;
    above_2_1 = key_2 > key_1;
    above_3_1 = key_3 > key_1;
    above_3_2 = key_3 > key_2;

    winner[0] = !above_1_0 && !above_2_0 && !above_3_0;
    winner[1] = above_1_0 && !above_2_1 && !above_3_1;
    winner[2] = above_2_0 && above_2_1 && !above_3_2;
    winner[3] = above_3_0 && above_3_1 && above_3_2;

    result = ({NODE_WIDTH{winner[0]}} & nodes[0]) |
             ({NODE_WIDTH{winner[1]}} & nodes[1]) |
             ({NODE_WIDTH{winner[2]}} & nodes[2]) |
             ({NODE_WIDTH{winner[3]}} & nodes[3]);
    return result;
  endfunction

  node_t [LEAVES-1:0]   leaf;
  node_t [7:0]          level2;
  node_t [1:0]          level4;
  node_t                level5;
  node_t [7:0]          stage1_q;
  node_t [1:0]          stage2_q;
  node_t                stage3_q;

  logic                 stage1_clk;
  logic                 stage2_clk;
  logic                 stage3_clk;

  // leaves carry their own index
  for (genvar index = 0; index < LEAVES; index++) begin : g_leaf
    if (index < STREAMS_PER_SLICE) begin : g_stream
      assign leaf[index] = {keys[index], STREAM_BITS'(index)};
    end else begin : g_empty
      assign leaf[index] = {{KEY_WIDTH{1'b0}}, STREAM_BITS'(index)};
    end
  end

  // stage 1, levels 1 and 2
  for (genvar node = 0; node < 8; node++) begin : g_level2
    assign level2[node] = largest(leaf[4*node +: 4]);
  end

  txs_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (reset || stage1_strobe),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (reset) begin
      stage1_q <= '0;
    end else begin
      stage1_q <= level2;
    end
  end

  // stage 2, levels 3 and 4
  for (genvar node = 0; node < 2; node++) begin : g_level4
    assign level4[node] = largest(stage1_q[4*node +: 4]);
  end

  txs_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (reset || stage2_strobe),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (reset) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= level4;
    end
  end

  // stage 3, level 5
  assign level5 = larger(stage2_q[1], stage2_q[0]);

  txs_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (reset || stage3_strobe),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    if (reset) begin
      stage3_q <= '0;
    end else begin
      stage3_q <= level5;
    end
  end

  assign winner_key = stage3_q[NODE_WIDTH-1:STREAM_BITS];
  assign winner_index = stage3_q[STREAM_BITS-1:0];

endmodule

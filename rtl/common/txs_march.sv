module txs_march #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128,
  parameter int MEMORIES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           abort,
  input  logic                           start,
  output logic                           done,
  output logic [MEMORIES-1:0]            fail,
  output logic                           mem_ce,
  output logic                           mem_we,
  output logic [ADDR_WIDTH-1:0]          mem_addr,
  output logic [DATA_WIDTH-1:0]          mem_wdata,
  input  logic [MEMORIES*DATA_WIDTH-1:0] mem_rdata
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;
  localparam logic [DATA_WIDTH-1:0] CHECKER = {(DATA_WIDTH / 2){2'b10}};

  // March C-, elements 0 to 5:
  // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic                  running_q;
  logic                  done_q;
  logic [2:0]            element_q;
  logic                  phase_q;
  logic                  checker_q;
  logic [ADDR_WIDTH-1:0] address_q;
  logic                  check_q;
  logic                  expect_value_q;
  logic                  expect_checker_q;
  logic                  expect_odd_q;
  logic [MEMORIES-1:0]   fail_q;

  logic                  single_op;
  logic                  descending;
  logic                  read_value;
  logic                  op_write;
  logic                  op_value;
  logic                  element_end;
  logic                  next_descending;
  logic [DATA_WIDTH-1:0] expected;

  // element decode
  assign single_op = (element_q == 3'd0) || (element_q == 3'd5);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign op_write = (element_q == 3'd0) || phase_q;
  assign op_value = phase_q ? !read_value : read_value;
  assign element_end = descending ? (address_q == '0) : (address_q == LAST_ADDR);
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      element_q <= 3'd0;
      phase_q <= 1'b0;
      checker_q <= 1'b0;
      address_q <= '0;
    end else if (!running_q) begin
      if (start) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
        element_q <= 3'd0;
        phase_q <= 1'b0;
        checker_q <= 1'b0;
        address_q <= '0;
      end
    end else if (!single_op && !phase_q) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= 1'b0;
      if (!element_end) begin
        address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
      end else if (element_q != 3'd5) begin
        element_q <= element_q + 3'd1;
        address_q <= next_descending ? LAST_ADDR : '0;
      end else if (!checker_q) begin
        element_q <= 3'd0;
        checker_q <= 1'b1;
        address_q <= '0;
      end else begin
        running_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // memory port
  assign mem_ce = running_q;
  assign mem_we = running_q && op_write;
  assign mem_addr = address_q;
  assign mem_wdata = {DATA_WIDTH{op_value ^ (checker_q & address_q[0])}} ^ (CHECKER & {DATA_WIDTH{checker_q}});

  // read check one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      check_q <= 1'b0;
      expect_value_q <= 1'b0;
      expect_checker_q <= 1'b0;
      expect_odd_q <= 1'b0;
    end else begin
      check_q <= running_q && !op_write;
      expect_value_q <= op_value;
      expect_checker_q <= checker_q;
      expect_odd_q <= address_q[0];
    end
  end

  assign expected = {DATA_WIDTH{expect_value_q ^ (expect_checker_q & expect_odd_q)}} ^ (CHECKER & {DATA_WIDTH{expect_checker_q}});

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_compare
    always_ff @(posedge clk) begin
      if (!rst_n || abort) begin
        fail_q[memory] <= 1'b0;
      end else if (start && !running_q) begin
        fail_q[memory] <= 1'b0;
      end else if (check_q && (mem_rdata[memory*DATA_WIDTH +: DATA_WIDTH] != expected)) begin
        fail_q[memory] <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule

module txs_control_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_rst_n,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         write,
  input  logic [1:0]   write_beat,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [1:0]   read_beat,
  input  logic         read_done,
  input  logic         commit,
  output logic [255:0] read_data,
  output logic [4:0]   complete
);

  logic [3:0]   write_flit_q;
  logic [3:0]   read_flit_q;
  logic [4:0]   complete_q;
  logic         flit_written;

  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic [255:0] bist_wdata;

  // writes and reads never meet: the distributor holds a control beat while
  // the framer reads in the next cycle.
  assign flit_written = write && (write_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_flit_q <= '0;
      read_flit_q <= '0;
      complete_q <= '0;
    end else begin
      if (flit_written) begin
        write_flit_q <= write_flit_q + 4'd1;
      end
      if (read_done) begin
        read_flit_q <= read_flit_q + 4'd1;
      end
      complete_q <= complete_q + 5'(flit_written) - 5'(commit);
    end
  end

  assign complete = complete_q;

  txs_sram_64x256 u_sram (
    .clk        (clk),
    .mbist_mode (bist_mode),
    .ce         (write || read),
    .we         (write),
    .addr       (write ? {write_flit_q, write_beat} : {read_flit_q, read_beat}),
    .wdata      (write_data),
    .rdata      (read_data),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  txs_march #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (256)
  ) u_march (
    .clk       (clk),
    .rst_n     (bist_rst_n),
    .abort     (!bist_mode),
    .start     (bist_start),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (read_data)
  );

endmodule

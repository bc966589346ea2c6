module txs_descriptor_memory (
  input  logic        clk,
  input  logic        bist_rst_n,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        frame_read,
  input  logic [6:0]  frame_addr,
  input  logic        register_request,
  input  logic        register_write,
  input  logic [6:0]  register_addr,
  input  logic [63:0] register_wdata,
  output logic        register_grant,
  output logic [63:0] read_data
);

  logic        bist_ce;
  logic        bist_we;
  logic [6:0]  bist_addr;
  logic [63:0] bist_wdata;

  // the framer's read has the port, a register access waits a cycle
  assign register_grant = register_request && !frame_read;

  txs_sram_128x64 u_sram (
    .clk        (clk),
    .mbist_mode (bist_mode),
    .ce         (frame_read || register_request),
    .we         (register_grant && register_write),
    .addr       (frame_read ? frame_addr : register_addr),
    .wdata      (register_wdata),
    .rdata      (read_data),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  txs_march #(
    .ADDR_WIDTH (7),
    .DATA_WIDTH (64)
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

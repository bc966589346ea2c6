module txs_sram_128x64 (
  input  logic        clk,
  input  logic        mbist_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // bist multiplexer
  assign macro_ce = mbist_mode ? bist_ce : ce;
  assign macro_we = mbist_mode ? bist_we : we;
  assign macro_addr = mbist_mode ? bist_addr : addr;
  assign macro_wdata = mbist_mode ? bist_wdata : wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule

module txs_payload_memory
  import txs_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              mbist_mode,

  // functional ports
  input  logic                                              write_valid,
  input  logic                                              write_pair,
  input  logic [PAYLOAD_ADDR_WIDTH-1:0]                     write_addr,
  input  logic [BEAT_WIDTH-1:0]                             write_data,
  input  logic                                              read_valid,
  input  logic                                              read_pair,
  input  logic [PAYLOAD_ADDR_WIDTH-1:0]                     read_addr,
  output logic [BEAT_WIDTH-1:0]                             pair0_data,
  output logic [BEAT_WIDTH-1:0]                             pair1_data,

  // memory test
  input  logic                                              bist_ce,
  input  logic                                              bist_we,
  input  logic [PAYLOAD_ADDR_WIDTH-1:0]                     bist_addr,
  input  logic [PAYLOAD_DATA_WIDTH-1:0]                     bist_wdata,
  output logic [PAYLOAD_BANKS*PAYLOAD_DATA_WIDTH-1:0]       bist_rdata
);

  logic [PAYLOAD_BANKS-1:0][PAYLOAD_DATA_WIDTH-1:0] bank_rdata;

  logic [1:0]                                       pair_ce;
  logic [1:0]                                       pair_we;
  logic [1:0][PAYLOAD_ADDR_WIDTH-1:0]               pair_addr;

  // a read wins its pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic read_here;
    logic write_here;

    assign read_here = read_valid && (read_pair == 1'(pair));
    assign write_here = write_valid && (write_pair == 1'(pair));
    assign pair_ce[pair] = read_here || write_here;
    assign pair_we[pair] = write_here && !read_here;
    assign pair_addr[pair] = read_here ? read_addr : write_addr;
  end

  // Bank b belongs to pair b / 2. The even bank of a pair holds bits
  // [127:0] of a beat and the odd bank bits [255:128].
  for (genvar bank = 0; bank < PAYLOAD_BANKS; bank++) begin : g_bank
    txs_sram_256x128 u_sram (
      .clk        (clk),
      .mbist_mode (mbist_mode),
      .ce         (pair_ce[bank/2]),
      .we         (pair_we[bank/2]),
      .addr       (pair_addr[bank/2]),
      .wdata      (write_data[(bank%2)*PAYLOAD_DATA_WIDTH +: PAYLOAD_DATA_WIDTH]),
      .rdata      (bank_rdata[bank]),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  assign pair0_data = {bank_rdata[1], bank_rdata[0]};
  assign pair1_data = {bank_rdata[3], bank_rdata[2]};
  assign bist_rdata = bank_rdata;

endmodule

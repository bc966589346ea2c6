module txs_config_port
  import txs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  // port
  input  logic                                  cfg_valid,
  input  logic                                  cfg_write,
  input  logic [STREAM_BITS+1:0]                cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic [31:0]                           cfg_rdata,

  // request to the engines
  output logic                                  request_valid,
  output logic                                  request_write,
  output logic [STREAM_BITS+1:0]                request_addr,
  output logic [23:0]                           request_wdata,

  // engine words
  input  logic [STREAMS_PER_SLICE-1:0][31:0]    ctrl_word,
  input  logic [STREAMS_PER_SLICE-1:0][31:0]    resv_word,
  input  logic [STREAMS_PER_SLICE-1:0][31:0]    stat_word,
  input  logic [STREAMS_PER_SLICE-1:0][31:0]    prio_word
);

  localparam int NUMBERS = 2 ** STREAM_BITS;

  logic                        valid_q;
  logic                        write_q;
  logic [STREAM_BITS+1:0]      addr_q;
  logic [23:0]                 wdata_q;
  logic                        ack_q;
  logic [31:0]                 rdata_q;

  logic [STREAM_BITS-1:0]      stream;
  logic [NUMBERS-1:0][31:0]    ctrl_any;
  logic [NUMBERS-1:0][31:0]    resv_any;
  logic [NUMBERS-1:0][31:0]    stat_any;
  logic [NUMBERS-1:0][31:0]    prio_any;
  logic [31:0]                 word;

  // A write reaches the engine at the edge that raises cfg_ack and counts
  // for every capture after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      valid_q <= cfg_valid;
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata[23:0];
      ack_q <= valid_q;
      if (valid_q) begin
        rdata_q <= word;
      end
    end
  end

  // read data, 0 for a local number without an engine
  assign stream = addr_q[STREAM_BITS+1:2];

  assign ctrl_any = (32 * NUMBERS)'(ctrl_word);
  assign resv_any = (32 * NUMBERS)'(resv_word);
  assign stat_any = (32 * NUMBERS)'(stat_word);
  assign prio_any = (32 * NUMBERS)'(prio_word);

  always_comb begin
    case (addr_q[1:0])
      WORD_CTRL: word = ctrl_any[stream];
      WORD_RESV: word = resv_any[stream];
      WORD_STAT: word = stat_any[stream];
      default:   word = prio_any[stream];
    endcase
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;
  assign request_valid = valid_q;
  assign request_write = write_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;

endmodule

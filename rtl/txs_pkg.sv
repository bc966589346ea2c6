package txs_pkg;

  // stream numbering
  localparam int STREAMS_PER_SLICE = 24;
  localparam int STREAM_BITS = 5;
  localparam int SLICES = 4;
  localparam int GROUP_STREAMS = 8;

  // flits and frames
  localparam int BEAT_WIDTH = 256;
  localparam int BEATS_PER_FLIT = 4;
  localparam int SLOTS_PER_STREAM = 4;
  localparam int FRAME_CYCLES = 6;
  localparam int ROUND_FRAMES = 2048;
  localparam int INGRESS_CREDITS = 8;
  localparam int CONTROL_QUEUE_FLITS = 16;

  // stream state
  localparam int CREDIT_WIDTH = 8;
  localparam int CREDIT_COUNT_WIDTH = 4;
  localparam int REMAINDER_WIDTH = 12;
  localparam int PRIORITY_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 8;
  localparam int PACE_WIDTH = 8;

  // distance from the last served stream in the rotating order
  localparam int RANK_WIDTH = 5;

  // slice configuration words
  localparam logic [1:0] WORD_CTRL = 2'd0;
  localparam logic [1:0] WORD_RESV = 2'd1;
  localparam logic [1:0] WORD_STAT = 2'd2;
  localparam logic [1:0] WORD_PRIO = 2'd3;

  // cfg_err bits
  localparam int ERR_DISCARD = 0;
  localparam int ERR_CREDIT_OVF = 1;
  localparam int ERR_CREDIT_DROP = 2;

  // memories
  localparam int PAYLOAD_BANKS = 4;
  localparam int PAYLOAD_ADDR_WIDTH = 8;
  localparam int PAYLOAD_DATA_WIDTH = 128;
  localparam int DESC_ADDR_WIDTH = 7;
  localparam int DESC_DATA_WIDTH = 64;
  localparam int QUEUE_ADDR_WIDTH = 6;
  localparam int QUEUE_DATA_WIDTH = 256;
  localparam int MACROS = 18;

endpackage

module txs_register_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fab_live,
  input  logic             scan_en,
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             ack_toggle,
  output logic [31:0]      ack_rdata,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [6:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0][2:0]  cfg_err,
  input  logic [31:0]      frames,
  input  logic [10:0]      round_slot,
  input  logic [15:0]      round_count,
  input  logic [4:0]       control_complete,
  output logic             desc_request,
  output logic             desc_write,
  output logic [6:0]       desc_addr,
  output logic [63:0]      desc_wdata,
  input  logic             desc_grant,
  input  logic [63:0]      desc_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    DESC_ACCESS,
    DESC_DATA
  } state_t;

  localparam logic [1:0] AREA_LOCAL = 2'd0;
  localparam logic [1:0] AREA_STREAM = 2'd1;
  localparam logic [1:0] AREA_DESC = 2'd2;

  localparam logic [2:0] LOCAL_ERR = 3'd0;
  localparam logic [2:0] LOCAL_DISCARDS = 3'd1;
  localparam logic [2:0] LOCAL_FRAMES = 3'd2;
  localparam logic [2:0] LOCAL_ROUND = 3'd3;
  localparam logic [2:0] LOCAL_CTRLQ = 3'd4;

  logic             fab_live_sync;
  logic             handshake_rst_n;
  logic             request_sync;
  logic             seen_q;
  logic             live_q;
  logic             ack_toggle_q;
  logic [31:0]      ack_rdata_q;
  state_t           state_q;
  logic             write_q;
  logic [15:0]      addr_q;
  logic [31:0]      wdata_q;
  logic             capture_clk;
  logic [3:0]       cfg_valid_q;
  logic             cfg_write_q;
  logic [6:0]       cfg_addr_q;
  logic [31:0]      cfg_wdata_q;
  logic [3:0]       cfg_ack_q;
  logic [3:0][31:0] cfg_rdata_q;
  logic [3:0][2:0]  cfg_err_q;
  logic [2:0]       err_q;
  logic [15:0]      discards_q;
  logic [31:0]      desc_low_q;

  logic             start;
  logic             finish;
  logic [31:0]      finish_data;
  logic [1:0]       area;
  logic [2:0]       local_index;
  logic [1:0]       slice;
  logic             desc_high;
  logic [31:0]      local_rdata;
  logic             err_write;
  logic             discards_write;
  logic [2:0]       err_set;
  logic [2:0]       discard_count;
  logic [16:0]      discards_sum;

  // handshake, reset from either side, with the fabric side's reset seen
  // through one synchronizer
  txs_sync u_fab_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_live),
    .q     (fab_live_sync)
  );

  assign handshake_rst_n = rst_n && fab_live_sync;

  txs_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign start = (state_q == IDLE) && (request_sync != seen_q);

  // an access in progress when the fabric side is reset completes towards
  // the slice if it has to, but is not acknowledged.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      seen_q <= 1'b0;
      live_q <= 1'b0;
      ack_toggle_q <= 1'b0;
    end else if (start) begin
      seen_q <= request_sync;
      live_q <= 1'b1;
    end else if (finish) begin
      live_q <= 1'b0;
      if (live_q) begin
        ack_toggle_q <= seen_q;
      end
    end
  end

  // The read data have no reset. The fabric side can still take them after
  // this side has left live, until its synchronizer shows the fall, so they
  // change only with the next acknowledge.
  always_ff @(posedge clk) begin
    if (handshake_rst_n && !start && finish && live_q) begin
      ack_rdata_q <= finish_data;
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign ack_rdata = ack_rdata_q;

  // request fields are held by the fabric side until the acknowledge
  txs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= request_write;
      addr_q <= request_addr;
      wdata_q <= request_wdata;
    end
  end

  // address fields
  assign area = addr_q[13:12];
  assign local_index = addr_q[4:2];
  assign slice = addr_q[10:9];
  assign desc_high = addr_q[2];

  always_comb begin
    case (local_index)
      LOCAL_ERR: local_rdata = {29'd0, err_q};
      LOCAL_DISCARDS: local_rdata = {16'd0, discards_q};
      LOCAL_FRAMES: local_rdata = frames;
      LOCAL_ROUND: local_rdata = {round_count, 5'd0, round_slot};
      LOCAL_CTRLQ: local_rdata = {27'd0, control_complete};
      default: local_rdata = '0;
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (!live_q || (area == AREA_LOCAL)) begin
            state_q <= IDLE;
          end else if (area == AREA_STREAM) begin
            state_q <= SLICE_WAIT;
          end else if (write_q && !desc_high) begin
            state_q <= IDLE;
          end else begin
            state_q <= DESC_ACCESS;
          end
        end
        SLICE_WAIT: begin
          if (cfg_ack_q[slice]) begin
            state_q <= IDLE;
          end
        end
        DESC_ACCESS: begin
          if (!live_q || (desc_grant && write_q)) begin
            state_q <= IDLE;
          end else if (desc_grant) begin
            state_q <= DESC_DATA;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    finish = 1'b0;
    finish_data = '0;
    case (state_q)
      DECODE: begin
        finish = (area == AREA_LOCAL) || ((area == AREA_DESC) && write_q && !desc_high);
        finish_data = (area == AREA_LOCAL) && !write_q ? local_rdata : 32'd0;
      end
      SLICE_WAIT: begin
        finish = cfg_ack_q[slice];
        finish_data = write_q ? 32'd0 : cfg_rdata_q[slice];
      end
      DESC_ACCESS: begin
        finish = desc_grant && write_q;
      end
      DESC_DATA: begin
        finish = 1'b1;
        finish_data = desc_high ? desc_rdata[63:32] : desc_rdata[31:0];
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // slice configuration port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= '0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_valid_q <= '0;
      if ((state_q == DECODE) && live_q && (area == AREA_STREAM)) begin
        cfg_valid_q[slice] <= 1'b1;
        cfg_write_q <= write_q;
        cfg_addr_q <= {addr_q[8:4], addr_q[3:2]};
        cfg_wdata_q <= wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q <= '0;
      cfg_rdata_q <= '0;
      cfg_err_q <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
      cfg_rdata_q <= cfg_rdata;
      cfg_err_q <= cfg_err;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // descriptor port
  assign desc_request = (state_q == DESC_ACCESS) && live_q;
  assign desc_write = write_q;
  assign desc_addr = addr_q[9:3];
  assign desc_wdata = {wdata_q, desc_low_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_low_q <= '0;
    end else if ((state_q == DECODE) && live_q && (area == AREA_DESC) && write_q && !desc_high) begin
      desc_low_q <= wdata_q;
    end
  end

  // error flags, set wins over a clear in the same cycle
  assign err_write = (state_q == DECODE) && live_q && write_q && (area == AREA_LOCAL) && (local_index == LOCAL_ERR);
  assign discards_write = (state_q == DECODE) && live_q && write_q && (area == AREA_LOCAL) && (local_index == LOCAL_DISCARDS);

  always_comb begin
    err_set = 3'b000;
    for (int index = 0; index < 4; index++) begin
      err_set = err_set | cfg_err_q[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= '0;
    end else if (err_write) begin
      err_q <= (err_q & ~wdata_q[2:0]) | err_set;
    end else begin
      err_q <= err_q | err_set;
    end
  end

  // discarded flits, saturating; a write clears the count
  assign discard_count = 3'(cfg_err_q[0][0]) + 3'(cfg_err_q[1][0]) + 3'(cfg_err_q[2][0]) + 3'(cfg_err_q[3][0]);

  assign discards_sum = {1'b0, discards_q} + 17'(discard_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards_q <= '0;
    end else if (discards_write) begin
      discards_q <= '0;
    end else if (discards_sum[16]) begin
      discards_q <= '1;
    end else begin
      discards_q <= discards_sum[15:0];
    end
  end

endmodule

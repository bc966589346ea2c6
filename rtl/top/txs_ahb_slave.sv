module txs_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_live,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        fab_live,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h7A51_0001;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;

  logic        core_live_sync;
  logic        handshake_rst_n;
  logic        ack_sync;
  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [15:0] addr_q;
  logic        write_q;
  logic        size_q;
  logic [31:0] scratch_q;
  logic        toggle_q;
  logic [31:0] wdata_q;
  logic        address_clk;
  logic        wdata_clk;
  logic        scratch_clk;
  logic        live_q;
  logic        field_live_q;
  logic        toggle_rst_n;
  logic        field_rst_n;

  logic        accept;
  logic        fab_register;
  logic        core_register;
  logic        acknowledged;
  logic        request;
  logic        scratch_write;
  logic [31:0] fab_rdata;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];

  // The core side's state is seen through this one synchronizer, by the
  // state machine, the status register and the handshake reset alike. The
  // core clears its acknowledge a core_clk cycle after it leaves live, so
  // the fall here comes no later than the acknowledge's.
  txs_sync u_core_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_live),
    .q     (core_live_sync)
  );

  // The core side sees this side's reset through its synchronizer from a
  // registered copy, live_q. The request toggle is cleared one fab_clk cycle
  // after live_q falls and the request fields one cycle after that, so the
  // cleared toggle reaches the core after its view of the reset, and the
  // fields of an access launched as the reset arrives stay stable while the
  // core may capture them.
  always_ff @(posedge clk) begin
    live_q <= rst_n;
    field_live_q <= live_q;
  end

  assign fab_live = live_q;
  assign toggle_rst_n = live_q;
  assign field_rst_n = rst_n || field_live_q;

  // address phase, taken only while idle so that the ready forced in reset
  // cannot change the fields under a request
  txs_clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((accept && (state_q == IDLE) && (rst_n || live_q)) || !field_rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!field_rst_n) begin
      addr_q <= '0;
      write_q <= 1'b0;
      size_q <= 1'b0;
    end else begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q <= (ahb_hsize == 3'd2);
    end
  end

  // register map
  assign fab_register = (addr_q == ADDR_ID) || (addr_q == ADDR_SCRATCH) || (addr_q == ADDR_STATUS);
  assign core_register = ((addr_q[15:5] == 11'h008) && (addr_q[4:2] <= 3'd4) && (addr_q[1:0] == 2'd0))
                      || ((addr_q[15:11] == 5'b00010) && (addr_q[1:0] == 2'd0))
                      || ((addr_q[15:10] == 6'b001000) && (addr_q[1:0] == 2'd0));

  always_comb begin
    case (addr_q[3:2])
      2'd0: fab_rdata = ID_VALUE;
      2'd1: fab_rdata = scratch_q;
      default: fab_rdata = {31'd0, core_live_sync};
    endcase
  end

  // data phase
  assign request = (state_q == DATA) && size_q && core_register && core_live_sync;
  assign acknowledged = (ack_sync == toggle_q);
  assign scratch_write = (state_q == DATA) && size_q && write_q && (addr_q == ADDR_SCRATCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          hresp_q <= 1'b0;
          hreadyout_q <= !accept;
          if (accept) begin
            state_q <= DATA;
          end
        end
        DATA: begin
          if (size_q && fab_register) begin
            hreadyout_q <= 1'b1;
            hrdata_q <= write_q ? 32'd0 : fab_rdata;
            state_q <= IDLE;
          end else if (request) begin
            state_q <= WAIT;
          end else begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end
        end
        WAIT: begin
          if (!core_live_sync) begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end else if (acknowledged) begin
            hreadyout_q <= 1'b1;
            hrdata_q <= write_q ? 32'd0 : ack_rdata;
            state_q <= IDLE;
          end
        end
        default: begin
          hreadyout_q <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ready and OKAY while the bus side is in reset
  assign ahb_hreadyout = hreadyout_q || !rst_n;
  assign ahb_hresp = hresp_q && rst_n;
  assign ahb_hrdata = hrdata_q;

  txs_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= ahb_hwdata;
    end
  end

  // request towards core_clk, reset from either side
  assign handshake_rst_n = toggle_rst_n && core_live_sync;

  txs_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (request || !field_rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (!field_rst_n) begin
      wdata_q <= '0;
    end else begin
      wdata_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      toggle_q <= 1'b0;
    end else if (request) begin
      toggle_q <= !toggle_q;
    end
  end

  txs_sync u_ack_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign request_toggle = toggle_q;
  assign request_write = write_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;

endmodule

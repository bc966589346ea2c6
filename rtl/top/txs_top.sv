module txs_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [255:0] host_data,
  input  logic [6:0]   host_stream,
  input  logic         host_ctrl,
  output logic         host_free_valid,
  output logic [6:0]   host_free_stream,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_sof,
  input  logic         crd_valid,
  input  logic [15:0]  crd_data,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // resets and modes
  logic             core_reset_n;
  logic             mbist_hold;
  logic [3:0]       slice_rst_n;
  logic [3:0]       slice_mbist_mode;
  logic             bist_rst_n;
  logic             bist_mode;
  logic             func_rst_n;
  logic             fab_reset_n;
  logic             port_enable;

  // slice ports
  logic [3:0]       ing_valid;
  logic [3:0][255:0] ing_data;
  logic [3:0][4:0]  ing_stream;
  logic [3:0][1:0]  ing_beat;
  logic [3:0]       ing_credit;
  logic [3:0]       ing_free_valid;
  logic [3:0]       ing_free_ready;
  logic [3:0][4:0]  ing_free_stream;
  logic [3:0]       cand_valid;
  logic [3:0][4:0]  cand_stream;
  logic [3:0][15:0] cand_priority;
  logic             gnt_valid;
  logic [3:0]       gnt_win;
  logic [3:0]       gnt_read;
  logic [3:0][255:0] pay_data;
  logic [3:0]       slice_crd_valid;
  logic [4:0]       slice_crd_stream;
  logic [3:0]       slice_crd_count;
  logic             tick_frame;
  logic             tick_round;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [6:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0][2:0]  cfg_err;
  logic             mbist_start;
  logic [3:0]       slice_mbist_done;
  logic [3:0][3:0]  slice_mbist_fail;

  // top units
  logic [2:0]       phase;
  logic [10:0]      round_slot;
  logic [15:0]      round_count;
  logic             pick_valid;
  logic             pick_control;
  logic [6:0]       pick_stream;
  logic             commit;
  logic             control_commit;
  logic             egress_room;
  logic [31:0]      frames;
  logic             desc_read;
  logic [6:0]       desc_addr;
  logic [63:0]      desc_rdata;
  logic             control_read;
  logic [1:0]       control_beat;
  logic             control_read_done;
  logic             control_busy_next;
  logic             control_data_valid;
  logic             control_write;
  logic [255:0]     control_write_data;
  logic [1:0]       control_write_beat;
  logic [255:0]     control_rdata;
  logic [4:0]       control_complete;
  logic [255:0]     chain_data;
  logic             write_valid;
  logic             write_sof;
  logic [255:0]     write_data;
  logic             fab_live;
  logic             request_toggle;
  logic             request_write;
  logic [15:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             ack_toggle;
  logic [31:0]      ack_rdata;
  logic             desc_request;
  logic             desc_write;
  logic [6:0]       desc_register_addr;
  logic [63:0]      desc_wdata;
  logic             desc_grant;
  logic [1:0]       mbist_ctrl;
  logic             mbist_done;
  logic [17:0]      mbist_fail;
  logic             desc_bist_done;
  logic             desc_bist_fail;
  logic             queue_bist_done;
  logic             queue_bist_fail;

  txs_reset_control u_reset_control (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .scan_mode        (scan_mode),
    .mbist_mode_tck   (mbist_ctrl[0]),
    .core_reset_n     (core_reset_n),
    .mbist_hold       (mbist_hold),
    .slice_rst_n      (slice_rst_n),
    .slice_mbist_mode (slice_mbist_mode),
    .bist_rst_n       (bist_rst_n),
    .bist_mode        (bist_mode),
    .func_rst_n       (func_rst_n),
    .fab_reset_n      (fab_reset_n)
  );

  // no port takes a transfer from the cycle in which a reset or the bist
  // hold arrives until the top's functional reset has been released.
  assign port_enable = core_reset_n && !mbist_hold && func_rst_n;

  // slices, west to east
  txs_slice u_slice0 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[0]),
    .mbist_mode      (slice_mbist_mode[0]),
    .ing_valid       (ing_valid[0]),
    .ing_data        (ing_data[0]),
    .ing_stream      (ing_stream[0]),
    .ing_beat        (ing_beat[0]),
    .ing_credit      (ing_credit[0]),
    .ing_free_valid  (ing_free_valid[0]),
    .ing_free_ready  (ing_free_ready[0]),
    .ing_free_stream (ing_free_stream[0]),
    .cand_valid      (cand_valid[0]),
    .cand_stream     (cand_stream[0]),
    .cand_priority   (cand_priority[0]),
    .gnt_valid       (gnt_valid),
    .gnt_win         (gnt_win[0]),
    .gnt_read        (gnt_read[0]),
    .pay_data        (pay_data[0]),
    .crd_valid       (slice_crd_valid[0]),
    .crd_stream      (slice_crd_stream),
    .crd_count       (slice_crd_count),
    .tick_frame      (tick_frame),
    .tick_round      (tick_round),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .cfg_err         (cfg_err[0]),
    .mbist_start     (mbist_start),
    .mbist_done      (slice_mbist_done[0]),
    .mbist_fail      (slice_mbist_fail[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0])
  );

  txs_slice u_slice1 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[1]),
    .mbist_mode      (slice_mbist_mode[1]),
    .ing_valid       (ing_valid[1]),
    .ing_data        (ing_data[1]),
    .ing_stream      (ing_stream[1]),
    .ing_beat        (ing_beat[1]),
    .ing_credit      (ing_credit[1]),
    .ing_free_valid  (ing_free_valid[1]),
    .ing_free_ready  (ing_free_ready[1]),
    .ing_free_stream (ing_free_stream[1]),
    .cand_valid      (cand_valid[1]),
    .cand_stream     (cand_stream[1]),
    .cand_priority   (cand_priority[1]),
    .gnt_valid       (gnt_valid),
    .gnt_win         (gnt_win[1]),
    .gnt_read        (gnt_read[1]),
    .pay_data        (pay_data[1]),
    .crd_valid       (slice_crd_valid[1]),
    .crd_stream      (slice_crd_stream),
    .crd_count       (slice_crd_count),
    .tick_frame      (tick_frame),
    .tick_round      (tick_round),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_err         (cfg_err[1]),
    .mbist_start     (mbist_start),
    .mbist_done      (slice_mbist_done[1]),
    .mbist_fail      (slice_mbist_fail[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6])
  );

  txs_slice u_slice2 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[2]),
    .mbist_mode      (slice_mbist_mode[2]),
    .ing_valid       (ing_valid[2]),
    .ing_data        (ing_data[2]),
    .ing_stream      (ing_stream[2]),
    .ing_beat        (ing_beat[2]),
    .ing_credit      (ing_credit[2]),
    .ing_free_valid  (ing_free_valid[2]),
    .ing_free_ready  (ing_free_ready[2]),
    .ing_free_stream (ing_free_stream[2]),
    .cand_valid      (cand_valid[2]),
    .cand_stream     (cand_stream[2]),
    .cand_priority   (cand_priority[2]),
    .gnt_valid       (gnt_valid),
    .gnt_win         (gnt_win[2]),
    .gnt_read        (gnt_read[2]),
    .pay_data        (pay_data[2]),
    .crd_valid       (slice_crd_valid[2]),
    .crd_stream      (slice_crd_stream),
    .crd_count       (slice_crd_count),
    .tick_frame      (tick_frame),
    .tick_round      (tick_round),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_err         (cfg_err[2]),
    .mbist_start     (mbist_start),
    .mbist_done      (slice_mbist_done[2]),
    .mbist_fail      (slice_mbist_fail[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12])
  );

  txs_slice u_slice3 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[3]),
    .mbist_mode      (slice_mbist_mode[3]),
    .ing_valid       (ing_valid[3]),
    .ing_data        (ing_data[3]),
    .ing_stream      (ing_stream[3]),
    .ing_beat        (ing_beat[3]),
    .ing_credit      (ing_credit[3]),
    .ing_free_valid  (ing_free_valid[3]),
    .ing_free_ready  (ing_free_ready[3]),
    .ing_free_stream (ing_free_stream[3]),
    .cand_valid      (cand_valid[3]),
    .cand_stream     (cand_stream[3]),
    .cand_priority   (cand_priority[3]),
    .gnt_valid       (gnt_valid),
    .gnt_win         (gnt_win[3]),
    .gnt_read        (gnt_read[3]),
    .pay_data        (pay_data[3]),
    .crd_valid       (slice_crd_valid[3]),
    .crd_stream      (slice_crd_stream),
    .crd_count       (slice_crd_count),
    .tick_frame      (tick_frame),
    .tick_round      (tick_round),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_err         (cfg_err[3]),
    .mbist_start     (mbist_start),
    .mbist_done      (slice_mbist_done[3]),
    .mbist_fail      (slice_mbist_fail[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18])
  );

  assign scan_out[33:24] = '0;

  // north strip
  txs_distributor u_distributor (
    .clk                (core_clk),
    .rst_n              (func_rst_n),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .host_valid         (host_valid),
    .host_ready         (host_ready),
    .host_data          (host_data),
    .host_stream        (host_stream),
    .host_ctrl          (host_ctrl),
    .ing_credit         (ing_credit),
    .control_busy_next  (control_busy_next),
    .control_read_done  (control_read_done),
    .ing_valid          (ing_valid),
    .ing_data           (ing_data),
    .ing_stream         (ing_stream),
    .ing_beat           (ing_beat),
    .control_write      (control_write),
    .control_write_data (control_write_data),
    .control_write_beat (control_write_beat)
  );

  txs_free_report u_free_report (
    .clk              (core_clk),
    .rst_n            (func_rst_n),
    .port_enable      (port_enable),
    .ing_free_valid   (ing_free_valid),
    .ing_free_stream  (ing_free_stream),
    .ing_free_ready   (ing_free_ready),
    .host_free_valid  (host_free_valid),
    .host_free_stream (host_free_stream)
  );

  // south band
  txs_round_timer u_round_timer (
    .clk         (core_clk),
    .rst_n       (func_rst_n),
    .phase       (phase),
    .tick_frame  (tick_frame),
    .tick_round  (tick_round),
    .round_slot  (round_slot),
    .round_count (round_count)
  );

  txs_credit_decoder u_credit_decoder (
    .clk          (core_clk),
    .rst_n        (func_rst_n),
    .crd_valid    (crd_valid),
    .crd_data     (crd_data),
    .slice_valid  (slice_crd_valid),
    .slice_stream (slice_crd_stream),
    .slice_count  (slice_crd_count)
  );

  txs_global_pick u_global_pick (
    .clk            (core_clk),
    .rst_n          (func_rst_n),
    .phase          (phase),
    .cand_valid     (cand_valid),
    .cand_stream    (cand_stream),
    .cand_priority  (cand_priority),
    .control_ready  (control_complete != 5'd0),
    .egress_room    (egress_room),
    .gnt_valid      (gnt_valid),
    .gnt_win        (gnt_win),
    .pick_valid     (pick_valid),
    .pick_control   (pick_control),
    .pick_stream    (pick_stream),
    .commit         (commit),
    .control_commit (control_commit)
  );

  txs_framer u_framer (
    .clk                (core_clk),
    .rst_n              (func_rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .pick_valid         (pick_valid),
    .pick_control       (pick_control),
    .pick_stream        (pick_stream),
    .gnt_win            (gnt_win),
    .gnt_read           (gnt_read),
    .desc_read          (desc_read),
    .desc_addr          (desc_addr),
    .desc_rdata         (desc_rdata),
    .control_read       (control_read),
    .control_beat       (control_beat),
    .control_read_done  (control_read_done),
    .control_busy_next  (control_busy_next),
    .control_data_valid (control_data_valid),
    .chain_data         (chain_data),
    .write_valid        (write_valid),
    .write_sof          (write_sof),
    .write_data         (write_data)
  );

  txs_payload_chain u_payload_chain (
    .clk           (core_clk),
    .rst_n         (func_rst_n),
    .scan_en       (scan_en),
    .commit        (commit),
    .pay_data      (pay_data),
    .control_valid (control_data_valid),
    .control_data  (control_rdata),
    .chain_data    (chain_data)
  );

  txs_egress_buffer u_egress_buffer (
    .clk         (core_clk),
    .rst_n       (func_rst_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .write_valid (write_valid),
    .write_sof   (write_sof),
    .write_data  (write_data),
    .commit      (commit),
    .room        (egress_room),
    .frames      (frames),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_sof     (egr_sof),
    .egr_data    (egr_data)
  );

  txs_descriptor_memory u_descriptor_memory (
    .clk              (core_clk),
    .bist_rst_n       (bist_rst_n),
    .bist_mode        (bist_mode),
    .bist_start       (mbist_start),
    .bist_done        (desc_bist_done),
    .bist_fail        (desc_bist_fail),
    .frame_read       (desc_read),
    .frame_addr       (desc_addr),
    .register_request (desc_request),
    .register_write   (desc_write),
    .register_addr    (desc_register_addr),
    .register_wdata   (desc_wdata),
    .register_grant   (desc_grant),
    .read_data        (desc_rdata)
  );

  // west column
  txs_control_queue u_control_queue (
    .clk        (core_clk),
    .rst_n      (func_rst_n),
    .bist_rst_n (bist_rst_n),
    .bist_mode  (bist_mode),
    .bist_start (mbist_start),
    .bist_done  (queue_bist_done),
    .bist_fail  (queue_bist_fail),
    .write      (control_write),
    .write_beat (control_write_beat),
    .write_data (control_write_data),
    .read       (control_read),
    .read_beat  (control_beat),
    .read_done  (control_read_done),
    .commit     (control_commit),
    .read_data  (control_rdata),
    .complete   (control_complete)
  );

  txs_ahb_slave u_ahb_slave (
    .clk            (fab_clk),
    .rst_n          (fab_reset_n),
    .core_live      (func_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .fab_live       (fab_live),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata)
  );

  txs_register_core u_register_core (
    .clk              (core_clk),
    .rst_n            (func_rst_n),
    .fab_live         (fab_live),
    .scan_en          (scan_en),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_err          (cfg_err),
    .frames           (frames),
    .round_slot       (round_slot),
    .round_count      (round_count),
    .control_complete (control_complete),
    .desc_request     (desc_request),
    .desc_write       (desc_write),
    .desc_addr        (desc_register_addr),
    .desc_wdata       (desc_wdata),
    .desc_grant       (desc_grant),
    .desc_rdata       (desc_rdata)
  );

  txs_mbist_sequencer u_mbist_sequencer (
    .clk        (core_clk),
    .rst_n      (bist_rst_n),
    .bist_mode  (bist_mode),
    .start_tck  (mbist_ctrl[1]),
    .bist_start (mbist_start),
    .slice_done (slice_mbist_done),
    .slice_fail (slice_mbist_fail),
    .desc_done  (desc_bist_done),
    .desc_fail  (desc_bist_fail),
    .queue_done (queue_bist_done),
    .queue_fail (queue_bist_fail),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

  txs_tap u_tap (
    .tck        (tap_tck),
    .trst_n     (tap_trst_n),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .mbist_ctrl (mbist_ctrl),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

endmodule

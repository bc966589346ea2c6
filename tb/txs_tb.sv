`timescale 1ns/1ps

module txs_tb;
  import txs_ref_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_CYCLES = 12000;
  localparam longint CONTROL_WAIT = 120;
  localparam int CORE_ACCESS_FAB_CYCLES = 16;
  localparam int EARLY_FAB_CYCLES = 8;

  // clocks and resets
  real core_period;
  real tck_period;
  logic core_clk;
  logic fab_clk;
  logic tap_tck;
  logic core_rst_n;
  logic fab_rst_n;
  logic tap_trst_n;

  // ports
  logic         host_valid;
  logic         host_ready;
  logic [255:0] host_data;
  logic [6:0]   host_stream;
  logic         host_ctrl;
  logic         host_free_valid;
  logic [6:0]   host_free_stream;
  logic         egr_valid;
  logic         egr_ready;
  logic [255:0] egr_data;
  logic         egr_sof;
  logic         crd_valid;
  logic [15:0]  crd_data;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_mode;
  logic         scan_en;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  txs_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .tap_tck          (tap_tck),
    .tap_trst_n       (tap_trst_n),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .host_valid       (host_valid),
    .host_ready       (host_ready),
    .host_data        (host_data),
    .host_stream      (host_stream),
    .host_ctrl        (host_ctrl),
    .host_free_valid  (host_free_valid),
    .host_free_stream (host_free_stream),
    .egr_valid        (egr_valid),
    .egr_ready        (egr_ready),
    .egr_data         (egr_data),
    .egr_sof          (egr_sof),
    .crd_valid        (crd_valid),
    .crd_data         (crd_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  txs_ahb_master u_ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  txs_jtag_driver u_jtag (
    .tck (tap_tck),
    .tms (tap_tms),
    .tdi (tap_tdi),
    .tdo (tap_tdo)
  );

  txs_model model;
  string test;
  longint cycle;
  int core_edge;

  initial begin
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    #0.2;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 0;
    #0.7;
    forever #1.0 fab_clk = ~fab_clk;
  end

  initial begin
    tck_period = 20.0;
    tap_tck = 0;
    #3.3;
    forever #(tck_period / 2.0) tap_tck = ~tap_tck;
  end

  initial begin
    cycle = 0;
    core_edge = 0;
  end

  // E numbering: at a rising edge, core_edge is the number of earlier edges with the reset high
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) core_edge <= 0;
    else if (core_edge < 1_000_000) core_edge <= core_edge + 1;
  end

  function automatic void fail(string message);
    model.fail(cycle, message);
  endfunction

  // core state as the bench sees it
  bit core_up;
  bit bist_active;
  bit bist_quiet;
  int live_edge;

  bit trace_frames;
  bit trace_host;
  logic [10:0] crd_queue[$];

  // host ingress
  int feed[STREAMS];
  int host_credit[STREAMS];
  int host_window[STREAMS];
  int free_reports[STREAMS];
  flit_t control_feed[$];
  int overfill_stream;
  bit host_run;
  int host_gap;
  bit host_restart;
  int host_pointer;
  int first_accept_edge;

  // Order of slot credits within a slice. A flit for a disabled stream owes its slot credit once
  // its beat 0 has been decided, which ORDER_LAG cycles after its last beat certainly covers. The
  // slice's round robin must never pass over a stream that certainly owes one.
  localparam longint ORDER_LAG = 24;
  bit order_on;
  longint order_sent[STREAMS][$];
  int order_reported[STREAMS];
  int order_last[4];
  int order_checked;

  function automatic void order_report(int s);
    int slice = s / LOCAL_NUMBERS;
    int last = order_last[slice];
    if (last >= 0) begin
      for (int step = 1; step < LOCAL_NUMBERS; step++) begin
        int skipped = slice * LOCAL_NUMBERS + (last % LOCAL_NUMBERS + step) % LOCAL_NUMBERS;
        int owed = -order_reported[skipped];
        if (skipped == s) break;
        foreach (order_sent[skipped][i]) if (order_sent[skipped][i] <= cycle - ORDER_LAG) owed++;
        if (owed > 0) begin
          fail($sformatf("case refused_report_order: slot credit of stream %0d follows stream %0d and passes over stream %0d, which owed one",
                         s, last, skipped));
          break;
        end
      end
      order_checked++;
    end
    order_last[slice] = s;
    order_reported[s]++;
  endfunction

  bit host_busy;
  bit host_hold_off;
  int current_stream;
  bit current_ctrl;
  bit current_overfill;
  flit_t current_flit;
  int current_beat;

  function automatic flit_t random_flit();
    flit_t value;
    for (int i = 0; i < 32; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit choose_flit();
    if (control_feed.size() > 0) begin
      current_ctrl = 1;
      current_overfill = 0;
      current_flit = control_feed.pop_front();
      current_stream = $urandom_range(STREAMS - 1);
      return 1;
    end
    current_ctrl = 0;
    if (overfill_stream >= 0) begin
      current_stream = overfill_stream;
      current_overfill = 1;
      current_flit = random_flit();
      overfill_stream = -1;
      return 1;
    end
    current_overfill = 0;
    for (int i = 0; i < STREAMS; i++) begin
      int s = (host_pointer + i) % STREAMS;
      if (feed[s] != 0 && host_credit[s] > SLOTS - host_window[s]) begin
        host_credit[s]--;
        if (feed[s] > 0) feed[s]--;
        host_pointer = (s + 1) % STREAMS;
        current_stream = s;
        current_flit = random_flit();
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    if (host_free_valid) begin
      automatic int s = int'(host_free_stream);
      host_credit[s]++;
      free_reports[s]++;
      model.slot_report(s, cycle);
      if (trace_host) $display("cycle %0d: slot credit back for stream %0d", cycle, s);
      if (host_credit[s] > SLOTS) fail($sformatf("slot credit of stream %0d returned with all four slots free", s));
      if (order_on) order_report(s);
    end

    host_hold_off = 0;
    if (host_restart) begin
      host_restart = 0;
      host_busy = 0;
    end else if (host_valid && host_ready) begin
      if (!core_rst_n) fail("host beat taken during core reset");
      if (first_accept_edge < 0) first_accept_edge = core_edge + 1;
      if (current_beat == 3) begin
        model.host_flit(current_stream, current_ctrl, current_flit, current_overfill, cycle);
        if (order_on && !current_ctrl) order_sent[current_stream].push_back(cycle);
        if (trace_host) $display("cycle %0d: last beat of a %s flit for stream %0d taken", cycle, current_ctrl ? "control" : "stream", current_stream);
        host_busy = 0;
      end else begin
        current_beat++;
      end
      if (host_gap > 0 && $urandom_range(99) < host_gap) host_hold_off = 1;
    end

    if (!host_busy && host_run && !host_hold_off && choose_flit()) begin
      host_busy = 1;
      current_beat = 0;
    end

    host_valid <= host_busy && !host_hold_off;
    host_data <= current_flit[256 * current_beat +: 256];
    host_stream <= 7'(current_stream);
    host_ctrl <= current_ctrl;
  end

  // egress to the link layer
  int egr_mode;
  int egr_ready_pct;
  bit egress_restart;
  beat_t frame_beats[FRAME_BEATS];
  int frame_beat;
  longint header_cycle;
  bit cut_allowed;
  bit egr_held;
  beat_t egr_held_data;
  bit egr_held_sof;
  longint last_stall;
  longint last_control_header;
  longint frame_cycle[$];
  int frame_stream[$];
  bit auto_credit[STREAMS];
  bit relay_credit[STREAMS];
  int relay_spread;
  longint relay_due[$];
  int relay_stream[$];

  localparam int EGRESS_HIGH = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int EGRESS_LOW = 2;

  always @(posedge core_clk) begin
    if (egress_restart) begin
      egress_restart = 0;
      egr_held = 0;
      cut_allowed = 1;
    end

    if (egr_held && !bist_active && (!egr_valid || egr_data != egr_held_data || egr_sof != egr_held_sof))
      fail("egress beat changed or withdrawn before it was taken");
    egr_held = 0;

    if (egr_valid && egr_ready) begin
      automatic bit in_frame = 1;
      if (egr_sof) begin
        if (frame_beat != 0 && !cut_allowed) fail($sformatf("frame cut short after %0d beats", frame_beat));
        frame_beat = 0;
        header_cycle = cycle;
      end else if (frame_beat == 0) begin
        if (!cut_allowed) fail("egress beat outside a frame");
        in_frame = 0;
      end
      if (in_frame) begin
        frame_beats[frame_beat] = egr_data;
        frame_beat++;
        if (frame_beat == FRAME_BEATS) begin
          automatic bit ctrl = frame_beats[0][7];
          automatic int s = int'(frame_beats[0][6:0]);
          if (ctrl && model.control_cycle.size() > 0) begin
            automatic longint since = model.control_cycle[0] > last_control_header ? model.control_cycle[0] : last_control_header;
            if (last_stall < model.control_cycle[0] && header_cycle - since > CONTROL_WAIT)
              fail($sformatf("control flit waited %0d cycles behind stream frames", header_cycle - since));
          end
          model.check_frame(frame_beats, header_cycle, last_stall);
          frame_cycle.push_back(header_cycle);
          frame_stream.push_back(ctrl ? -1 : s);
          if (trace_frames)
            $display("frame %0d at cycle %0d: %s %0d, stored %0d, credits %0d", model.frames - 1, header_cycle,
                     ctrl ? "control" : "stream", s, model.stored(s), model.streams[s].credits);
          if (ctrl) last_control_header = header_cycle;
          if (!ctrl && auto_credit[s]) crd_queue.push_back({7'(s), 4'd1});
          if (!ctrl && relay_credit[s]) begin
            relay_due.push_back(cycle + longint'($urandom_range(relay_spread)));
            relay_stream.push_back(s);
          end
          frame_beat = 0;
          cut_allowed = 0;
        end
      end
    end else if (egr_valid) begin
      egr_held = 1;
      egr_held_data = egr_data;
      egr_held_sof = egr_sof;
      last_stall = cycle;
    end

    case (egr_mode)
      EGRESS_HIGH: egr_ready <= 1;
      EGRESS_RANDOM: egr_ready <= $urandom_range(99) < egr_ready_pct;
      default: egr_ready <= 0;
    endcase

    model.tick(cycle);
  end

  // credit-return partner
  bit crd_run;
  longint credit_seen[STREAMS];
  int crd_plan_edge[2];
  logic [10:0] crd_plan_value[2];
  longint crd_timed_cycle[$];
  logic [10:0] crd_timed_value[$];

  always @(posedge core_clk) begin
    automatic bit planned = 0;
    if (crd_valid && core_rst_n && core_edge >= 5 && !bist_active) begin
      model.credit_return(int'(crd_data[6:0]), int'(crd_data[11:8]), cycle);
      credit_seen[crd_data[6:0]] = cycle;
      if (watch_on) begin
        watch_log_cycle.push_back(cycle);
        watch_log_stream.push_back(int'(crd_data[6:0]));
        watch_log_count.push_back(int'(crd_data[11:8]));
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (core_rst_n && core_edge + 2 == crd_plan_edge[i]) begin
        planned = 1;
        crd_valid <= 1;
        crd_data <= {4'($urandom), crd_plan_value[i][3:0], 1'($urandom), crd_plan_value[i][10:4]};
      end
    end
    if (!planned) begin
      if (crd_run && crd_timed_cycle.size() > 0 && crd_timed_cycle[0] <= cycle + 1) begin
        automatic logic [10:0] entry = crd_timed_value.pop_front();
        void'(crd_timed_cycle.pop_front());
        crd_valid <= 1;
        crd_data <= {4'($urandom), entry[3:0], 1'($urandom), entry[10:4]};
      end else if (crd_run && crd_queue.size() > 0) begin
        automatic logic [10:0] entry = crd_queue.pop_front();
        crd_valid <= 1;
        crd_data <= {4'($urandom), entry[3:0], 1'($urandom), entry[10:4]};
      end else begin
        crd_valid <= 0;
        crd_data <= 16'($urandom);
      end
    end
  end

  function automatic void core_down();
    core_up = 0;
    model.core_reset(cycle);
    host_restart = 1;
    egress_restart = 1;
    crd_queue.delete();
    foreach (host_credit[s]) host_credit[s] = SLOTS;
  endfunction

  // first live edge: host_ready is high after E5 and nothing is taken before E6
  always @(posedge core_clk) begin
    if (core_rst_n && core_edge < 5 && !bist_active && (host_ready || egr_valid || host_free_valid))
      fail($sformatf("port open at E%0d, before the first live edge", core_edge + 1));
    if (!core_up && core_rst_n && !bist_active && host_ready && model != null) begin
      core_up = 1;
      live_edge = core_edge + 1;
      model.core_live(cycle);
    end
  end

  // no transfer while the core logic is in reset or held by memory BIST
  always @(posedge core_clk) begin
    if ((!core_rst_n || bist_quiet) && (host_ready || egr_valid || host_free_valid))
      fail($sformatf("port open while the core is held: host_ready %b egr_valid %b host_free_valid %b",
                     host_ready, egr_valid, host_free_valid));
  end

  // delayed credit returns, one for every frame of a relayed stream
  always @(posedge core_clk) begin
    for (int i = relay_due.size() - 1; i >= 0; i--) begin
      if (relay_due[i] <= cycle) begin
        crd_queue.push_back({7'(relay_stream[i]), 4'd1});
        relay_due.delete(i);
        relay_stream.delete(i);
      end
    end
  end

  // slot watch
  // Every frame slot shows at egress as a header time, six cycles apart. A stream's eligibility in
  // the slot is rebuilt from the credit returns sampled at least credit_delay cycles before the
  // header (measured, since the pick latency is fixed), the frames seen before it, the pacing and
  // the flits stored.
  localparam int WATCH_FILL = 0;
  localparam int WATCH_ORDER = 1;
  bit watch_on;
  int watch_mode;
  string watch_case;
  int watch_list[$];
  longint watch_phase;
  longint credit_delay;
  longint watch_log_cycle[$];
  int watch_log_stream[$];
  int watch_log_count[$];
  int watch_sent[STREAMS];
  longint watch_last[STREAMS];
  int watch_last_local[4];
  int watch_last_slice;
  int watch_judged;
  int watch_crowded;
  int watch_lost;
  int watch_unknown;

  task automatic watch_start(string name, int mode, int streams[$]);
    watch_case = name;
    watch_mode = mode;
    watch_list = streams;
    watch_phase = -1;
    watch_log_cycle.delete();
    watch_log_stream.delete();
    watch_log_count.delete();
    foreach (watch_sent[s]) begin
      watch_sent[s] = 0;
      watch_last[s] = last_frame_of(s);
    end
    foreach (watch_last_local[slice]) watch_last_local[slice] = -1;
    watch_last_slice = -1;
    for (int i = 0; i < frame_stream.size(); i++) begin
      if (frame_stream[i] < 0) continue;
      watch_last_local[frame_stream[i] / LOCAL_NUMBERS] = frame_stream[i] % LOCAL_NUMBERS;
      watch_last_slice = frame_stream[i] / LOCAL_NUMBERS;
    end
    watch_judged = 0;
    watch_crowded = 0;
    watch_lost = 0;
    watch_unknown = 0;
    foreach (streams[i])
      if (model.streams[streams[i]].credits != 0) fail($sformatf("case %s: stream %0d starts with credits", name, streams[i]));
    watch_on = 1;
  endtask

  // 1 eligible, 0 not, -1 not known (a flit may still be on its way in)
  function automatic int watch_eligible(int s, longint t);
    txs_stream st = model.streams[s];
    int credits = -watch_sent[s];
    if (!st.enabled) return 0;
    if (st.qos && st.pace > 1 && watch_last[s] >= 0 && t - watch_last[s] < longint'(FRAME_CYCLES * st.pace)) return 0;
    foreach (watch_log_cycle[i])
      if (watch_log_stream[i] == s && watch_log_cycle[i] <= t - credit_delay) credits += watch_log_count[i];
    if (credits < 1) return 0;
    if (st.held > 0) return st.linger == 0 && st.taken.size() == st.held ? 0 : -1;
    if (st.taken.size() == 0) return 0;
    if (st.taken[0] > t - INGRESS_LATENCY - PICK_LATENCY) return -1;
    return 1;
  endfunction

  function automatic int watch_distance(int number, int last, int size);
    int distance = (number - last + size) % size;
    return distance == 0 ? size : distance;
  endfunction

  function automatic void watch_judge(longint t, int winner);
    int state[$];
    int eligible = 0;
    int unknown = 0;
    foreach (watch_list[i]) begin
      state.push_back(watch_eligible(watch_list[i], t));
      if (state[i] == 1) eligible++;
      if (state[i] < 0) unknown++;
    end

    if (watch_mode == WATCH_FILL) begin
      if (eligible == 0) return;
      watch_judged++;
      if (eligible > 1) watch_crowded++;
      if (winner == -3) begin
        foreach (watch_list[i])
          if (state[i] == 1) begin
            fail($sformatf("case %s: frame slot at cycle %0d is empty while stream %0d is eligible (last frame at %0d)",
                           watch_case, t, watch_list[i], watch_last[watch_list[i]]));
            break;
          end
      end
      return;
    end

    // rotating order: per slice from its last served stream, then among slices
    begin
      int offer[4] = '{-1, -1, -1, -1};
      int expected = -3;
      int best = 5;
      int slice_eligible[4] = '{0, 0, 0, 0};
      for (int slice = 0; slice < 4; slice++) begin
        int nearest = LOCAL_NUMBERS + 1;
        bit open = 0;
        foreach (watch_list[i]) begin
          int s = watch_list[i];
          int distance;
          if (s / LOCAL_NUMBERS != slice || state[i] == 0) continue;
          if (watch_last_local[slice] < 0) open = 1;
          distance = watch_distance(s % LOCAL_NUMBERS, watch_last_local[slice], LOCAL_NUMBERS);
          if (distance < nearest) begin
            nearest = distance;
            offer[slice] = state[i] < 0 ? -2 : s;
          end
          if (state[i] == 1) slice_eligible[slice]++;
        end
        if (open || offer[slice] == -2) begin
          watch_unknown++;
          return;
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        int distance = watch_last_slice < 0 ? slice + 1 : watch_distance(slice, watch_last_slice, 4);
        if (offer[slice] >= 0 && distance < best) begin
          best = distance;
          expected = offer[slice];
        end
      end
      if (expected == -3 && winner == -3) return;
      watch_judged++;
      foreach (slice_eligible[slice]) if (slice_eligible[slice] > 1) watch_crowded++;
      foreach (offer[slice]) if (offer[slice] >= 0 && offer[slice] != expected) watch_lost++;
      if (winner != expected)
        fail($sformatf("case %s: frame slot at cycle %0d carries %0d, expected stream %0d (last served %0d in its slice)",
                       watch_case, t, winner == -3 ? -1 : winner, expected,
                       expected >= 0 ? watch_last_local[expected / LOCAL_NUMBERS] : -1));
    end
  endfunction

  always @(posedge core_clk) begin
    if (watch_on) begin
      bit header;
      int winner;
      header = egr_valid && egr_ready && egr_sof;
      winner = -3;
      if (header) begin
        winner = egr_data[7] ? -1 : int'(egr_data[6:0]);
        if (watch_phase < 0) watch_phase = cycle;
        else if ((cycle - watch_phase) % FRAME_CYCLES != 0)
          fail($sformatf("case %s: header at cycle %0d off the frame slot grid", watch_case, cycle));
      end
      if (!egr_ready) fail($sformatf("case %s: egr_ready low while slots are judged", watch_case));
      if (watch_phase >= 0 && (cycle - watch_phase) % FRAME_CYCLES == 0) watch_judge(cycle, winner);
      if (winner >= 0) begin
        watch_sent[winner]++;
        watch_last[winner] = cycle;
        watch_last_local[winner / LOCAL_NUMBERS] = winner % LOCAL_NUMBERS;
        watch_last_slice = winner / LOCAL_NUMBERS;
      end
    end
  end

  // Cycles from a credit return's sample to the header of the first slot that it counts for, with
  // the stream holding flits and no other credit. Six returns fall on six phases of the slot.
  task automatic measure_credit_delay(int s, string name);
    longint low = -1;
    longint high = -1;
    for (int k = 0; k < 6; k++) begin
      longint delay;
      wait_cycles(40 + k);
      give_credits(s, 1);
      wait_frame_of(s, 400);
      delay = last_frame_of(s) - credit_seen[s];
      if (low < 0 || delay < low) low = delay;
      if (delay > high) high = delay;
    end
    credit_delay = high - 5 > low ? high - 5 : low;
    $display("case %s: credit return to slot header %0d to %0d cycles", name, low, high);
    if (high - low > 5) $display("case %s: credit latency varies, %0d cycles used", name, credit_delay);
  endtask

  function automatic void give_credits(int s, int count);
    while (count > 0) begin
      int part = count > 15 ? 15 : count;
      crd_queue.push_back({7'(s), 4'(part)});
      count -= part;
    end
  endfunction

  // register access
  logic [31:0] desc_lo_staged;

  task automatic ahb(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    bit aborted;
    u_ahb.access(write, addr, wdata, 3'd2, 2'b10, rdata, error, aborted);
    if (aborted) fail($sformatf("AHB-Lite access to %h cut off by a fab reset", addr));
  endtask

  function automatic void note_write(logic [15:0] addr, logic [31:0] data);
    if (addr == ADDR_ERR) model.err &= ~data[2:0];
    if (addr == ADDR_DISCARDS) begin
      model.discards = 0;
      model.discard_slack = 0;
    end
    if (addr >= 16'h1000 && addr < 16'h1800) begin
      int s = int'(addr[10:4]);
      if (addr[3:0] == 4'h0) model.write_ctrl(s, data, cycle);
      if (addr[3:0] == 4'h4) model.write_resv(s, data, cycle);
    end else if (addr >= 16'h2000 && addr < 16'h2400) begin
      int s = int'(addr[9:3]);
      if (addr[2] == 0) desc_lo_staged = data;
      else model.write_desc(s, {data, desc_lo_staged}, cycle);
    end
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb(1, addr, data, unused, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, addr));
    else note_write(addr, data);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb(0, addr, 32'h0, data, error);
    if (error) fail($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    u_ahb.access(write, addr, 32'hFFFF_FFFF, size, 2'b10, data, error, aborted);
    if (!error) fail($sformatf("%s: access to %h ended OKAY, expected ERROR", what, addr));
  endtask

  task automatic setup_stream(int s, bit qos, int weight, int pace, int resv, int credits);
    reg_write(desc_lo_addr(s), $urandom);
    reg_write(desc_hi_addr(s), $urandom);
    if (resv != 0) reg_write(stream_resv_addr(s), 32'(resv));
    reg_write(stream_ctrl_addr(s), ctrl_word(1, qos, weight, pace));
    give_credits(s, credits);
    auto_credit[s] = credits > 0;
  endtask

  task automatic stat_expect(int s, int credits, int stored, int remainder, string what);
    logic [31:0] data;
    reg_read(stream_stat_addr(s), data);
    if (credits >= 0 && int'(data[7:0]) != credits)
      fail($sformatf("%s: stream %0d holds %0d link credits, expected %0d", what, s, data[7:0], credits));
    if (stored >= 0 && int'(data[10:8]) != stored)
      fail($sformatf("%s: stream %0d holds %0d flits, expected %0d", what, s, data[10:8], stored));
    if (remainder >= 0 && int'(data[27:16]) != remainder)
      fail($sformatf("%s: stream %0d remainder %0d, expected %0d", what, s, data[27:16], remainder));
    if (data[15:11] != 0 || data[31:28] != 0)
      fail($sformatf("%s: STREAM_STAT %0d unused bits set: %h", what, s, data));
  endtask

  // time and traffic helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_live();
    int limit = 400;
    while (!core_up && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (!core_up) fail("host_ready never rose after reset");
  endtask

  // fab_clk edges until the fabric side has seen the core leave reset
  task automatic wait_core_registers();
    repeat (8 + 2) @(posedge fab_clk);
  endtask

  function automatic int count_frames(int s, longint first, longint last);
    int count = 0;
    for (int i = frame_cycle.size() - 1; i >= 0 && frame_cycle[i] >= first; i--)
      if (frame_cycle[i] < last && (s == -2 || frame_stream[i] == s)) count++;
    return count;
  endfunction

  // frames of s (any frame for -2) in the window must be exactly spacing cycles apart
  function automatic void check_spacing(int s, longint first, longint last, int spacing, string what);
    longint previous = -1;
    int start = frame_cycle.size();
    while (start > 0 && frame_cycle[start - 1] >= first) start--;
    for (int i = start; i < frame_cycle.size() && frame_cycle[i] < last; i++) begin
      if (s != -2 && frame_stream[i] != s) continue;
      if (previous >= 0 && frame_cycle[i] - previous != spacing) begin
        fail($sformatf("%s: frames %0d cycles apart at cycle %0d, expected %0d", what, frame_cycle[i] - previous, frame_cycle[i], spacing));
        return;
      end
      previous = frame_cycle[i];
    end
  endfunction

  function automatic longint last_frame_of(int s);
    for (int i = frame_cycle.size() - 1; i >= 0; i--)
      if (s == -2 || frame_stream[i] == s) return frame_cycle[i];
    return -1;
  endfunction

  task automatic wait_frame_of(int s, int timeout);
    int count = frame_cycle.size();
    while (timeout > 0) begin
      @(posedge core_clk);
      timeout--;
      for (int i = count; i < frame_cycle.size(); i++)
        if (s == -2 || frame_stream[i] == s) return;
      count = frame_cycle.size();
    end
    fail($sformatf("no frame of stream %0d arrived", s));
  endtask

  // cycles per flit over a window that starts now; the first gaps are listed when it is short
  task automatic measure(int window, output real rate);
    longint first = cycle;
    int count;
    wait_cycles(window + FRAME_BEATS);
    count = count_frames(-2, first, first + window);
    rate = count > 0 ? real'(window) / real'(count) : 1.0e9;
    if (rate > 6.0) list_gaps(first, first + window);
  endtask

  function automatic void list_gaps(longint first, longint last);
    int listed = 0;
    int start = frame_cycle.size();
    while (start > 1 && frame_cycle[start - 1] >= first) start--;
    for (int i = start; i < frame_cycle.size() && frame_cycle[i] < last && listed < 8; i++) begin
      if (frame_cycle[i] - frame_cycle[i - 1] != FRAME_CYCLES) begin
        $display("  gap of %0d cycles before the frame of stream %0d at cycle %0d, after stream %0d",
                 frame_cycle[i] - frame_cycle[i - 1], frame_stream[i], frame_cycle[i], frame_stream[i - 1]);
        listed++;
      end
    end
  endfunction

  // until the host has filled every slot of the listed streams
  task automatic wait_filled(int streams[$], int timeout);
    bit filled = 0;
    while (!filled && timeout > 0) begin
      @(posedge core_clk);
      timeout--;
      filled = 1;
      foreach (streams[i]) if (model.stored(streams[i]) != SLOTS) filled = 0;
    end
    if (!filled) fail("the host could not fill the slots of the streams without link credits");
  endtask

  task automatic stop_feeding();
    foreach (feed[s]) feed[s] = 0;
  endtask

  // stop the host and wait until no frame has left for a while
  task automatic drain(int timeout);
    longint quiet_since;
    stop_feeding();
    egr_mode = EGRESS_HIGH;
    while ((host_busy || control_feed.size() > 0) && timeout > 0) begin
      @(posedge core_clk);
      timeout--;
    end
    quiet_since = cycle;
    while (timeout > 0 && cycle - quiet_since < 300) begin
      @(posedge core_clk);
      timeout--;
      if (last_frame_of(-2) > quiet_since) quiet_since = last_frame_of(-2);
    end
    if (timeout <= 0) fail("traffic did not drain");
    wait_cycles(60);

    // a stream left with flits and link credits must have been eligible, unless its flits are held
    foreach (model.streams[s]) begin
      txs_stream st = model.streams[s];
      if (st.enabled && !st.qos && st.flits.size() > st.held && st.credits > 0)
        fail($sformatf("stream %0d holds %0d flits and %0d link credits but is not served", s, st.flits.size(), st.credits));
    end
  endtask

  // every slot credit is either with the host or behind a stored flit
  function automatic void check_slots(string what);
    foreach (host_credit[s])
      if (host_credit[s] + model.stored(s) != SLOTS)
        fail($sformatf("%s: stream %0d has %0d slot credits at the host and %0d flits stored",
                       what, s, host_credit[s], model.stored(s)));
  endfunction

  task automatic check_discards(string what);
    logic [31:0] data;
    reg_read(ADDR_DISCARDS, data);
    if (data[31:16] != 0 || !model.discards_match(int'(data[15:0])))
      fail($sformatf("%s: DISCARDS reads %0d, expected %0d to %0d", what, data, model.discards, model.discards + model.discard_slack));
    reg_read(ADDR_ERR, data);
    if (data[31:3] != 0 || data[2:1] != model.err[2:1] || !model.discard_flag_match(data[0]))
      fail($sformatf("%s: ERR reads %h, expected %h", what, data, model.err));
  endtask

  task automatic check_counters(string what);
    check_discards(what);
    reg_expect(ADDR_FRAMES, 32'(model.frames), what);
    reg_expect(ADDR_CTRLQ, 32'(model.control.size()), what);
  endtask

  // resets
  task automatic bring_up();
    core_rst_n = 0;
    fab_rst_n = 0;
    tap_trst_n = 0;
    repeat (4) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1;
    @(negedge fab_clk);
    fab_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    wait_live();
    if (live_edge != 6) fail($sformatf("host_ready first high at E%0d, expected E6", live_edge));
    u_jtag.reset_by_tms();
  endtask

  // assert core_rst_n between two edges and check that the ports close at once
  task automatic core_reset_assert(real phase);
    @(posedge core_clk);
    #(core_period * phase);
    core_rst_n = 0;
    #(0.02);
    if (host_ready || egr_valid || host_free_valid)
      fail($sformatf("ports still open after core_rst_n fell: host_ready %b egr_valid %b host_free_valid %b",
                     host_ready, egr_valid, host_free_valid));
    core_down();
    cut_allowed = 1;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1;
    first_accept_edge = -1;
  endtask

  task automatic fab_reset_assert(real phase);
    @(posedge fab_clk);
    #(2.0 * phase);
    fab_rst_n = 0;
    #(0.05);
    if (!ahb_hreadyout || ahb_hresp) fail("AHB-Lite slave not idle OKAY during fab reset");
  endtask

  // release between edges: the next rising edge is F1
  task automatic fab_reset_release(int cycles);
    repeat (cycles) begin
      @(posedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp) fail("AHB-Lite slave not idle OKAY during fab reset");
    end
    @(negedge fab_clk);
    fab_rst_n = 1;
  endtask

  // TAP and memory BIST
  task automatic tap_dr(input logic [3:0] instruction, input int length, input logic [63:0] data_in,
                        output logic [63:0] data_out);
    logic [3:0] captured;
    u_jtag.shift_ir(instruction, captured);
    if (captured[1:0] != 2'b01) fail($sformatf("Capture-IR gave %b, expected xx01", captured));
    u_jtag.shift_dr(length, data_in, data_out);
  endtask

  // Call at a falling edge of tap_tck in Update-DR. A core_clk edge at that same instant samples
  // MBIST_CTRL before it changes, so only later edges are counted.
  task automatic wait_update_edges(int count);
    realtime update = $realtime;
    while (count > 0) begin
      @(posedge core_clk);
      if ($realtime > update) count--;
    end
  endtask

  // MODE passes a two-stage synchronizer, so the port is closed from the third core_clk edge after
  // the falling edge of tap_tck in Update-DR
  task automatic bist_enter();
    logic [63:0] unused;
    fork
      tap_dr(IR_MBIST_CTRL, 2, 64'b01, unused);
      begin
        @(u_jtag.update_dr);
        bist_active = 1;
        cut_allowed = 1;
        crd_run = 0;
        wait_update_edges(2);
        @(negedge core_clk);
        bist_quiet = 1;
        wait_cycles(8);
        stop_feeding();
        host_run = 0;
        core_down();
        model.forget_descriptors();
      end
    join
  endtask

  // E1 is the first core_clk edge after the falling edge of tap_tck in Update-DR, and the port
  // stays closed through E5
  task automatic bist_leave();
    logic [63:0] unused;
    stop_feeding();
    host_run = 0;
    fork
      tap_dr(IR_MBIST_CTRL, 2, 64'b00, unused);
      begin
        @(u_jtag.update_dr);
        wait_update_edges(5);
        @(negedge core_clk);
        bist_quiet = 0;
        bist_active = 0;
      end
    join
    wait_live();
    host_run = 1;
    crd_run = 1;
  endtask

  task automatic bist_status(output logic [18:0] status);
    logic [63:0] data;
    tap_dr(IR_MBIST_STATUS, 19, 64'h0, data);
    status = data[18:0];
  endtask

  // runs
  task automatic run_workload();
    real rate;
    longint first;
    for (int s = 0; s < STREAMS; s++) begin
      if (!valid_stream(s)) continue;
      setup_stream(s, 0, 16, 0, 0, 15);
      feed[s] = -1;
    end
    wait_cycles(300);

    first = cycle;
    $display("FIGURE power_from_ns %0.1f", $realtime);
    measure(2400, rate);
    $display("FIGURE power_to_ns %0.1f", $realtime);
    $display("FIGURE cycles_per_flit %0.2f", rate);
    if (rate > 6.0) fail($sformatf("peak workload runs at %0.2f cycles per flit", rate));
    check_period(first, first + 2400);

    // every engine ends with its credits, no flit and no priority
    drain(6000);
    check_slots("peak workload");
    for (int s = 0; s < STREAMS; s++) begin
      if (!valid_stream(s)) continue;
      stat_expect(s, int'(model.streams[s].credits), 0, 0, "after the peak workload");
      reg_expect(stream_prio_addr(s), 32'h0, "STREAM_PRIO after the peak workload");
    end
    check_counters("peak workload");
  endtask

  // With equal weights and every stream backlogged the longest waiting stream wins, so each of
  // the 96 streams is served exactly once in any 96 consecutive frames.
  function automatic void check_period(longint first, longint last);
    int start = frame_cycle.size();
    int period = 4 * STREAMS_PER_SLICE;
    int seen[STREAMS];
    int count = 0;
    while (start > 0 && frame_cycle[start - 1] >= first) start--;
    for (int i = start; i < frame_cycle.size() && frame_cycle[i] < last; i++) begin
      if (count < period) begin
        if (frame_stream[i] < 0 || seen[frame_stream[i]] != 0)
          fail($sformatf("stream %0d served twice in the first %0d frames of the window", frame_stream[i], period));
        else
          seen[frame_stream[i]] = 1;
      end else if (frame_stream[i] != frame_stream[i - period]) begin
        fail($sformatf("frame at cycle %0d is for stream %0d, %0d frames after one for stream %0d",
                       frame_cycle[i], frame_stream[i], period, frame_stream[i - period]));
        return;
      end
      count++;
    end
    if (count < 2 * period) fail($sformatf("only %0d frames in the steady window", count));
  endfunction

  task automatic run_single_stream();
    real rate;
    longint first;
    int s = 70;
    setup_stream(s, 0, 9, 0, 0, 15);
    feed[s] = -1;
    wait_frame_of(s, 600);
    wait_cycles(60);
    first = cycle;
    measure(1200, rate);
    $display("single_stream cycles_per_flit %0.2f", rate);
    if (rate > 6.0) fail($sformatf("one stream alone runs at %0.2f cycles per flit", rate));
    check_spacing(-2, first, first + 1200, FRAME_CYCLES, "single stream");

    egr_mode = EGRESS_RANDOM;
    egr_ready_pct = 60;
    wait_cycles(600);
    egr_mode = EGRESS_HIGH;
    wait_cycles(200);
    drain(3000);
    check_slots("single stream");
    stat_expect(s, int'(model.streams[s].credits), 0, 0, "single stream");
    single_slot_loop();
    refill_last_credit();
    check_slots("single stream, one slot");
    check_counters("single stream");
  endtask

  // A stream in each slice holds four flits and gets one link credit. The host refills the served
  // slot at once, while its flit is read, and the stream has no further service to wait for. The
  // refill must be stored once that one read has ended.
  task automatic refill_last_credit();
    int errors = model.errors;
    int streams[$] = '{4, 36, 68, 100};
    foreach (streams[i]) begin
      setup_stream(streams[i], 0, 9, 0, 0, 0);
      feed[streams[i]] = -1;
    end
    wait_filled(streams, 600);
    foreach (streams[i]) give_credits(streams[i], 1);
    wait_cycles(200);
    foreach (streams[i]) stat_expect(streams[i], 0, SLOTS, -1, "case refill_last_credit");
    foreach (streams[i]) begin
      feed[streams[i]] = 0;
      give_credits(streams[i], SLOTS);
    end
    drain(2000);
    foreach (streams[i]) reg_write(stream_ctrl_addr(streams[i]), 32'h0);
    if (model.errors == errors) $display("case refill_last_credit: pass");
  endtask

  // The host keeps one slot credit of a stream in use and sends each flit as the credit of the one
  // before comes back, so every refill targets the slot that is still being read. The refill must
  // be counted by the capture four picks after the service, which puts the frames 24 cycles apart.
  task automatic single_slot_loop();
    int errors = model.errors;
    int streams[4] = '{6, 38, 70, 102};
    foreach (streams[i]) begin
      int s = streams[i];
      longint first;
      int timeout = 600;
      if (!model.streams[s].enabled) setup_stream(s, 0, 9, 0, 0, 15);
      host_window[s] = 1;
      feed[s] = 12;
      wait_frame_of(s, 600);
      first = cycle;
      while (count_frames(s, first, cycle + 1) < 10 && timeout > 0) begin
        @(posedge core_clk);
        timeout--;
      end
      if (timeout == 0) fail($sformatf("case single_slot_loop: stream %0d with one slot in use stalled", s));
      check_spacing(s, first, cycle + 1, 4 * FRAME_CYCLES, "case single_slot_loop");
      timeout = 600;
      while ((model.stored(s) != 0 || host_busy) && timeout > 0) begin
        @(posedge core_clk);
        timeout--;
      end
      wait_cycles(int'(PICK_LATENCY));
      if (model.stored(s) != 0) fail($sformatf("case single_slot_loop: stream %0d kept %0d flits", s, model.stored(s)));
      host_window[s] = SLOTS;
    end
    if (model.errors == errors) $display("case single_slot_loop: pass");
  endtask

  task automatic run_slice_spread();
    int spread[4] = '{3, 41, 84, 119};
    int paced[4] = '{11, 32, 87, 110};
    int light[7] = '{5, 38, 39, 70, 71, 102, 103};
    int heavy = 14;
    int order[$];
    real rate;
    longint first;
    longint boundary;

    foreach (spread[i]) begin
      setup_stream(spread[i], 0, 0, 0, 0, 15);
      feed[spread[i]] = -1;
      order.push_back(spread[i]);
    end
    foreach (paced[i]) setup_stream(paced[i], 1, 4, 4, 4095, 15);

    wait_cycles(200);
    first = cycle;
    measure(1200, rate);
    $display("slice_spread unpaced cycles_per_flit %0.2f", rate);
    if (rate > 6.0) fail($sformatf("one stream per slice runs at %0.2f cycles per flit", rate));
    check_spacing(-2, first, first + 1200, FRAME_CYCLES, "one stream per slice");
    check_rotation(order, first, first + 1200, "one stream per slice with WEIGHT 0");
    drain(3000);

    // A stream with WEIGHT 255 among seven with WEIGHT 1 outgrows them within two slots of its
    // service, so it wins at least every third pick.
    setup_stream(heavy, 0, 255, 0, 0, 15);
    feed[heavy] = -1;
    foreach (light[i]) begin
      setup_stream(light[i], 0, 1, 0, 0, 15);
      feed[light[i]] = -1;
    end
    wait_cycles(150);
    first = cycle;
    measure(1200, rate);
    if (count_frames(heavy, first, first + 1200) < 60)
      fail($sformatf("stream with WEIGHT 255 got %0d of 200 frames against seven with WEIGHT 1", count_frames(heavy, first, first + 1200)));
    foreach (light[i])
      if (count_frames(light[i], first, first + 1200) == 0) fail($sformatf("stream %0d with WEIGHT 1 starved", light[i]));
    drain(3000);

    // the rotating order alone in each of the other slices, while the round runs out
    for (int slice = 1; slice < 4; slice++) begin
      int members[$];
      for (int number = 0; number < STREAMS_PER_SLICE; number++) begin
        int s = 32 * slice + number;
        if (s == spread[slice] || s == paced[slice] || s == heavy) continue;
        foreach (light[i]) if (light[i] == s) s = -1;
        if (s < 0) continue;
        reg_write(stream_ctrl_addr(s), ctrl_word(1, 0, 0, 0));
        give_credits(s, 15);
        auto_credit[s] = 1;
        feed[s] = -1;
        members.push_back(s);
      end
      wait_cycles(150);
      first = cycle;
      wait_cycles(600 + FRAME_BEATS);
      check_rotation(members, first, first + 600, $sformatf("streams with WEIGHT 0 in slice %0d", slice));
      drain(3000);
      foreach (members[i]) reg_write(stream_ctrl_addr(members[i]), 32'h0);
    end

    // paced streams start at the next round, when their remainder is first loaded
    foreach (paced[i]) feed[paced[i]] = -1;
    boundary = model.live_cycle + ((cycle - model.live_cycle) / ROUND_CYCLES + 1) * ROUND_CYCLES;
    while (cycle < boundary + PICK_LATENCY + FIRST_PICK + 200) @(posedge core_clk);
    first = cycle;
    measure(1200, rate);
    $display("slice_spread paced cycles_per_flit %0.2f", rate);
    if (rate > 6.0) fail($sformatf("four streams with PACE 4 run at %0.2f cycles per flit", rate));
    check_spacing(-2, first, first + 1200, FRAME_CYCLES, "four paced streams");
    foreach (paced[i]) check_spacing(paced[i], first, first + 1200, 4 * FRAME_CYCLES, "stream with PACE 4");
    drain(3000);
    lost_pick_paced_slices(paced);
    check_slots("slice spread");
    check_counters("slice spread");
  endtask

  // One QOS stream of PACE 2 in each slice, each with flits and one link credit at a time, the
  // credit coming back a random time after each frame. Two of them often become eligible in the
  // same pick, so the loser is pending when the next pick captures.
  task automatic lost_pick_paced_slices(int paced[4]);
    int errors = model.errors;
    int members[$];
    foreach (paced[i]) auto_credit[paced[i]] = 0;
    wait_cycles(60);
    foreach (paced[i]) begin
      feed[paced[i]] = int'(model.streams[paced[i]].credits);
      reg_write(stream_ctrl_addr(paced[i]), ctrl_word(1, 1, 4, 2));
      members.push_back(paced[i]);
    end
    wait_cycles(600);
    foreach (paced[i]) feed[paced[i]] = -1;
    wait_cycles(200);
    measure_credit_delay(paced[0], "lost_pick_paced_slices");
    feed[paced[0]] = 0;
    wait_cycles(100);
    feed[paced[0]] = int'(model.streams[paced[0]].credits);
    wait_cycles(100);
    feed[paced[0]] = -1;
    wait_cycles(100);

    relay_spread = 30;
    watch_start("lost_pick_paced_slices", WATCH_FILL, members);
    foreach (paced[i]) begin
      relay_credit[paced[i]] = 1;
      give_credits(paced[i], 1);
    end
    wait_cycles(3000);
    watch_on = 0;
    foreach (paced[i]) relay_credit[paced[i]] = 0;
    if (watch_judged < 200 || watch_crowded < 20)
      fail($sformatf("case lost_pick_paced_slices: only %0d slots with an eligible stream, %0d with two or more", watch_judged, watch_crowded));
    $display("case lost_pick_paced_slices: %0d slots with an eligible stream, %0d with two or more", watch_judged, watch_crowded);
    drain(3000);
    if (model.errors == errors) $display("case lost_pick_paced_slices: pass");
  endtask

  task automatic run_paced_idle();
    int a = 118;
    int b = 80;
    int c = 45;
    int resv_c = 6;
    longint boundary;
    longint first;
    logic [31:0] data;

    setup_stream(c, 1, 2, 0, resv_c, 15);
    setup_stream(b, 1, 2, 2, 4095, 15);
    setup_stream(a, 1, 2, 4, 4095, 15);
    feed[c] = -1;
    stat_expect(c, -1, -1, 0, "remainder before the first round");
    last_slice_priority(a);

    // QOS streams of u_slice0 with RESV 0 hold a flit through every round start and are never
    // served. Their priority saturates, so a wrong reload would win the pick.
    for (int s = 0; s < STREAMS_PER_SLICE; s++) begin
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 1, 255, 0));
      give_credits(s, 2);
      feed[s] = 1;
    end
    if (cycle >= model.live_cycle + ROUND_CYCLES - 2400)
      fail("case unreserved_round_start: streams with RESV 0 set up too close to the round start");

    // C sends RESV flits at the round start and no more
    boundary = model.live_cycle + ((cycle - model.live_cycle) / ROUND_CYCLES + 1) * ROUND_CYCLES;
    while (cycle < boundary + PICK_LATENCY + FIRST_PICK + 120) @(posedge core_clk);
    if (count_frames(c, 0, boundary) != 0) fail("stream sent before its remainder was loaded");
    if (count_frames(c, boundary, cycle) != resv_c)
      fail($sformatf("stream with RESV %0d sent %0d flits at the round start", resv_c, count_frames(c, boundary, cycle)));
    first = last_frame_of(c);
    if (first - boundary > longint'(PICK_LATENCY + FIRST_PICK + FRAME_CYCLES * resv_c))
      fail($sformatf("round start burst ended %0d cycles after the round began", first - boundary));

    // PACE 2: one frame every second slot
    feed[b] = -1;
    wait_frame_of(b, 600);
    wait_cycles(30);
    first = cycle;
    wait_cycles(1200 + FRAME_BEATS);
    if (count_frames(b, first, first + 1200) != 100)
      fail($sformatf("PACE 2 stream sent %0d frames in 200 slots", count_frames(b, first, first + 1200)));
    check_spacing(-2, first, first + 1200, 2 * FRAME_CYCLES, "PACE 2 alone");
    feed[b] = 0;
    wait_cycles(200);
    stat_expect(b, -1, 0, 4095 - count_frames(b, boundary, cycle), "remainder after service");
    stat_expect(c, -1, 4, 0, "stream past its reservation");
    if (count_frames(c, boundary, cycle) != resv_c) fail("stream sent past its reservation");

    // PACE 4 over a whole round; C is disabled before the next reload
    feed[a] = -1;
    wait_frame_of(a, 600);
    feed[c] = 0;
    reg_write(stream_ctrl_addr(c), ctrl_word(0, 1, 2, 0));
    first = last_frame_of(a);
    while (cycle < first + ROUND_CYCLES + 60) @(posedge core_clk);
    if (count_frames(a, first, first + ROUND_CYCLES) != ROUND_SLOTS / 4)
      fail($sformatf("PACE 4 stream sent %0d flits in a round", count_frames(a, first, first + ROUND_CYCLES)));
    check_spacing(-2, first, first + ROUND_CYCLES, 4 * FRAME_CYCLES, "PACE 4 alone");
    drain(3000);
    last_slice_pacing();
    pace_each_local();
    for (int s = 0; s < STREAMS_PER_SLICE; s++) begin
      if (count_frames(s, 0, cycle) != 0)
        fail($sformatf("case unreserved_round_start: QOS stream %0d with RESV 0 sent %0d frames", s, count_frames(s, 0, cycle)));
      stat_expect(s, -1, 1, 0, "case unreserved_round_start");
    end
    check_slots("paced idle");
    check_counters("paced idle");
    reg_read(ADDR_ROUND, data);
    if (data[31:16] < 2) fail($sformatf("ROUND counts %0d rounds after two round starts", data[31:16]));
  endtask

  // Each local number of the last slice alone on the port with PACE 2 and three flits. The frames
  // fall in every second slot, never in two slots in a row.
  task automatic pace_each_local();
    int errors = model.errors;
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 1, 2, 2));
      if (model.streams[s].credits < 3) give_credits(s, 3);
    end
    wait_cycles(int'(APPLY_LATENCY + PICK_LATENCY));
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      longint first = cycle;
      int timeout = 400;
      feed[s] = 3;
      while (count_frames(s, first, cycle + 1) < 3 && timeout > 0) begin
        @(posedge core_clk);
        timeout--;
      end
      if (timeout == 0) fail($sformatf("case pace_each_local: stream %0d sent %0d of 3 frames", s, count_frames(s, first, cycle + 1)));
      check_spacing(s, first, cycle + 1, 2 * FRAME_CYCLES, "case pace_each_local");
    end
    if (model.errors == errors) $display("case pace_each_local: pass");
  endtask

  // Before the first round start no QOS stream has a remainder, so the streams of the last slice
  // hold flits without being served. Their priorities grow by WEIGHT every frame slot from the
  // first flit and saturate, and a disable then returns the slot credit of every stored flit.
  task automatic last_slice_priority(int paced);
    int held[STREAMS_PER_SLICE];
    int reports[STREAMS_PER_SLICE];
    longint arrival[STREAMS_PER_SLICE];
    longint latest = 0;
    longint saturation;
    int timeout = 1500;
    bit filled = 0;
    logic [31:0] data;

    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      reg_write(stream_resv_addr(s), 32'd4095);
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 1, 255, 0));
      held[n] = 1 + n % SLOTS;
      feed[s] = held[n];
    end
    while (!filled && timeout > 0) begin
      @(posedge core_clk);
      timeout--;
      filled = 1;
      for (int n = 0; n < STREAMS_PER_SLICE; n++)
        if (model.stored(3 * LOCAL_NUMBERS + n) != held[n]) filled = 0;
    end
    if (!filled) fail("case last_slice_priority: the host could not fill the last slice");
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      arrival[n] = model.streams[s].taken.size() > 0 ? model.streams[s].taken[0] : cycle;
      if (arrival[n] > latest) latest = arrival[n];
    end

    // growth, read while every priority is between 8,192 and saturation
    while (cycle < latest + 300) @(posedge core_clk);
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      longint start = cycle;
      longint low;
      longint high;
      reg_read(stream_prio_addr(s), data);
      low = (start - arrival[n]) / FRAME_CYCLES - 8;
      high = (cycle - arrival[n]) / FRAME_CYCLES + 2;
      if (data[31:16] != 0 || data[15:0] <= 8192 || data[15:0] % 255 != 0
          || longint'(data[15:0]) < 255 * low || longint'(data[15:0]) > 255 * high)
        fail($sformatf("case last_slice_priority: stream %0d priority %0d after %0d to %0d cycles with WEIGHT 255",
                       s, data, start - arrival[n], cycle - arrival[n]));
    end

    // saturation
    saturation = latest + FRAME_CYCLES * (65535 / 255 + 1) + 2 * INGRESS_LATENCY;
    while (cycle < saturation) @(posedge core_clk);
    for (int n = 0; n < STREAMS_PER_SLICE; n++)
      reg_expect(stream_prio_addr(3 * LOCAL_NUMBERS + n), 32'd65535, "case last_slice_priority: saturated priority");

    // disable with stored flits
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      stat_expect(s, -1, held[n], -1, "case last_slice_priority: flits stored before the disable");
      reports[n] = free_reports[s];
      reg_write(stream_ctrl_addr(s), ctrl_word(0, 1, 255, 0));
    end
    wait_cycles(200);
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      if (free_reports[s] - reports[n] != held[n] || host_credit[s] != SLOTS)
        fail($sformatf("case last_slice_priority: disabled stream %0d returned %0d slot credits for %0d flits",
                       s, free_reports[s] - reports[n], held[n]));
      stat_expect(s, -1, 0, -1, "case last_slice_priority: after the disable");
      reg_write(stream_ctrl_addr(s), s == paced ? ctrl_word(1, 1, 2, 4) : ctrl_word(1, 1, 2, 0));
    end
    if (cycle >= model.live_cycle + ROUND_CYCLES - 600)
      fail("case last_slice_priority: ran into the first round start");
  endtask

  // With one PACE above the slice's stream count and every stream backlogged, pacing alone
  // spaces the service of each local number, and the spare picks stay empty.
  task automatic last_slice_pacing();
    localparam int PACE = 28;
    longint first;
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 1, 2, PACE));
      give_credits(s, 15);
      auto_credit[s] = 1;
      feed[s] = -1;
    end
    wait_cycles(2 * PACE * FRAME_CYCLES);
    first = cycle;
    wait_cycles(5 * PACE * FRAME_CYCLES + PICK_LATENCY);
    for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
      int s = 3 * LOCAL_NUMBERS + n;
      check_spacing(s, first, first + 5 * PACE * FRAME_CYCLES, PACE * FRAME_CYCLES, "case last_slice_pacing");
      if (count_frames(s, first, first + 5 * PACE * FRAME_CYCLES) < 4)
        fail($sformatf("case last_slice_pacing: stream %0d with PACE %0d sent %0d frames in %0d slots",
                       s, PACE, count_frames(s, first, first + 5 * PACE * FRAME_CYCLES), 5 * PACE));
    end
    if (count_frames(-2, first, first + 5 * PACE * FRAME_CYCLES) > 5 * STREAMS_PER_SLICE)
      fail("case last_slice_pacing: more frames than PACE allows");
    foreach (auto_credit[s]) if (s >= 3 * LOCAL_NUMBERS) auto_credit[s] = 0;
    drain(3000);
    for (int n = 0; n < STREAMS_PER_SLICE; n++)
      reg_write(stream_ctrl_addr(3 * LOCAL_NUMBERS + n), 32'h0);
  endtask

  task automatic run_alternate_ends();
    int pairs[2][2] = '{'{0, 119}, '{23, 96}};
    int weights[2] = '{7, 200};
    longint first;
    for (int p = 0; p < 2; p++) begin
      int west = pairs[p][0];
      int east = pairs[p][1];
      setup_stream(west, 0, weights[p], 0, 0, 15);
      setup_stream(east, 0, weights[p], 0, 0, 15);
      feed[west] = -1;
      feed[east] = -1;
      wait_frame_of(-2, 600);
      wait_cycles(90);
      first = cycle;
      wait_cycles(1200);
      check_spacing(-2, first, first + 1200, FRAME_CYCLES, "alternating slices");
      check_alternation(first, first + 1200);

      egr_mode = EGRESS_RANDOM;
      egr_ready_pct = 70;
      first = cycle;
      wait_cycles(900);
      check_alternation(first + PICK_LATENCY, first + 900);
      egr_mode = EGRESS_HIGH;
      drain(3000);
      reg_write(stream_ctrl_addr(west), 32'h0);
      reg_write(stream_ctrl_addr(east), 32'h0);
    end
    check_slots("alternate ends");
    check_counters("alternate ends");
  endtask

  // with WEIGHT 0 every priority stays 0, so the rotating tie-break alone fixes the order
  function automatic void check_rotation(int order[$], longint first, longint last, string what);
    int start = frame_cycle.size();
    int previous = -1;
    int count = 0;
    while (start > 0 && frame_cycle[start - 1] >= first) start--;
    for (int i = start; i < frame_cycle.size() && frame_cycle[i] < last; i++) begin
      int position = -1;
      foreach (order[k]) if (order[k] == frame_stream[i]) position = k;
      if (position < 0) begin
        fail($sformatf("%s: frame for stream %0d", what, frame_stream[i]));
        return;
      end
      if (previous >= 0 && position != (previous + 1) % order.size()) begin
        fail($sformatf("%s: stream %0d followed stream %0d at cycle %0d", what, frame_stream[i], order[previous], frame_cycle[i]));
        return;
      end
      previous = position;
      count++;
    end
    if (count < 2 * order.size()) fail($sformatf("%s: only %0d frames", what, count));
  endfunction

  function automatic void check_alternation(longint first, longint last);
    int previous = -3;
    int start = frame_cycle.size();
    int count = 0;
    while (start > 0 && frame_cycle[start - 1] >= first) start--;
    for (int i = start; i < frame_cycle.size() && frame_cycle[i] < last; i++) begin
      if (frame_stream[i] == previous) begin
        fail($sformatf("stream %0d won two picks in a row against an equal stream in the other end slice", previous));
        return;
      end
      previous = frame_stream[i];
      count++;
    end
    if (count < 20) fail($sformatf("only %0d frames while two streams were backlogged", count));
  endfunction

  task automatic run_disable_overfill();
    int overfilled[4] = '{13, 44, 76, 108};
    int held[4] = '{18, 50, 81, 113};
    int dropped = 85;
    int unused_stream = 110;
    int busy[4] = '{5, 37, 70, 101};
    longint first;
    int reports[4];

    refused_report_order();
    foreach (busy[i]) begin
      setup_stream(busy[i], 0, 3, 0, 0, 15);
      feed[busy[i]] = -1;
    end
    for (int i = 0; i < 4; i++) begin
      setup_stream(overfilled[i], 0, 3, 0, 0, 0);
      setup_stream(held[i], 0, 3, 0, 0, 0);
      feed[overfilled[i]] = 4;
      feed[held[i]] = 4;
    end
    reg_write(desc_lo_addr(unused_stream), $urandom);
    reg_write(desc_hi_addr(unused_stream), $urandom);
    egr_mode = EGRESS_RANDOM;
    egr_ready_pct = 90;
    host_gap = 5;
    wait_cycles(300);
    for (int i = 0; i < 4; i++)
      if (model.stored(overfilled[i]) != 4 || model.stored(held[i]) != 4) fail("host could not fill the streams without credits");

    // a fifth flit without a slot credit is taken and discarded, in every slice
    for (int i = 0; i < 4; i++) begin
      overfill_stream = overfilled[i];
      wait_cycles(40);
    end
    wait_cycles(60);
    for (int i = 0; i < 4; i++) begin
      stat_expect(overfilled[i], 0, 4, -1, "overfilled stream");
      if (host_credit[overfilled[i]] != 0) fail("slot credit returned for a flit sent without one");
    end
    check_discards("overfill");

    // disable streams that hold four flits while the rest keep egress busy
    egr_mode = EGRESS_HIGH;
    wait_cycles(60);
    foreach (held[i]) reports[i] = free_reports[held[i]];
    for (int i = 0; i < 4; i++) begin
      first = cycle;
      reg_write(stream_ctrl_addr(held[i]), ctrl_word(0, 0, 3, 0));
      wait_cycles(120 + FRAME_BEATS);
      check_spacing(-2, first, first + 120, FRAME_CYCLES, "egress while a stream is disabled");
      if (count_frames(-2, first, first + 120) < 19)
        fail($sformatf("egress fell to %0d frames in 120 cycles while a stream was disabled", count_frames(-2, first, first + 120)));
      give_credits(held[i], 3);
    end
    wait_cycles(400);
    foreach (held[i])
      if (free_reports[held[i]] - reports[i] != 4)
        fail($sformatf("disabled stream %0d returned %0d slot credits for four flits", held[i], free_reports[held[i]] - reports[i]));

    // disable a stream whose flits are being picked
    drain(3000);
    setup_stream(dropped, 0, 3, 0, 0, 15);
    feed[dropped] = -1;
    wait_frame_of(dropped, 600);
    wait_cycles($urandom_range(5, 40));
    reg_write(stream_ctrl_addr(dropped), ctrl_word(0, 0, 3, 0));
    feed[dropped] = 0;
    wait_cycles(300);
    if (host_credit[dropped] != SLOTS) fail("disabled stream kept slot credits");

    // a flit for a disabled stream is discarded and its slot credit returned
    feed[unused_stream] = 1;
    wait_cycles(100);
    if (host_credit[unused_stream] != SLOTS) fail("flit for a disabled stream kept its slot credit");
    check_discards("flit for a disabled stream");

    // the overfilled streams send their four flits once credits arrive
    foreach (overfilled[i]) give_credits(overfilled[i], 4);
    wait_cycles(200);
    foreach (overfilled[i])
      if (model.stored(overfilled[i]) != 0) fail($sformatf("overfilled stream %0d did not send its four flits", overfilled[i]));

    // credits returned while disabled are kept
    foreach (held[i]) begin
      reg_write(stream_ctrl_addr(held[i]), ctrl_word(1, 0, 3, 0));
      stat_expect(held[i], 3, 0, -1, "credits kept across a disable");
      feed[held[i]] = 5;
    end
    wait_cycles(300);
    foreach (held[i]) stat_expect(held[i], 0, 2, -1, "credits kept across a disable");
    reg_write(stream_ctrl_addr(dropped), ctrl_word(1, 0, 3, 0));
    stat_expect(dropped, int'(model.streams[dropped].credits), 0, -1, "credits of a stream disabled in a pick");
    enable_during_drops();
    drain(3000);
    held_drops_each_stream();
    check_slots("disable and overfill");
    check_counters("disable and overfill");
  endtask

  // Streams without link credits are disabled while they hold four flits and enabled again before
  // their drops can have ended. Every held flit must still be dropped with its slot credit, and
  // only flits written after the enable may leave. The last stream is refilled and given link
  // credits as soon as it is enabled, so it would be served during its drops if it were eligible.
  task automatic enable_during_drops();
    int streams[$] = '{9, 42, 67, 116};
    int gaps[4] = '{0, 30, 60, 15};
    bit early[4] = '{0, 0, 0, 1};
    int late[$];
    int reports[4];
    longint disabled[4];
    longint returned;
    int errors = model.errors;

    foreach (streams[i]) begin
      setup_stream(streams[i], 0, 9, 0, 0, 0);
      feed[streams[i]] = SLOTS;
      if (!early[i]) late.push_back(streams[i]);
    end
    wait_filled(streams, 400);
    wait_cycles(300);
    foreach (streams[i]) begin
      stat_expect(streams[i], 0, SLOTS, -1, "case enable_during_drops: before the disable");
      reports[i] = free_reports[streams[i]];
    end

    // disable, and enable again after the gap
    foreach (streams[i]) begin
      reg_write(stream_ctrl_addr(streams[i]), ctrl_word(0, 0, 9, 0));
      disabled[i] = cycle;
      wait_cycles(gaps[i]);
      reg_write(stream_ctrl_addr(streams[i]), ctrl_word(1, 0, 9, 0));
      if (early[i]) begin
        feed[streams[i]] = SLOTS;
        give_credits(streams[i], 10);
      end
    end

    // four drops with their slot credits, and nothing sent but the early refill
    wait_cycles(600);
    foreach (streams[i]) begin
      int s = streams[i];
      int sent = count_frames(s, disabled[i], cycle);
      if (sent != (early[i] ? SLOTS : 0))
        fail($sformatf("case enable_during_drops: stream %0d sent %0d flits after its disable, expected %0d",
                       s, sent, early[i] ? SLOTS : 0));
      if (free_reports[s] - reports[i] != SLOTS + sent)
        fail($sformatf("case enable_during_drops: stream %0d, enabled %0d cycles after its disable, returned %0d slot credits for four held flits and %0d sent",
                       s, gaps[i], free_reports[s] - reports[i] - sent, sent));
      stat_expect(s, early[i] ? 6 : 0, 0, -1, "case enable_during_drops: after the drops");
    end

    // refill against the returned slot credits, then the link credits
    foreach (late[i]) feed[late[i]] = SLOTS;
    wait_filled(late, 400);
    wait_cycles(60);
    foreach (late[i]) stat_expect(late[i], 0, SLOTS, -1, "case enable_during_drops: refilled");
    returned = cycle;
    foreach (late[i]) give_credits(late[i], 10);
    wait_cycles(400);
    foreach (streams[i]) begin
      int s = streams[i];
      if (!early[i] && count_frames(s, disabled[i], returned) != 0)
        fail($sformatf("case enable_during_drops: stream %0d sent a frame before its credit return", s));
      if (count_frames(s, disabled[i], cycle) != SLOTS)
        fail($sformatf("case enable_during_drops: stream %0d sent %0d flits, expected the four written after its enable",
                       s, count_frames(s, disabled[i], cycle)));
      if (host_credit[s] != SLOTS)
        fail($sformatf("case enable_during_drops: stream %0d ends with %0d slot credits at the host", s, host_credit[s]));
      stat_expect(s, 6, 0, -1, "case enable_during_drops: at the end");
    end
    check_discards("case enable_during_drops");
    if (model.errors == errors) $display("case enable_during_drops: pass");
  endtask

  // Every valid stream fills its four slots as a QOS stream with no remainder, so no pick holds
  // it, and is then disabled and enabled again at once as a best-effort stream with link credits.
  // Its drops must keep their pace (checked by the model), and it must stay out of the picks
  // until the last one, or it would send that held flit.
  task automatic held_drops_each_stream();
    int streams[$];
    int reports[STREAMS];
    longint disabled[STREAMS];
    longint first = cycle;
    int errors = model.errors;

    for (int s = 0; s < STREAMS; s++) begin
      if (!valid_stream(s)) continue;
      streams.push_back(s);
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 1, 6, 0));
      feed[s] = host_credit[s];
    end
    wait_filled(streams, 3000);
    wait_cycles(INGRESS_LATENCY);
    foreach (streams[i])
      if (count_frames(streams[i], first, cycle) != 0)
        fail($sformatf("case held_drops_each_stream: QOS stream %0d with no remainder was served", streams[i]));

    // disable, enable with link credits
    foreach (streams[i]) begin
      int s = streams[i];
      reports[s] = free_reports[s];
      reg_write(stream_ctrl_addr(s), ctrl_word(0, 1, 6, 0));
      disabled[s] = cycle;
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 0, 6, 0));
      give_credits(s, 2);
    end

    wait_cycles(PICK_LATENCY + DROP_TURN * SLOTS + 60);
    foreach (streams[i]) begin
      int s = streams[i];
      if (count_frames(s, disabled[s], cycle) != 0)
        fail($sformatf("case held_drops_each_stream: stream %0d sent %0d frames after its disable", s, count_frames(s, disabled[s], cycle)));
      if (free_reports[s] - reports[s] != SLOTS || model.stored(s) != 0)
        fail($sformatf("case held_drops_each_stream: stream %0d returned %0d slot credits for four held flits", s, free_reports[s] - reports[s]));
    end
    if (model.errors == errors) $display("case held_drops_each_stream: pass");
  endtask

  // The host sends flits to the disabled streams of one slice at a time. They arrive one every four
  // cycles, faster than the slice hands out slot credits, so owed credits queue up in the slice and
  // its round robin alone decides their order.
  task automatic refused_report_order();
    int errors = model.errors;
    int queued = 0;
    for (int slice = 0; slice < 4; slice++) begin
      int targets[$];
      int timeout = 3000;
      bit settled = 0;
      for (int n = 0; n < STREAMS_PER_SLICE; n++) begin
        int s = slice * LOCAL_NUMBERS + n;
        if (!model.streams[s].enabled && model.stored(s) == 0 && model.streams[s].disable_cycle < 0) targets.push_back(s);
      end
      foreach (order_sent[s]) order_sent[s].delete();
      foreach (order_reported[s]) order_reported[s] = 0;
      foreach (order_last[i]) order_last[i] = -1;
      order_on = 1;
      foreach (targets[i]) feed[targets[i]] = -1;
      for (int step = 0; step < 500; step++) begin
        int owed = 0;
        @(posedge core_clk);
        foreach (targets[i]) owed += order_sent[targets[i]].size() - order_reported[targets[i]];
        if (owed > queued) queued = owed;
      end
      foreach (targets[i]) feed[targets[i]] = 0;
      while (!settled && timeout > 0) begin
        @(posedge core_clk);
        timeout--;
        settled = !host_busy;
        foreach (targets[i]) if (host_credit[targets[i]] != SLOTS) settled = 0;
      end
      order_on = 0;
      if (!settled) fail($sformatf("case refused_report_order: slot credits of slice %0d not all returned", slice));
    end
    $display("case refused_report_order: %0d reports checked, up to %0d flits owed at once", order_checked, queued);
    if (order_checked < 300 || queued < 8)
      fail($sformatf("case refused_report_order: %0d reports checked, at most %0d owed at once", order_checked, queued));
    if (model.errors == errors) $display("case refused_report_order: pass");
  endtask

  task automatic run_one_slice();
    real rate;
    longint first;
    int order[$];
    kept_order_groups();
    moved_order_groups();
    for (int s = 0; s < STREAMS_PER_SLICE; s++) begin
      setup_stream(s, 0, 0, 0, 0, 15);
      feed[s] = -1;
      order.push_back(s);
    end
    wait_cycles(300);
    first = cycle;
    measure(1800, rate);
    $display("one_slice cycles_per_flit %0.2f", rate);
    if (rate > 6.0) fail($sformatf("streams of one slice run at %0.2f cycles per flit", rate));
    check_rotation(order, first, first + 1800, "streams with WEIGHT 0 in one slice");
    drain(4000);
    check_slots("one slice");
    check_counters("one slice");
    rotation_late_streams();
    check_slots("one slice, late streams");
    check_counters("one slice, late streams");
  endtask

  // In every slice each group of four streams of the tree turns eligible in one pick, after a
  // last served stream at a different distance before or after the group, and with no offer of the
  // slice in flight. The group must leave in the rotating order from the last served stream.
  task automatic kept_order_groups();
    int errors = model.errors;
    int members[$];
    for (int s = 0; s < STREAMS; s++) begin
      if (!valid_stream(s)) continue;
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 0, 0, 0));
      feed[s] = -1;
      members.push_back(s);
    end
    wait_filled(members, 3000);
    measure_credit_delay(members[0], "kept_order_groups");
    wait_cycles(60);

    watch_start("kept_order_groups", WATCH_ORDER, members);
    for (int pass = 0; pass < 2; pass++) begin
      for (int group = 0; group < STREAMS_PER_SLICE / 4; group++) begin
        int lasts[$];
        int burst[$];
        longint slot;

        // last served stream of each slice
        for (int slice = 0; slice < 4; slice++) begin
          int number = pass == 0 ? (4 * group + 23 - 4 * slice) % 24 : (4 * group + 4 + 4 * slice) % 24;
          lasts.push_back(slice * LOCAL_NUMBERS + number);
          give_credits(lasts[slice], 1);
        end
        wait_served(lasts, 600);
        wait_cycles(30);

        // the four streams of a slice are sampled in one slot's credit window, a slot apart per slice
        slot = last_frame_of(-2) + FRAME_CYCLES * ((cycle - last_frame_of(-2) + credit_delay + 12) / FRAME_CYCLES + 1);
        for (int slice = 0; slice < 4; slice++) begin
          for (int member = 0; member < 4; member++) begin
            int s = slice * LOCAL_NUMBERS + 4 * group + member;
            crd_timed_cycle.push_back(slot + FRAME_CYCLES * slice - credit_delay - 4 + member);
            crd_timed_value.push_back({7'(s), 4'd1});
            burst.push_back(s);
          end
        end
        wait_served(burst, 600);
      end
    end
    watch_on = 0;
    $display("case kept_order_groups: %0d slots judged, %0d with two or more eligible in a slice, %0d offers lost, %0d not known",
             watch_judged, watch_crowded, watch_lost, watch_unknown);
    if (watch_judged < 150 || watch_crowded < 40)
      fail($sformatf("case kept_order_groups: %0d slots judged, %0d with two or more eligible in a slice", watch_judged, watch_crowded));
    if (model.errors == errors) $display("case kept_order_groups: pass");
  endtask

  // In every group of four streams of every slice, a stream of the group wins pick n, two picks
  // after the slice's last served stream. Pick n+1 is captured before pick n's grant is known and
  // finds two streams of the group eligible, one after the winner and one between the last served
  // stream and the winner that turned eligible a pick later. The stream after the winner must go
  // first.
  task automatic moved_order_groups();
    int errors = model.errors;
    int members[$];
    // group positions of the last served stream, the late stream, the winner and the one after it
    int layouts[3][4] = '{'{-1, 0, 1, 3}, '{3, 0, 1, 2}, '{0, 1, 2, 3}};
    int checked = 0;

    for (int s = 0; s < STREAMS; s++) if (valid_stream(s)) members.push_back(s);
    watch_start("moved_order_groups", WATCH_ORDER, members);
    foreach (layouts[layout]) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int group = 0; group < STREAMS_PER_SLICE / 4; group++) begin
          int last;
          int late;
          int winner;
          int next;
          int expected[5];
          int seen[5];
          longint slot;

          last = slice * LOCAL_NUMBERS + (4 * group + layouts[layout][0] + STREAMS_PER_SLICE) % STREAMS_PER_SLICE;
          late = slice * LOCAL_NUMBERS + 4 * group + layouts[layout][1];
          winner = slice * LOCAL_NUMBERS + 4 * group + layouts[layout][2];
          next = slice * LOCAL_NUMBERS + 4 * group + layouts[layout][3];

          // credits in the windows of slots n-2, n, n and n+1
          slot = last_frame_of(-2) + FRAME_CYCLES * ((cycle - last_frame_of(-2) + credit_delay + 24) / FRAME_CYCLES + 1);
          crd_timed_cycle.push_back(slot - 2 * FRAME_CYCLES - credit_delay - 3);
          crd_timed_value.push_back({7'(last), 4'd1});
          crd_timed_cycle.push_back(slot - credit_delay - 3);
          crd_timed_value.push_back({7'(winner), 4'd1});
          crd_timed_cycle.push_back(slot - credit_delay - 2);
          crd_timed_value.push_back({7'(next), 4'd1});
          crd_timed_cycle.push_back(slot + FRAME_CYCLES - credit_delay - 3);
          crd_timed_value.push_back({7'(late), 4'd1});
          while (cycle < slot + 2 * FRAME_CYCLES + FRAME_BEATS + 2) @(posedge core_clk);

          expected = '{last, -1, winner, next, late};
          seen = '{-1, -1, -1, -1, -1};
          for (int i = frame_cycle.size() - 1; i >= 0 && frame_cycle[i] >= slot - 2 * FRAME_CYCLES; i--)
            if (frame_cycle[i] <= slot + 2 * FRAME_CYCLES && (frame_cycle[i] - slot) % FRAME_CYCLES == 0)
              seen[(frame_cycle[i] - slot) / FRAME_CYCLES + 2] = frame_stream[i];
          if (seen != expected) begin
            string carried = "";
            foreach (seen[k]) carried = {carried, k > 0 ? ", " : "", seen[k] < 0 ? "none" : $sformatf("%0d", seen[k])};
            fail($sformatf("case moved_order_groups: slots n-2 to n+2 from cycle %0d carry %s, expected %0d, none, %0d, %0d, %0d",
                           slot - 2 * FRAME_CYCLES, carried, last, winner, next, late));
          end
          checked++;
        end
      end
    end
    watch_on = 0;
    $display("case moved_order_groups: %0d group layouts checked, %0d slots judged", checked, watch_judged);
    if (model.errors == errors) $display("case moved_order_groups: pass");
  endtask

  // until every listed stream has sent a frame from now on
  task automatic wait_served(int streams[$], int timeout);
    longint first = cycle;
    bit served = 0;
    while (!served && timeout > 0) begin
      @(posedge core_clk);
      timeout--;
      served = 1;
      foreach (streams[i]) if (count_frames(streams[i], first, cycle + 1) == 0) served = 0;
    end
    if (!served) fail("streams given link credits were not all served");
  endtask

  // Streams of every slice with WEIGHT 0 hold flits and get one link credit at a time, each back
  // a random time after its frame, so they turn eligible in any order and between the last served
  // stream and the one in flight. The slices' offers often lose global picks to each other, so
  // both orders of the tree are used. Every slot must carry the stream that the rotating order
  // gives.
  task automatic rotation_late_streams();
    int errors = model.errors;
    int late[8] = '{2, 5, 6, 9, 13, 17, 20, 23};
    int rival = 40;
    int others[24] = '{33, 36, 41, 44, 45, 46, 50, 54, 64, 67, 71, 74, 75, 79, 80, 85, 98, 101, 104, 108, 110, 115, 116, 119};
    int members[$];
    foreach (auto_credit[s]) auto_credit[s] = 0;
    wait_cycles(60);
    for (int s = 0; s < STREAMS_PER_SLICE; s++) begin
      bit kept = 0;
      foreach (late[i]) if (late[i] == s) kept = 1;
      if (kept) feed[s] = int'(model.streams[s].credits);
      else reg_write(stream_ctrl_addr(s), 32'h0);
    end
    setup_stream(rival, 0, 0, 0, 0, 0);
    foreach (others[i]) reg_write(stream_ctrl_addr(others[i]), ctrl_word(1, 0, 0, 0));
    wait_cycles(400);
    foreach (late[i]) begin
      if (model.streams[late[i]].credits != 0) fail($sformatf("case rotation_late_streams: stream %0d kept its credits", late[i]));
      feed[late[i]] = -1;
      members.push_back(late[i]);
    end
    feed[rival] = -1;
    members.push_back(rival);
    foreach (others[i]) begin
      feed[others[i]] = -1;
      members.push_back(others[i]);
    end
    wait_filled(members, 1200);
    wait_cycles(100);
    measure_credit_delay(late[0], "rotation_late_streams");
    feed[late[0]] = 0;
    wait_cycles(100);
    feed[late[0]] = int'(model.streams[late[0]].credits);
    wait_cycles(100);
    feed[late[0]] = -1;
    wait_cycles(100);

    relay_spread = 60;
    watch_start("rotation_late_streams", WATCH_ORDER, members);
    foreach (members[i]) begin
      relay_credit[members[i]] = 1;
      give_credits(members[i], 1);
    end
    wait_cycles(3000);
    watch_on = 0;
    foreach (members[i]) relay_credit[members[i]] = 0;
    if (watch_judged < 200 || watch_crowded < 20 || watch_lost < 20)
      fail($sformatf("case rotation_late_streams: %0d slots judged, %0d with two or more eligible in a slice, %0d offers lost",
                     watch_judged, watch_crowded, watch_lost));
    $display("case rotation_late_streams: %0d slots judged, %0d with two or more eligible in a slice, %0d offers lost, %0d not known",
             watch_judged, watch_crowded, watch_lost, watch_unknown);
    drain(4000);
    if (model.errors == errors) $display("case rotation_late_streams: pass");
  endtask

  task automatic run_core_reset();
    int streams[6] = '{2, 45, 66, 99, 116, 17};
    int late = 45;
    int early_taken = 66;
    int pending = 9;
    logic [31:0] data;
    bit error;
    flit_t marker;
    longint restart;

    reg_write(ADDR_SCRATCH, 32'h5CA1_AB1E);
    foreach (streams[i]) begin
      setup_stream(streams[i], 0, 3 + i, 0, 0, 15);
      feed[streams[i]] = -1;
    end
    egr_mode = EGRESS_RANDOM;
    egr_ready_pct = 85;
    host_gap = 10;
    wait_cycles(800);

    // reset arrives with a register write pending and beats and credits in flight
    marker = random_flit();
    fork
      begin
        logic [31:0] unused;
        ahb(1, stream_ctrl_addr(pending), ctrl_word(1, 0, 3, 0), unused, error);
      end
      begin
        repeat (3) @(posedge fab_clk);
        stop_feeding();
        core_reset_assert(0.37);
        control_feed.push_back(marker);
        give_credits(2, 150);
      end
    join
    crd_plan_edge = '{5, 6};
    crd_plan_value = '{{7'(late), 4'd7}, {7'(early_taken), 4'd5}};
    repeat (6) @(posedge fab_clk);
    expect_error(0, stream_ctrl_addr(2), 3'd2, "core register during core reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS during core reset");
    reg_expect(ADDR_SCRATCH, 32'h5CA1_AB1E, "SCRATCH during core reset");
    wait_cycles(30);
    core_reset_release();

    // an access in the first fab_clk cycle after the release may still see the reset
    ahb(0, stream_ctrl_addr(early_taken), 32'h0, data, error);
    if (!error && data != 0) fail($sformatf("STREAM_CTRL read %h right after core reset", data));
    wait_live();
    if (live_edge != 6) fail($sformatf("host_ready first high at E%0d after core reset, expected E6", live_edge));
    if (first_accept_edge != 6) fail($sformatf("first host beat after core reset taken at E%0d, expected E6", first_accept_edge));
    wait_core_registers();
    reg_expect(stream_resv_addr(early_taken), 32'h0, "first core register access after core reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after core reset");
    reg_expect(stream_ctrl_addr(pending), 32'h0, "write pending at core reset");
    stat_expect(late, 0, 0, 0, "credit return at E5");
    stat_expect(early_taken, 5, 0, 0, "credit return at E6");
    crd_plan_edge = '{-1, -1};
    if (model.streams[late].credits != 0 || model.streams[early_taken].credits != 5)
      fail("bench credit accounting around E6 is off");

    // traffic resumes on the descriptors kept through the reset
    foreach (streams[i]) begin
      reg_write(stream_ctrl_addr(streams[i]), ctrl_word(1, 0, 3 + i, 0));
      if (streams[i] != early_taken) give_credits(streams[i], 15);
      feed[streams[i]] = -1;
    end
    wait_cycles(1000);
    if (model.frames < 20) fail("traffic did not resume after core reset");

    // a second reset with the bus idle, released into an access
    core_reset_assert(0.81);
    stop_feeding();
    wait_cycles(20);
    core_reset_release();
    ahb(1, stream_ctrl_addr(pending), ctrl_word(1, 0, 3, 0), data, error);
    wait_live();
    if (live_edge != 6) fail($sformatf("host_ready first high at E%0d after core reset, expected E6", live_edge));
    wait_core_registers();
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after core reset");
    reg_write(stream_ctrl_addr(pending), 32'h0);
    foreach (streams[i]) begin
      reg_write(stream_ctrl_addr(streams[i]), ctrl_word(1, 0, 3, 0));
      give_credits(streams[i], 15);
      feed[streams[i]] = -1;
    end
    restart = cycle;
    wait_cycles(800);
    drain(4000);
    core_reset_credit_restart(streams, restart);
    check_slots("core reset");
    check_counters("core reset");
    reg_expect(ADDR_SCRATCH, 32'h5CA1_AB1E, "SCRATCH kept through core reset");
    core_reset_early_access();
  endtask

  // The partner frees a receive slot as soon as a frame arrives and returns its credit, and has 15
  // slots a stream after the restart. At rest nothing is in flight, so every stream must hold 15.
  task automatic core_reset_credit_restart(int streams[6], longint restart);
    int errors = model.errors;
    int partner_slots = 15;
    wait_cycles(40);
    if (crd_queue.size() != 0) fail("case core_reset_credit_restart: credit returns still queued at rest");
    foreach (streams[i]) begin
      int sent = count_frames(streams[i], restart, cycle);
      stat_expect(streams[i], partner_slots, 0, -1, "case core_reset_credit_restart");
      if (sent < 8) fail($sformatf("case core_reset_credit_restart: stream %0d sent %0d frames after the restart", streams[i], sent));
    end
    if (model.errors == errors) $display("case core_reset_credit_restart: pass");
  endtask

  // A core register access with its address phase in each of the first fab_clk cycles after
  // core_rst_n falls, one access for each reset, FRAMES read and a descriptor written. Each must end
  // with the two-cycle ERROR, and the descriptor, which a core reset keeps, must not change.
  task automatic core_reset_early_access();
    int target = 83;
    logic [63:0] kept = 64'h0D15_C0DE_5EED_F00D;
    logic [31:0] data;
    bit error;
    bit aborted;
    int errors = model.errors + u_ahb.errors;

    reg_write(desc_lo_addr(target), kept[31:0]);
    reg_write(desc_hi_addr(target), kept[63:32]);
    for (int write = 0; write < 2; write++) begin
      for (int early = 0; early < EARLY_FAB_CYCLES; early++) begin
        logic [15:0] addr = write ? desc_hi_addr(target) : ADDR_FRAMES;
        string kind = write ? "write" : "read";
        string what = $sformatf("case core_reset_early_access: %s of %h in fab_clk cycle %0d after core_rst_n fell",
                                kind, addr, early);

        // the fall moves across the fab_clk cycle from one reset to the next
        @(posedge fab_clk);
        #(0.15 + 0.21 * ((5 * early + 3 * write) % 8));
        core_rst_n = 0;
        core_down();
        cut_allowed = 1;
        u_ahb.access_in_cycle(early, write, addr, ~kept[63:32], data, error, aborted);
        if (!error) fail($sformatf("%s ended OKAY with %h", what, data));

        wait_cycles(12);
        core_reset_release();
        wait_live();
        wait_core_registers();
        reg_expect(ADDR_STATUS, 32'h1, what);
        if (write) begin
          reg_expect(desc_lo_addr(target), kept[31:0], what);
          reg_expect(desc_hi_addr(target), kept[63:32], what);
        end
      end
    end
    if (model.errors + u_ahb.errors == errors) $display("case core_reset_early_access: pass");
  endtask

  task automatic run_fab_reset();
    int streams[6] = '{4, 33, 71, 102, 55, 119};
    int target = 50;
    int aborted_read = 51;
    int aborted_write = 52;
    logic [31:0] data;
    bit error;
    int seen;
    longint first;

    foreach (streams[i]) begin
      setup_stream(streams[i], 0, 2 + i, 0, 0, 15);
      feed[streams[i]] = -1;
    end
    reg_write(stream_resv_addr(target), 32'h123);
    reg_write(stream_resv_addr(aborted_read), 32'h2AA);
    reg_write(ADDR_SCRATCH, 32'h600D_F00D);
    wait_cycles(300);
    first = cycle;

    // reset during a core register read
    fork
      begin
        bit cut;
        u_ahb.access(0, stream_resv_addr(aborted_read), 32'h0, 3'd2, 2'b10, data, error, cut);
      end
      begin
        repeat (3) @(posedge fab_clk);
        fab_reset_assert(0.4);
        fab_reset_release(4);
      end
    join
    @(posedge fab_clk);
    @(posedge fab_clk);
    reg_expect(stream_resv_addr(target), 32'h123, "first access after fab reset during a read");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after fab reset");

    // reset during a core register write
    fork
      begin
        bit cut;
        u_ahb.access(1, stream_resv_addr(aborted_write), 32'h456, 3'd2, 2'b10, data, error, cut);
      end
      begin
        repeat (2) @(posedge fab_clk);
        fab_reset_assert(0.7);
        fab_reset_release(6);
      end
    join
    @(posedge fab_clk);
    @(posedge fab_clk);
    reg_expect(stream_resv_addr(aborted_read), 32'h2AA, "first access after fab reset during a write");
    reg_read(stream_resv_addr(aborted_write), data);
    if (data != 32'h456 && data != 32'h0) fail($sformatf("write cut by fab reset left %h", data));

    // reset with the bus idle, released into a fab register write
    fab_reset_assert(0.1);
    fab_reset_release(3);
    @(posedge fab_clk);
    @(posedge fab_clk);
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    reg_expect(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH written at F3");
    reg_expect(ADDR_ID, ID_VALUE, "ID after fab reset");

    seen = count_frames(-2, first, cycle);
    if (seen < (cycle - first) / FRAME_CYCLES - 1)
      fail($sformatf("egress slowed to %0d frames in %0d cycles across fab resets", seen, cycle - first));
    check_spacing(-2, first, cycle, FRAME_CYCLES, "egress across fab resets");
    drain(4000);
    check_slots("fab reset");
    check_counters("fab reset");
  endtask

  // hold entry and exit at two tap_tck periods, on an idle port
  task automatic bist_hold_timing();
    real periods[2] = '{20.0, 100.0};
    int live;

    foreach (periods[i]) begin
      tck_period = periods[i];

      // entry
      fork
        bist_enter();
        begin
          @(u_jtag.update_dr);
          if (!host_ready) fail($sformatf("host_ready low before MODE was set at tap_tck period %0.0f ns", periods[i]));
          wait_update_edges(3);
          if (host_ready)
            fail($sformatf("host_ready still high at the third core_clk edge after MODE was set at tap_tck period %0.0f ns",
                           periods[i]));
        end
      join

      // exit
      fork
        bist_leave();
        begin
          @(u_jtag.update_dr);
          live = 0;
          do begin
            wait_update_edges(1);
            live++;
          end while (!host_ready && live < 100);
          if (live != 6)
            fail($sformatf("host_ready first high at E%0d after MODE was cleared at tap_tck period %0.0f ns, expected E6",
                           live, periods[i]));
        end
      join
    end

    tck_period = 20.0;
    wait_core_registers();
  endtask

  task automatic run_bist_tap();
    logic [63:0] data;
    logic [18:0] status;
    logic [3:0] captured;
    longint start;
    int restart[8] = '{1, 22, 33, 54, 65, 86, 97, 118};

    // TAP basics
    u_jtag.shift_dr(32, 64'h0, data);
    if (data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h after TAP reset", data[31:0]));
    tap_dr(IR_BYPASS, 8, 64'hA5, data);
    if (data[7:0] != 8'h4A) fail($sformatf("BYPASS shifted %h out for a5", data[7:0]));
    tap_dr(4'b0110, 8, 64'h5A, data);
    if (data[7:0] != 8'hB4) fail($sformatf("unlisted instruction shifted %h out for 5a", data[7:0]));
    tap_dr(IR_IDCODE, 32, 64'h0, data);
    if (data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h", data[31:0]));
    u_jtag.scan_paused(1, 4, 2, 64'(IR_BYPASS), data);
    if (data[1:0] != 2'b01) fail($sformatf("Capture-IR gave %b through Pause-IR", data[3:0]));
    u_jtag.scan_paused(0, 8, 3, 64'h3C, data);
    if (data[7:0] != 8'h78) fail($sformatf("BYPASS through Pause-DR shifted %h out for 3c", data[7:0]));
    u_jtag.reset_by_tms();
    u_jtag.scan_paused(0, 32, 13, 64'h0, data);
    if (data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h after Test-Logic-Reset by tap_tms", data[31:0]));
    bist_status(status);
    if (status != 0) fail($sformatf("MBIST_STATUS %h before any test", status));
    bist_hold_timing();

    // peak workload
    for (int s = 0; s < STREAMS; s++) begin
      if (!valid_stream(s)) continue;
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 0, 16, 0));
      give_credits(s, 15);
      auto_credit[s] = 1;
      feed[s] = -1;
    end
    wait_cycles(600);

    // BIST entered under load, then cut off by a TAP reset halfway through
    bist_enter();
    expect_error(0, stream_ctrl_addr(3), 3'd2, "core register during memory BIST");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS during memory BIST");
    tap_dr(IR_MBIST_CTRL, 2, 64'b11, data);
    start = cycle;
    bist_status(status);
    if (status != 0) fail($sformatf("MBIST_STATUS %h while the test runs", status));
    while (cycle < start + BIST_CYCLES / 2) @(posedge core_clk);
    stop_feeding();
    host_run = 0;
    @(negedge tap_tck);
    tap_trst_n = 0;
    bist_quiet = 0;
    bist_active = 0;
    #(15.0);
    if (tap_tdo !== 1'b0) fail("tap_tdo not low during tap_trst_n");
    #(15.0);
    tap_trst_n = 1;
    wait_live();
    host_run = 1;
    crd_run = 1;
    u_jtag.reset_by_tms();
    u_jtag.shift_dr(32, 64'h0, data);
    if (data[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h after tap_trst_n", data[31:0]));
    wait_core_registers();
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a BIST abort");
    check_counters("straight after a BIST abort");

    foreach (restart[i]) begin
      setup_stream(restart[i], 0, 4, 0, 0, 15);
      feed[restart[i]] = -1;
    end
    wait_cycles(1200);
    if (model.frames < 100) fail("traffic did not resume after a BIST abort");

    // a full run
    bist_enter();
    tap_dr(IR_MBIST_CTRL, 2, 64'b11, data);
    start = cycle;
    wait_cycles(BIST_CYCLES - 1500);
    do begin
      bist_status(status);
    end while (!status[0] && cycle < start + BIST_CYCLES + 600);
    if (!status[0]) fail("memory BIST not done within 12,000 cycles");
    if (status[18:1] != 0) fail($sformatf("memory BIST reports failing macros %b", status[18:1]));
    bist_leave();
    bist_status(status);
    if (status != 0) fail($sformatf("MBIST_STATUS %h after MODE fell", status));
    wait_core_registers();
    check_counters("straight after memory BIST");
    foreach (restart[i]) begin
      setup_stream(restart[i], 0, 4, 0, 0, 15);
      feed[restart[i]] = -1;
    end
    wait_cycles(1200);
    if (model.frames < 100) fail("traffic did not resume after memory BIST");
    drain(4000);
    check_slots("after memory BIST");
    check_counters("after memory BIST");
    bist_entry_early_access();
  endtask

  // The same for memory BIST entry, counted from the fall of host_ready, which shows the hold. One
  // access for each entry, a FRAMES read and a STREAM_RESV write in turn. The write must not
  // survive the hold.
  task automatic bist_entry_early_access();
    int target = 83;
    logic [31:0] data;
    bit error;
    bit aborted;
    int errors = model.errors + u_ahb.errors;

    for (int early = 0; early < EARLY_FAB_CYCLES; early++) begin
      bit write = early % 2;
      logic [15:0] addr = write ? stream_resv_addr(target) : ADDR_FRAMES;
      string kind = write ? "write" : "read";
      string what = $sformatf("case bist_entry_early_access: %s of %h in fab_clk cycle %0d after BIST entry",
                              kind, addr, early);

      reg_expect(ADDR_STATUS, 32'h1, what);
      if (!host_ready) fail($sformatf("%s: host_ready low before the entry", what));
      fork
        bist_enter();
        begin
          wait (!host_ready);
          u_ahb.access_in_cycle(early, write, addr, 32'h3FF, data, error, aborted);
          if (!error) fail($sformatf("%s ended OKAY with %h", what, data));
        end
      join
      bist_leave();
      wait_core_registers();
      if (write) reg_expect(addr, 32'h0, what);
    end
    if (model.errors + u_ahb.errors == errors) $display("case bist_entry_early_access: pass");
  endtask

  // The control queue is filled while egress is stopped, so its flits take every pick once egress
  // runs again. A stream with flits gets one link credit meanwhile and loses the picks up to the
  // last control flit, so it must fill the slot right after it.
  task automatic lost_pick_to_control();
    int lone = 50;
    int errors = model.errors;
    reg_write(stream_ctrl_addr(lone), ctrl_word(1, 0, 5, 0));
    auto_credit[lone] = 0;
    for (int trial = 0; trial < 4; trial++) begin
      int burst = 13 + trial;
      int index = -1;
      longint sampled;
      longint last_control;
      feed[lone] = 2 - model.stored(lone);
      wait_cycles(120);
      stat_expect(lone, 0, 2, -1, "case lost_pick_to_control before the burst");
      egr_mode = EGRESS_LOW;
      wait_cycles(60);
      for (int i = 0; i < burst; i++) control_feed.push_back(random_flit());
      wait_cycles(400);
      if (control_feed.size() != 0) fail("case lost_pick_to_control: control flits not taken with egress stopped");
      egr_mode = EGRESS_HIGH;
      wait_frame_of(-1, 400);
      give_credits(lone, 1);
      wait_frame_of(lone, 600);
      sampled = credit_seen[lone];
      for (int i = frame_stream.size() - 1; i >= 0 && index < 0; i--)
        if (frame_stream[i] == lone) index = i;
      last_control = frame_cycle[index - 1];
      if (frame_stream[index - 1] != -1 || model.control.size() != 0 || control_feed.size() != 0)
        fail($sformatf("case lost_pick_to_control: stream %0d served at cycle %0d before the control flits ran out", lone, frame_cycle[index]));
      else if (last_control < sampled + 8 + PICK_LATENCY + FRAME_CYCLES)
        fail($sformatf("case lost_pick_to_control: burst ended at cycle %0d, too soon after the credit at %0d", last_control, sampled));
      else if (frame_cycle[index] - last_control != FRAME_CYCLES)
        fail($sformatf("case lost_pick_to_control: stream %0d lost the pick of the control frame at cycle %0d and was served %0d cycles later",
                       lone, last_control, frame_cycle[index] - last_control));
    end
    reg_write(stream_ctrl_addr(lone), 32'h0);
    if (model.errors == errors) $display("case lost_pick_to_control: pass");
  endtask

  task automatic run_registers_ctrl();
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    bit aborted;
    longint start;
    longint finish;
    int readback[4] = '{1, 40, 77, 119};
    int invalid[4] = '{24, 57, 95, 127};
    int unused[4] = '{15, 47, 64, 98};
    int streams[16] = '{8, 9, 10, 11, 36, 37, 38, 39, 72, 73, 74, 75, 104, 105, 106, 107};
    int starved = 20;
    int saturated = 100;
    int waiting;

    // fab_clk registers
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    foreach (readback[i]) begin
      logic [31:0] pattern = i[0] ? 32'hA5A5_5A5A : 32'hFFFF_FFFF;
      reg_write(ADDR_SCRATCH, pattern);
      reg_expect(ADDR_SCRATCH, pattern, "SCRATCH");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");

    // transfers that must not be taken
    reg_write(ADDR_SCRATCH, 32'h1357_9BDF);
    u_ahb.ghost(ADDR_SCRATCH, 32'h0BAD_0BAD);
    u_ahb.unselected(ADDR_SCRATCH, 32'h0BAD_0BAD);
    u_ahb.access(1, ADDR_SCRATCH, 32'h0BAD_0BAD, 3'd2, 2'b01, data, error, aborted);
    u_ahb.access(1, ADDR_SCRATCH, 32'h0BAD_0BAD, 3'd2, 2'b00, data, error, aborted);
    reg_expect(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after transfers not taken");
    u_ahb.access(0, ADDR_SCRATCH, 32'h0, 3'd2, 2'b11, data, error, aborted);
    if (error || data != 32'h1357_9BDF) fail("SEQ read of SCRATCH");

    // ERROR responses
    expect_error(0, ADDR_ID, 3'd0, "byte read");
    expect_error(0, ADDR_SCRATCH, 3'd1, "halfword read");
    expect_error(1, ADDR_SCRATCH, 3'd1, "halfword write");
    expect_error(1, ADDR_SCRATCH, 3'd3, "doubleword write");
    expect_error(0, stream_ctrl_addr(5), 3'd0, "byte read of a core register");
    expect_error(1, stream_ctrl_addr(5), 3'd1, "halfword write of a core register");
    reg_expect(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after bad sizes");
    reg_expect(stream_ctrl_addr(5), 32'h0, "STREAM_CTRL after a bad size");
    expect_error(0, 16'h000C, 3'd2, "unmapped");
    expect_error(0, 16'h00FC, 3'd2, "unmapped");
    expect_error(0, 16'h0114, 3'd2, "unmapped");
    expect_error(1, 16'h0200, 3'd2, "unmapped");
    expect_error(0, 16'h0800, 3'd2, "unmapped");
    expect_error(0, 16'h1800, 3'd2, "unmapped");
    expect_error(0, 16'h2400, 3'd2, "unmapped");
    expect_error(1, 16'h3000, 3'd2, "unmapped");
    expect_error(0, 16'h8000, 3'd2, "unmapped");
    expect_error(0, 16'hFFFC, 3'd2, "unmapped");
    expect_error(0, 16'h0006, 3'd2, "unaligned");
    expect_error(1, 16'h0005, 3'd2, "unaligned");
    expect_error(0, 16'h1002, 3'd2, "unaligned");
    reg_expect(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after unaligned writes");

    // per-stream registers
    foreach (readback[i]) begin
      int s = readback[i];
      reg_write(stream_ctrl_addr(s), 32'hFFFF_FFFE);
      reg_write(stream_resv_addr(s), 32'hFFFF_FFFF);
      reg_expect(stream_ctrl_addr(s), 32'h00FF_FF02, "STREAM_CTRL read-back");
      reg_expect(stream_resv_addr(s), 32'h0000_0FFF, "STREAM_RESV read-back");
      reg_write(stream_ctrl_addr(s), ctrl_word(0, 0, 8'h5A, 8'hC3));
      reg_write(stream_resv_addr(s), 32'h0000_0A5C);
      reg_expect(stream_ctrl_addr(s), ctrl_word(0, 0, 8'h5A, 8'hC3), "STREAM_CTRL read-back");
      reg_expect(stream_resv_addr(s), 32'h0000_0A5C, "STREAM_RESV read-back");
      reg_write(stream_stat_addr(s), 32'hFFFF_FFFF);
      reg_write(stream_prio_addr(s), 32'hFFFF_FFFF);
      stat_expect(s, 0, 0, 0, "STREAM_STAT after reset");
      reg_expect(stream_prio_addr(s), 32'h0, "STREAM_PRIO after reset");
      reg_write(stream_ctrl_addr(s), 32'h0);
      reg_write(stream_resv_addr(s), 32'h0);
    end

    // every valid stream keeps its own configuration
    for (int s = 0; s < STREAMS; s++) begin
      if (!valid_stream(s)) continue;
      reg_write(stream_ctrl_addr(s), ctrl_word(0, s % 2, s ^ 8'hA5, 8'(3 * s + 1)));
      reg_write(stream_resv_addr(s), 32'((s * 37 + 11) % 4096));
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (!valid_stream(s)) continue;
      reg_expect(stream_ctrl_addr(s), ctrl_word(0, s % 2, s ^ 8'hA5, 8'(3 * s + 1)), "STREAM_CTRL of every stream");
      reg_expect(stream_resv_addr(s), 32'((s * 37 + 11) % 4096), "STREAM_RESV of every stream");
    end

    // u_slice3 was written last above, so it is checked again after writes to the same local
    // numbers of u_slice0
    for (int s = 0; s < STREAMS_PER_SLICE; s++) begin
      reg_write(stream_ctrl_addr(s), ctrl_word(0, 1, s ^ 8'h3C, 8'(5 * s + 2)));
      reg_write(stream_resv_addr(s), 32'((s * 53 + 7) % 4096));
    end
    for (int s = 3 * LOCAL_NUMBERS; s < 3 * LOCAL_NUMBERS + STREAMS_PER_SLICE; s++) begin
      reg_expect(stream_ctrl_addr(s), ctrl_word(0, s % 2, s ^ 8'hA5, 8'(3 * s + 1)), "STREAM_CTRL after writes to another slice");
      reg_expect(stream_resv_addr(s), 32'((s * 37 + 11) % 4096), "STREAM_RESV after writes to another slice");
    end

    // a read leaves the register as it was
    for (int slice = 0; slice < 4; slice++) begin
      int s = slice * LOCAL_NUMBERS + 5;
      logic [31:0] control = slice == 0 ? ctrl_word(0, 1, s ^ 8'h3C, 8'(5 * s + 2)) : ctrl_word(0, s % 2, s ^ 8'hA5, 8'(3 * s + 1));
      logic [31:0] reserve = slice == 0 ? 32'((s * 53 + 7) % 4096) : 32'((s * 37 + 11) % 4096);
      repeat (2) begin
        reg_expect(stream_ctrl_addr(s), control, "STREAM_CTRL read twice");
        reg_expect(stream_resv_addr(s), reserve, "STREAM_RESV read twice");
      end
    end

    // registers of invalid stream numbers read 0 and ignore writes
    foreach (invalid[i]) begin
      int s = invalid[i];
      reg_write(stream_ctrl_addr(s), ctrl_word(1, 1, 8'h11, 8'h22));
      reg_write(stream_resv_addr(s), 32'h0000_0123);
      reg_expect(stream_ctrl_addr(s), 32'h0, "STREAM_CTRL of an invalid stream");
      reg_expect(stream_resv_addr(s), 32'h0, "STREAM_RESV of an invalid stream");
      reg_expect(stream_stat_addr(s), 32'h0, "STREAM_STAT of an invalid stream");
      reg_expect(stream_prio_addr(s), 32'h0, "STREAM_PRIO of an invalid stream");
    end

    // descriptor staging is shared by all streams
    reg_write(desc_lo_addr(readback[0]), 32'h0);
    reg_write(desc_hi_addr(readback[0]), 32'h0);
    reg_write(desc_lo_addr(readback[1]), 32'h0);
    reg_write(desc_hi_addr(readback[1]), 32'h0);
    reg_write(desc_lo_addr(readback[0]), 32'hC0DE_0001);
    reg_write(desc_hi_addr(readback[1]), 32'hC0DE_0002);
    reg_expect(desc_lo_addr(readback[0]), 32'h0, "DESC_LO of the stream whose DESC_LO was written");
    reg_expect(desc_lo_addr(readback[1]), 32'hC0DE_0001, "DESC_LO landed with another stream's DESC_HI");
    reg_expect(desc_hi_addr(readback[1]), 32'hC0DE_0002, "DESC_HI");
    foreach (readback[i]) begin
      int s = readback[i];
      logic [31:0] low = $urandom;
      logic [31:0] high = $urandom;
      reg_write(desc_lo_addr(s), 32'h0);
      reg_write(desc_hi_addr(s), 32'h0);
      reg_write(desc_lo_addr(s), low);
      reg_expect(desc_lo_addr(s), 32'h0, "DESC_LO before its DESC_HI write");
      reg_write(desc_hi_addr(s), high);
      reg_expect(desc_lo_addr(s), low, "DESC_LO");
      reg_expect(desc_hi_addr(s), high, "DESC_HI");
    end

    // traffic on one stream per slice
    foreach (streams[i]) begin
      setup_stream(streams[i], 0, 6, 0, 0, 15);
      feed[streams[i]] = -1;
    end
    wait_cycles(400);

    // counters against the frames seen
    start = cycle;
    reg_read(ADDR_FRAMES, data);
    finish = cycle;
    wait_cycles(int'(PICK_LATENCY));
    if (int'(data) < count_frames(-2, 0, start) || int'(data) > count_frames(-2, 0, finish + PICK_LATENCY))
      fail($sformatf("FRAMES %0d outside %0d to %0d", data, count_frames(-2, 0, start), count_frames(-2, 0, finish + PICK_LATENCY)));
    start = cycle;
    reg_read(ADDR_ROUND, data);
    finish = cycle;
    begin
      longint low = (start - model.live_cycle - FIRST_PICK) / FRAME_CYCLES - 2;
      longint high = (finish - model.live_cycle) / FRAME_CYCLES + 2;
      longint slots = longint'(data[31:16]) * ROUND_SLOTS + longint'(data[10:0]);
      if (slots < low || slots > high || data[15:11] != 0)
        fail($sformatf("ROUND %h, expected slot %0d to %0d", data, low, high));
    end

    // control flits win over the backlogged streams and keep their order
    for (int i = 0; i < 3; i++) begin
      control_feed.push_back(random_flit());
      wait_cycles(40 + 20 * i);
    end
    control_feed.push_back(random_flit());
    control_feed.push_back(random_flit());
    wait_cycles(300);
    if (model.control.size() != 0) fail("control flits left in the queue");

    // control queue full while egress is blocked
    egr_mode = EGRESS_LOW;
    wait_cycles(100);
    stop_feeding();
    for (int i = 0; i < 24; i++) control_feed.push_back(random_flit());
    wait_cycles(400);
    if (host_ready || control_feed.size() == 0) fail("host_ready stayed high with the control queue full");
    reg_expect(ADDR_CTRLQ, 32'd16, "CTRLQ with the control queue full");
    waiting = control_feed.size();
    egr_mode = EGRESS_HIGH;
    wait_cycles(1000);
    if (model.control.size() != 0 || control_feed.size() != 0) fail("control flits lost with the queue full");
    reg_expect(ADDR_CTRLQ, 32'd0, "CTRLQ after the queue emptied");
    drain(4000);
    check_counters("control flits");
    lost_pick_to_control();

    // credits saturate at 255
    reg_write(stream_ctrl_addr(saturated), ctrl_word(1, 0, 1, 0));
    give_credits(saturated, 255);
    wait_cycles(60);
    stat_expect(saturated, 255, 0, -1, "credits at 255");
    reg_expect(ADDR_ERR, 32'h0, "ERR at 255 credits");
    give_credits(saturated, 1);
    wait_cycles(30);
    stat_expect(saturated, 255, 0, -1, "saturated credits");
    reg_expect(ADDR_ERR, 32'h2, "ERR after credit saturation");
    reg_write(ADDR_ERR, 32'h1);
    reg_expect(ADDR_ERR, 32'h2, "ERR after clearing another bit");
    reg_write(ADDR_ERR, 32'h2);
    reg_expect(ADDR_ERR, 32'h0, "ERR after write-1-clear");
    give_credits(saturated, 15);
    wait_cycles(30);
    reg_expect(ADDR_ERR, 32'h2, "ERR after a second saturation");
    reg_write(ADDR_ERR, 32'h7);
    reg_write(stream_ctrl_addr(saturated), 32'h0);
    model.streams[saturated].credits = 255;

    // zero credits block a stream, and its priority grows while it waits
    reg_write(stream_ctrl_addr(starved), ctrl_word(1, 0, 7, 0));
    feed[starved] = 3;
    wait_cycles(150);
    stat_expect(starved, 0, 3, -1, "stream without credits");
    start = cycle;
    reg_read(stream_prio_addr(starved), previous);
    wait_cycles(300);
    finish = cycle;
    reg_read(stream_prio_addr(starved), data);
    if (data[31:16] != 0 || data[15:0] % 7 != 0 || previous[15:0] % 7 != 0)
      fail($sformatf("priority %0d and %0d are not multiples of WEIGHT 7", previous, data));
    else if (int'(data - previous) < 7 * 44 || int'(data - previous) > 7 * 64)
      fail($sformatf("priority grew by %0d over about 55 frame slots with WEIGHT 7", data - previous));
    reg_write(stream_ctrl_addr(starved), ctrl_word(1, 0, 255, 0));
    wait_cycles(1700);
    reg_expect(stream_prio_addr(starved), 32'd65535, "saturated priority");
    give_credits(starved, 2);
    wait_cycles(150);
    if (count_frames(starved, start, cycle) != 2) fail("stream with two credits did not send exactly two flits");
    stat_expect(starved, 0, 1, -1, "stream after two credits");

    // flits for disabled and for invalid streams in every slice, then the counters clear
    foreach (unused[i]) begin
      feed[unused[i]] = 1;
      wait_cycles(40);
      if (host_credit[unused[i]] != SLOTS) fail($sformatf("flit for disabled stream %0d kept its slot credit", unused[i]));
      reg_expect(ADDR_DISCARDS, 32'(i + 1), "DISCARDS after flits for disabled streams");
    end
    reg_expect(ADDR_ERR, 32'h1, "ERR.DISCARD");
    foreach (invalid[i]) begin
      overfill_stream = invalid[i];
      wait_cycles(40);
      reg_expect(ADDR_DISCARDS, 32'(i + 5), "DISCARDS after flits for invalid streams");
      if (free_reports[invalid[i]] != 0) fail($sformatf("slot credit returned for invalid stream %0d", invalid[i]));
    end
    foreach (invalid[i]) begin
      give_credits(invalid[i], 9);
      wait_cycles(40);
      reg_expect(ADDR_ERR, 32'h5, "ERR after a credit return for an invalid stream");
      reg_write(ADDR_ERR, 32'h4);
      reg_expect(ADDR_ERR, 32'h1, "ERR after clearing CREDIT_DROP");
    end
    reg_write(ADDR_DISCARDS, 32'h0);
    reg_expect(ADDR_DISCARDS, 32'd0, "DISCARDS after a write");
    reg_write(ADDR_ERR, 32'h1);
    reg_expect(ADDR_ERR, 32'h0, "ERR after write-1-clear");
    reg_write(ADDR_FRAMES, 32'h0);
    reg_write(ADDR_CTRLQ, 32'h5);
    check_counters("registers");
    check_slots("registers");
  endtask

  // watchdog and end of run
  longint watchdog_cycles;

  task automatic finish_run();
    int errors = model.errors + u_ahb.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", errors, test);
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not end within %0d cycles", test, watchdog_cycles));
      finish_run();
    end
    if (model != null && model.errors > model.error_limit) finish_run();
  end

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    seed = 1;
    for (int i = 0; i < test.len(); i++) seed = seed * 31 + int'(test.getc(i));
    void'($value$plusargs("seed=%d", seed));
    trace_frames = $test$plusargs("trace_frames");
    trace_host = $test$plusargs("trace_host");
    void'($urandom(seed));

    model = new();
    foreach (feed[s]) begin
      feed[s] = 0;
      host_credit[s] = SLOTS;
      host_window[s] = SLOTS;
      free_reports[s] = 0;
    end
    overfill_stream = -1;
    host_run = 1;
    host_gap = 0;
    host_restart = 0;
    host_pointer = 0;
    host_busy = 0;
    current_beat = 0;
    current_stream = 0;
    current_ctrl = 0;
    current_overfill = 0;
    current_flit = '0;
    first_accept_edge = -1;
    order_on = 0;
    order_checked = 0;
    foreach (order_last[slice]) order_last[slice] = -1;
    foreach (order_reported[s]) order_reported[s] = 0;
    egr_mode = EGRESS_HIGH;
    egr_ready_pct = 100;
    egress_restart = 0;
    frame_beat = 0;
    cut_allowed = 0;
    egr_held = 0;
    last_stall = -1;
    last_control_header = -1;
    foreach (auto_credit[s]) auto_credit[s] = 0;
    foreach (relay_credit[s]) relay_credit[s] = 0;
    foreach (credit_seen[s]) credit_seen[s] = -1;
    relay_spread = 0;
    watch_on = 0;
    credit_delay = 0;
    crd_run = 1;
    crd_plan_edge = '{-1, -1};
    core_up = 0;
    bist_active = 0;
    bist_quiet = 0;
    live_edge = 0;
    desc_lo_staged = '0;
    watchdog_cycles = 0;

    host_valid = 0;
    host_data = '0;
    host_stream = '0;
    host_ctrl = 0;
    egr_ready = 1;
    crd_valid = 0;
    crd_data = '0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    case (test)
      "workload": watchdog_cycles = 40_000;
      "single_stream": watchdog_cycles = 20_000;
      "slice_spread": watchdog_cycles = 40_000;
      "paced_idle": watchdog_cycles = 60_000;
      "alternate_ends": watchdog_cycles = 30_000;
      "disable_overfill": watchdog_cycles = 40_000;
      "one_slice": watchdog_cycles = 30_000;
      "core_reset": watchdog_cycles = 40_000;
      "fab_reset": watchdog_cycles = 30_000;
      "bist_tap": watchdog_cycles = 80_000;
      "registers_ctrl": watchdog_cycles = 60_000;
      default: begin
        $display("BENCH FAIL unknown run %s", test);
        $finish;
      end
    endcase

    bring_up();
    case (test)
      "workload": run_workload();
      "single_stream": run_single_stream();
      "slice_spread": run_slice_spread();
      "paced_idle": run_paced_idle();
      "alternate_ends": run_alternate_ends();
      "disable_overfill": run_disable_overfill();
      "one_slice": run_one_slice();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "bist_tap": run_bist_tap();
      "registers_ctrl": run_registers_ctrl();
      default: ;
    endcase
    $display("run %s: %0d frames, %0d cycles", test, frame_cycle.size(), cycle);
    finish_run();
  end

endmodule

package txs_ref_pkg;

  localparam int STREAMS = 128;
  localparam int STREAMS_PER_SLICE = 24;
  localparam int LOCAL_NUMBERS = 32;
  localparam int SLOTS = 4;
  localparam int FRAME_BEATS = 6;
  localparam int FRAME_CYCLES = 6;
  localparam int ROUND_SLOTS = 2048;
  localparam longint ROUND_CYCLES = 64'(FRAME_CYCLES * ROUND_SLOTS);
  localparam int CONTROL_FLITS = 16;
  localparam int CREDIT_MAX = 255;
  localparam int DISCARD_MAX = 65535;

  // The header of a frame stands in for its pick, which the ports do not show. PICK_LATENCY
  // bounds the time from a pick to its header while egr_ready stays high (40 cycles, with a few
  // cycles for where the pick is counted from), FIRST_PICK the time from the first live edge to
  // the first frame slot, and APPLY_LATENCY the time by which a register write takes effect in
  // the core before its AHB-Lite data phase ends.
  localparam longint PICK_LATENCY = 48;
  localparam longint FIRST_PICK = 24;
  localparam longint APPLY_LATENCY = 48;
  localparam longint INGRESS_LATENCY = 24;
  localparam int DISABLE_LINGER = 3;

  // A slice visits each of its streams once in 64 cycles and drops at most one held flit a visit.
  localparam longint DROP_TURN = 64;

  // A drop's slot report is sampled at least 4 core_clk cycles after the edge that applies the
  // disable, and with the 2 ns fab_clk the bench sees the write end at most 9 cycles after it.
  localparam longint DROP_ALLOWANCE = 5;

  localparam logic [31:0] ID_VALUE = 32'h7A51_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A51_C001;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ERR = 16'h0100;
  localparam logic [15:0] ADDR_DISCARDS = 16'h0104;
  localparam logic [15:0] ADDR_FRAMES = 16'h0108;
  localparam logic [15:0] ADDR_ROUND = 16'h010C;
  localparam logic [15:0] ADDR_CTRLQ = 16'h0110;

  localparam int ERR_DISCARD = 0;
  localparam int ERR_CREDIT_OVF = 1;
  localparam int ERR_CREDIT_DROP = 2;

  typedef logic [255:0] beat_t;
  typedef logic [1023:0] flit_t;

  function automatic bit valid_stream(int stream);
    return stream % LOCAL_NUMBERS < STREAMS_PER_SLICE;
  endfunction

  function automatic logic [15:0] stream_ctrl_addr(int stream);
    return 16'(16'h1000 + 16 * stream);
  endfunction

  function automatic logic [15:0] stream_resv_addr(int stream);
    return 16'(16'h1004 + 16 * stream);
  endfunction

  function automatic logic [15:0] stream_stat_addr(int stream);
    return 16'(16'h1008 + 16 * stream);
  endfunction

  function automatic logic [15:0] stream_prio_addr(int stream);
    return 16'(16'h100C + 16 * stream);
  endfunction

  function automatic logic [15:0] desc_lo_addr(int stream);
    return 16'(16'h2000 + 8 * stream);
  endfunction

  function automatic logic [15:0] desc_hi_addr(int stream);
    return 16'(16'h2004 + 8 * stream);
  endfunction

  function automatic logic [31:0] ctrl_word(bit enable, bit qos, int weight, int pace);
    return {8'h00, 8'(pace), 8'(weight), 6'h00, qos, enable};
  endfunction

  class txs_stream;
    int id;

    // configuration in force and its history, by the cycle at which the write ended
    bit enabled;
    bit qos;
    int weight;
    int pace;
    int resv;
    longint ctrl_cycle;
    longint resv_cycle[$];
    int resv_value[$];

    // descriptor, with the value that it replaced
    bit desc_known;
    logic [63:0] desc;
    bit desc_old_known;
    logic [63:0] desc_old;
    longint desc_cycle;

    // flits stored in the block, oldest first, with the cycle at which each was taken
    flit_t flits[$];
    longint taken[$];

    // The oldest held flits were stored when the stream was last disabled. They are dropped by
    // drop_deadline, even if the stream is enabled again first, and the dropped ones are kept to
    // recognise them should they leave.
    int held;
    longint disable_cycle;
    longint drop_deadline;
    int linger;
    flit_t dropped[$];

    // Slot reports from the end of a disable's write until its drop deadline. Some of them may
    // be owed for other causes: reports outstanding at the write (outstanding), flits served by
    // a pick in flight or refused near the write (lost), and flits refused later (refused).
    int sent;
    int reports;
    bit pace_open;
    longint pace_start;
    int pace_held;
    int pace_outstanding;
    int pace_lost;
    int pace_refused;
    longint pace_report[$];

    // link credits: returns taken minus frames sent, never below the block's own count
    longint credits;

    // frames sent
    int frames;
    longint last_header;
    longint round;
    int round_frames;

    function new(int number);
      id = number;
      desc_known = 0;
      desc_old_known = 0;
      desc_cycle = -1;
      reset(0);
    endfunction

    function void reset(longint cycle);
      enabled = 0;
      qos = 0;
      weight = 0;
      pace = 0;
      resv = 0;
      ctrl_cycle = cycle;
      resv_cycle.delete();
      resv_value.delete();
      resv_cycle.push_back(cycle);
      resv_value.push_back(0);
      flits.delete();
      taken.delete();
      held = 0;
      disable_cycle = -1;
      drop_deadline = -1;
      linger = 0;
      dropped.delete();
      sent = 0;
      reports = 0;
      pace_open = 0;
      pace_report.delete();
      credits = 0;
      frames = 0;
      last_header = -1;
      round = -1;
      round_frames = 0;
    endfunction

    function void drop_held();
      repeat (held) begin
        dropped.push_back(flits.pop_front());
        void'(taken.pop_front());
      end
      while (dropped.size() > 4 * SLOTS) void'(dropped.pop_front());
      held = 0;
      linger = 0;
    endfunction

    // The j-th drop after a disable comes at least DROP_TURN * (j - 1) cycles after the first.
    // Each report that may have another cause moves the drop that a report stands for by one.
    function string pace_fault();
      int others = pace_outstanding + pace_lost + pace_refused;
      foreach (pace_report[i]) begin
        int drop = i + 1 - others;
        if (drop > pace_held - pace_lost) break;
        if (drop > 1 && pace_report[i] < pace_start + DROP_TURN * (drop - 1) - DROP_ALLOWANCE)
          return $sformatf("stream %0d returned slot credit %0d after its disable with %0d flits held %0d cycles after the write, and a drop every %0d cycles allows it from %0d",
                           id, i + 1, pace_held, pace_report[i] - pace_start, DROP_TURN, DROP_TURN * (drop - 1) - DROP_ALLOWANCE);
      end
      return "";
    endfunction

    function bit was_dropped(flit_t payload);
      foreach (dropped[i]) if (dropped[i] == payload) return 1;
      return 0;
    endfunction

    // RESV that the round starting at start loaded, or -1 when a write lies too close to call
    function int resv_at(longint start);
      int value = 0;
      foreach (resv_cycle[i]) begin
        if (resv_cycle[i] < start) value = resv_value[i];
        else if (resv_cycle[i] < start + FIRST_PICK + APPLY_LATENCY) return -1;
      end
      return value;
    endfunction
  endclass

  class txs_model;
    txs_stream streams[STREAMS];
    flit_t control[$];
    longint control_cycle[$];

    bit live;
    longint live_cycle;
    longint stall_cycle;
    int frames;
    int discards;
    int discard_slack;
    bit [2:0] err;
    int errors;
    int error_limit;
    int lingering;

    function new();
      foreach (streams[s]) streams[s] = new(s);
      error_limit = 20;
      errors = 0;
      core_reset(0);
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    // core reset or memory BIST entry
    function void core_reset(longint cycle);
      foreach (streams[s]) streams[s].reset(cycle);
      control.delete();
      control_cycle.delete();
      live = 0;
      live_cycle = -1;
      stall_cycle = -1;
      frames = 0;
      discards = 0;
      discard_slack = 0;
      err = '0;
      lingering = 0;
    endfunction

    // a BIST run overwrites the descriptor memory
    function void forget_descriptors();
      foreach (streams[s]) begin
        streams[s].desc_known = 0;
        streams[s].desc_old_known = 0;
        streams[s].desc_cycle = -1;
      end
    endfunction

    function void core_live(longint cycle);
      live = 1;
      live_cycle = cycle;
    endfunction

    function void egress_stall(longint cycle);
      stall_cycle = cycle;
    endfunction

    // register writes, at the cycle at which their data phase ended
    function void write_ctrl(int s, logic [31:0] value, longint cycle);
      txs_stream st = streams[s];
      bit was_enabled = st.enabled;
      if (!valid_stream(s)) return;
      st.enabled = value[0];
      st.qos = value[1];
      st.weight = int'(value[15:8]);
      st.pace = int'(value[23:16]);
      st.ctrl_cycle = cycle;
      // A flit taken shortly before the write ended may reach the slice after the disable, and
      // is then discarded and counted as one that arrived for a disabled stream.
      if (was_enabled && !st.enabled) begin
        int near = 0;
        foreach (st.taken[i]) if (st.taken[i] > cycle - APPLY_LATENCY - INGRESS_LATENCY) near++;
        discard_slack += near;

        // A disable before the last deadline continues the pace of the earlier one, because
        // the drops go on at the stream's turn.
        if (!st.pace_open) begin
          st.pace_open = 1;
          st.pace_start = cycle;
          st.pace_held = st.flits.size();
          st.pace_outstanding = st.sent - st.reports - st.flits.size();
          if (st.pace_outstanding < 0) st.pace_outstanding = 0;
          st.pace_lost = 0;
          st.pace_refused = 0;
          st.pace_report.delete();
        end
        st.pace_lost += near;

        st.held = st.flits.size();
        st.disable_cycle = cycle;
        st.drop_deadline = cycle + PICK_LATENCY + DROP_TURN * st.held;
        st.linger = DISABLE_LINGER;
        lingering++;
      end
    endfunction

    function void write_resv(int s, logic [31:0] value, longint cycle);
      if (!valid_stream(s)) return;
      streams[s].resv = int'(value[11:0]);
      streams[s].resv_cycle.push_back(cycle);
      streams[s].resv_value.push_back(int'(value[11:0]));
    endfunction

    function void write_desc(int s, logic [63:0] value, longint cycle);
      txs_stream st = streams[s];
      st.desc_old_known = st.desc_known;
      st.desc_old = st.desc;
      st.desc_known = 1;
      st.desc = value;
      st.desc_cycle = cycle;
    endfunction

    function logic [31:0] ctrl_value(int s);
      txs_stream st = streams[s];
      return ctrl_word(st.enabled, st.qos, st.weight, st.pace);
    endfunction

    // picks in flight at a disable leave within PICK_LATENCY, and held flits are gone by the deadline
    function void tick(longint cycle);
      if (lingering == 0) return;
      lingering = 0;
      foreach (streams[s]) begin
        txs_stream st = streams[s];
        if (st.disable_cycle < 0) continue;
        if (cycle > st.disable_cycle + PICK_LATENCY) st.linger = 0;
        if (cycle > st.drop_deadline) begin
          if (st.pace_open) begin
            string fault = st.pace_fault();
            if (fault != "") fail(cycle, fault);
            st.pace_open = 0;
            st.pace_report.delete();
          end
          st.drop_held();
          st.disable_cycle = -1;
        end else begin
          lingering++;
        end
      end
    endfunction

    function void host_flit(int s, bit ctrl, flit_t data, bit overfill, longint cycle);
      txs_stream st;
      if (ctrl) begin
        control.push_back(data);
        control_cycle.push_back(cycle);
        return;
      end
      st = streams[s];
      if (!overfill && valid_stream(s)) begin
        st.sent++;
        if (!st.enabled && st.pace_open) st.pace_refused++;
      end
      if (overfill || !valid_stream(s) || !st.enabled) begin
        if (discards < DISCARD_MAX) discards++;
        err[ERR_DISCARD] = 1;
        return;
      end
      st.flits.push_back(data);
      st.taken.push_back(cycle);
    endfunction

    function void slot_report(int s, longint cycle);
      txs_stream st = streams[s];
      st.reports++;
      if (st.pace_open) st.pace_report.push_back(cycle);
    endfunction

    function void credit_return(int s, int count, longint cycle);
      if (valid_stream(s)) begin
        streams[s].credits += count;
      end else begin
        err[ERR_CREDIT_DROP] = 1;
      end
    endfunction

    // DISCARDS may count the flits that met a disable
    function bit discards_match(int value);
      return value >= discards && value <= discards + discard_slack;
    endfunction

    function bit discard_flag_match(bit value);
      return value == err[ERR_DISCARD] || (discards == 0 && discard_slack > 0);
    endfunction

    function int stored(int s);
      return streams[s].flits.size();
    endfunction

    function void check_frame(beat_t beats[FRAME_BEATS], longint header, longint last_stall);
      beat_t head = beats[0];
      flit_t payload = {beats[4], beats[3], beats[2], beats[1]};
      int s;
      txs_stream st;
      bit in_flight;

      if (head[23:8] != 16'(frames))
        fail(header, $sformatf("frame sequence %0d, expected %0d", head[23:8], frames[15:0]));
      if (head[31:24] != 0 || head[255:96] != 0)
        fail(header, "header has nonzero reserved bits");
      if (beats[5] != 0)
        fail(header, "credit slot beat is not zero");
      frames++;

      // control flit
      if (head[7]) begin
        if (head[6:0] != 0 || head[95:32] != 0)
          fail(header, "control header carries a stream number or descriptor");
        if (control.size() == 0) begin
          fail(header, "control frame with no control flit written");
          return;
        end
        if (payload != control[0]) begin
          int found = -1;
          foreach (control[i]) if (payload == control[i] && found < 0) found = i;
          if (found > 0) fail(header, $sformatf("control flit out of order, it is number %0d in the queue", found));
          else fail(header, "control frame payload differs from the oldest control flit");
        end
        void'(control.pop_front());
        void'(control_cycle.pop_front());
        return;
      end

      // stream flit
      s = int'(head[6:0]);
      st = streams[s];
      if (!valid_stream(s)) begin
        fail(header, $sformatf("frame for invalid stream %0d", s));
        return;
      end

      // After a disable only the picks already in flight may serve held flits. The stream is
      // offered again only after its last drop, so any other frame finds every held flit dropped.
      in_flight = st.linger > 0 && st.held > 0 && payload == st.flits[0];
      if (in_flight) begin
        st.linger--;
        st.held--;
        if (st.pace_open) st.pace_lost++;
      end else begin
        if (!st.enabled && st.disable_cycle < 0)
          fail(header, $sformatf("frame for disabled stream %0d", s));
        else if (!st.enabled)
          fail(header, $sformatf("stream %0d sent more frames after its disable than picks in flight", s));
        if (st.held > 0) st.drop_held();
      end

      if ((st.flits.size() == 0 || payload != st.flits[0]) && st.was_dropped(payload)) begin
        fail(header, $sformatf("stream %0d sent a flit that it held at its disable, which must be dropped", s));
        st.credits--;
        return;
      end
      if (st.flits.size() == 0) begin
        fail(header, $sformatf("frame for stream %0d, which holds no flit", s));
        return;
      end
      if (payload != st.flits[0]) begin
        int found = -1;
        foreach (st.flits[i]) if (payload == st.flits[i] && found < 0) found = i;
        if (found > 0) fail(header, $sformatf("stream %0d flit out of order, it is number %0d stored", s, found));
        else fail(header, $sformatf("stream %0d payload differs from its oldest flit", s));
      end
      void'(st.flits.pop_front());
      void'(st.taken.pop_front());

      // link credit
      if (st.credits < 1)
        fail(header, $sformatf("stream %0d sent a frame without a link credit", s));
      st.credits--;

      // descriptor
      if (st.desc_known && head[95:32] != st.desc) begin
        bit early = header < st.desc_cycle + PICK_LATENCY;
        if (!early || (st.desc_old_known && head[95:32] != st.desc_old))
          fail(header, $sformatf("stream %0d header descriptor %h, expected %h", s, head[95:32], st.desc));
      end

      // qos rules, judged only where the configuration was settled before the pick
      if (live && st.qos && st.ctrl_cycle + APPLY_LATENCY + PICK_LATENCY < header) begin
        longint since = header - live_cycle;
        longint round = since / ROUND_CYCLES;
        longint offset = since % ROUND_CYCLES;
        longint start = live_cycle + round * ROUND_CYCLES;

        if (offset >= PICK_LATENCY + FIRST_PICK) begin
          int limit = st.resv_at(start);
          if (st.round != round) begin
            st.round = round;
            st.round_frames = 0;
          end
          if (limit >= 0 && st.round_frames >= limit)
            fail(header, $sformatf("stream %0d sent %0d flits in round %0d with RESV %0d", s, st.round_frames + 1, round, limit));
          st.round_frames++;
        end

        if (st.pace > 1 && st.last_header >= 0 && last_stall < st.last_header - PICK_LATENCY
            && st.ctrl_cycle + APPLY_LATENCY + PICK_LATENCY < st.last_header
            && header - st.last_header < longint'(FRAME_CYCLES * st.pace))
          fail(header, $sformatf("stream %0d with PACE %0d served %0d cycles after its last frame", s, st.pace, header - st.last_header));
      end

      st.frames++;
      st.last_header = header;
    endfunction
  endclass

endpackage

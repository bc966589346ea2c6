module txs_ingress_writer
  import txs_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               reset_request,

  // ingress port
  input  logic                               ing_valid,
  input  logic [BEAT_WIDTH-1:0]              ing_data,
  input  logic [STREAM_BITS-1:0]             ing_stream,
  input  logic [1:0]                         ing_beat,
  output logic                               ing_credit,

  // stream state
  input  logic [STREAMS_PER_SLICE-1:0]       enabled,
  input  logic [STREAMS_PER_SLICE-1:0]       full,
  input  logic [STREAMS_PER_SLICE-1:0]       almost_full,
  input  logic [STREAMS_PER_SLICE-1:0]       slots_full,
  input  logic [STREAMS_PER_SLICE-1:0]       slots_almost_full,
  input  logic [STREAMS_PER_SLICE-1:0][1:0]  tail,

  // payload memory
  input  logic [1:0]                         read_busy,
  input  logic                               read_done_valid,
  input  logic [STREAM_BITS-1:0]             read_done_stream,
  output logic                               write_valid,
  output logic                               write_pair,
  output logic [PAYLOAD_ADDR_WIDTH-1:0]      write_addr,
  output logic [BEAT_WIDTH-1:0]              write_data,

  // slot events
  output logic                               stored_valid,
  output logic                               refused_valid,
  output logic [STREAM_BITS-1:0]             event_stream,
  output logic                               discard_pulse
);

  localparam int ENTRIES = INGRESS_CREDITS;
  localparam int NUMBERS = 2 ** STREAM_BITS;

  logic                                  reset_q;
  logic [ENTRIES-1:0]                    entry_reset;
  logic [ENTRIES-1:0][BEAT_WIDTH-1:0]    entry_data;
  logic [ENTRIES-1:0][STREAM_BITS-1:0]   entry_stream;
  logic [ENTRIES-1:0][1:0]               entry_beat;
  logic [ENTRIES-1:0]                    write_select_q;
  logic [ENTRIES-1:0]                    decide_select_q;
  logic [3:0]                            undecided_q;
  logic                                  flit_discard_q;
  logic [1:0]                            flit_slot_q;
  logic                                  store_pending_q;
  logic                                  stored_seen_q;
  logic [1:0][STREAM_BITS-1:0]           flit_stream_q;
  logic [1:0]                            flit_count_q;
  logic                                  lookup_fresh_q;
  logic [STREAM_BITS-1:0]                lookup_stream_q;
  logic                                  lookup_enabled_q;
  logic                                  lookup_full_q;
  logic                                  lookup_almost_full_q;
  logic                                  lookup_slots_full_q;
  logic                                  lookup_slots_almost_full_q;
  logic                                  lookup_done_q;
  logic [1:0]                            lookup_tail_q;
  logic [STREAM_BITS-1:0]                last_stream_q;
  logic [1:0]                            last_slot_q;
  logic                                  hold_q;
  logic [STREAM_BITS-1:0]                hold_stream_q;
  logic                                  stage_valid_q;
  logic [ENTRIES-1:0]                    stage_select_q;
  logic [STREAM_BITS-1:0]                stage_stream_q;
  logic [1:0]                            stage_slot_q;
  logic [1:0]                            stage_beat_q;
  logic                                  stage_discard_q;
  logic                                  ing_credit_q;
  logic                                  stored_valid_q;
  logic                                  refused_valid_q;
  logic [STREAM_BITS-1:0]                event_stream_q;
  logic                                  discard_pulse_q;

  logic [ENTRIES-1:0]                    entry_clk;
  logic [NUMBERS-1:0]                    enabled_any;
  logic [NUMBERS-1:0]                    full_any;
  logic [NUMBERS-1:0]                    almost_full_any;
  logic [NUMBERS-1:0]                    slots_full_any;
  logic [NUMBERS-1:0]                    slots_almost_full_any;
  logic [NUMBERS-1:0][1:0]               tail_any;
  logic [STREAM_BITS-1:0]                head_stream;
  logic [1:0]                            head_beat;
  logic                                  first_beat;
  logic                                  flit_push;
  logic                                  flit_pop;
  logic                                  same_flit_stream;
  logic                                  head_full;
  logic [1:0]                            head_tail;
  logic                                  done_now;
  logic                                  head_reading;
  logic                                  invalid_stream;
  logic                                  refuse;
  logic                                  owe_credit;
  logic                                  discard;
  logic [1:0]                            slot;
  logic                                  issue;
  logic                                  decide;
  logic [BEAT_WIDTH-1:0]                 stage_data;

  // Each entry has its own reset copy, which drives one beat only. The keep
  // attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= reset_request;
  end

  // beat buffer
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_reset_q;
    logic [BEAT_WIDTH-1:0]  data_q;
    logic [STREAM_BITS-1:0] stream_q;
    logic [1:0]             beat_q;

    (* keep *)
    always_ff @(posedge clk) begin
      entry_reset_q <= reset_request;
    end

    assign entry_reset[entry] = entry_reset_q;

    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_reset[entry] || (ing_valid && write_select_q[entry])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_reset_q) begin
        data_q <= '0;
        stream_q <= '0;
        beat_q <= 2'd0;
      end else begin
        data_q <= ing_data;
        stream_q <= ing_stream;
        beat_q <= ing_beat;
      end
    end

    assign entry_data[entry] = data_q;
    assign entry_stream[entry] = stream_q;
    assign entry_beat[entry] = beat_q;
  end

  // oldest beat without a decision
  always_comb begin
    head_stream = '0;
    head_beat = 2'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_stream = head_stream | ({STREAM_BITS{decide_select_q[entry]}} & entry_stream[entry]);
      head_beat = head_beat | ({2{decide_select_q[entry]}} & entry_beat[entry]);
    end
  end

  assign first_beat = head_beat == 2'd0;

  // Each flit in the buffer whose beat 0 has no decision yet is listed
  // here by stream. Eight beats hold at most two such flits.
  assign flit_push = ing_valid && (ing_beat == 2'd0);
  assign flit_pop = decide && first_beat;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      flit_stream_q <= '0;
      flit_count_q <= 2'd0;
    end else begin
      if (flit_pop) begin
        flit_stream_q[0] <= flit_stream_q[1];
      end
      if (flit_push) begin
        flit_stream_q[flit_count_q - 2'(flit_pop)] <= ing_stream;
      end
      flit_count_q <= flit_count_q + 2'(flit_push) - 2'(flit_pop);
    end
  end

  // Local numbers from STREAMS_PER_SLICE up have no engine and look up as
  // disabled and empty.
  assign enabled_any = NUMBERS'(enabled);
  assign full_any = NUMBERS'(full);
  assign almost_full_any = NUMBERS'(almost_full);
  assign slots_full_any = NUMBERS'(slots_full);
  assign slots_almost_full_any = NUMBERS'(slots_almost_full);
  assign tail_any = (2 * NUMBERS)'(tail);

  // The engines are spread over the slice, so the state of the next
  // flit's stream is looked up one cycle ahead of its beat 0 decision. A
  // read that ends in that cycle is not in the looked-up state yet and is
  // noted beside it.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lookup_fresh_q <= 1'b0;
      lookup_stream_q <= '0;
      lookup_enabled_q <= 1'b0;
      lookup_full_q <= 1'b0;
      lookup_almost_full_q <= 1'b0;
      lookup_slots_full_q <= 1'b0;
      lookup_slots_almost_full_q <= 1'b0;
      lookup_done_q <= 1'b0;
      lookup_tail_q <= 2'd0;
    end else begin
      lookup_fresh_q <= (flit_count_q != 2'd0) && !flit_pop;
      lookup_stream_q <= flit_stream_q[0];
      lookup_enabled_q <= enabled_any[flit_stream_q[0]];
      lookup_full_q <= full_any[flit_stream_q[0]];
      lookup_almost_full_q <= almost_full_any[flit_stream_q[0]];
      lookup_slots_full_q <= slots_full_any[flit_stream_q[0]];
      lookup_slots_almost_full_q <= slots_almost_full_any[flit_stream_q[0]];
      lookup_done_q <= read_done_valid && (read_done_stream == flit_stream_q[0]);
      lookup_tail_q <= tail_any[flit_stream_q[0]];
    end
  end

  // The lookup sees a stored flit two edges after its beat 3 is decided.
  // Until then a flit of the same stream behind it takes the next slot
  // from here.
  assign same_flit_stream = store_pending_q && (last_stream_q == lookup_stream_q);
  assign head_full = lookup_full_q || (same_flit_stream && lookup_almost_full_q);
  assign head_tail = same_flit_stream ? last_slot_q + 2'd1 : lookup_tail_q;

  // The slot credit of a served flit goes back before its read, so a
  // refill can target a slot that is still being read. That is the case
  // when the stream's stored, unread and pending flits fill all four
  // slots, less the reads that ended since the lookup.
  assign done_now = read_done_valid && (read_done_stream == lookup_stream_q);

  always_comb begin
    if (lookup_done_q || done_now) begin
      head_reading = same_flit_stream && lookup_slots_full_q && !(lookup_done_q && done_now);
    end else begin
      head_reading = lookup_slots_full_q || (same_flit_stream && lookup_slots_almost_full_q);
    end
  end

  // flit decision, taken at beat 0 and held for beats 1 to 3
  assign invalid_stream = {1'b0, lookup_stream_q} >= (STREAM_BITS + 1)'(STREAMS_PER_SLICE);
  assign refuse = invalid_stream || head_full || !lookup_enabled_q;
  assign owe_credit = !invalid_stream && !head_full && !lookup_enabled_q;
  assign discard = first_beat ? refuse : flit_discard_q;
  assign slot = first_beat ? head_tail : flit_slot_q;

  // A read owns its bank pair, so a write to that pair waits in the stage.
  // A refill also waits there until the read of its slot has ended.
  assign issue = stage_valid_q && (stage_discard_q || (!read_busy[stage_beat_q[0]] && !hold_q));
  assign decide = (undecided_q != 4'd0) && (!stage_valid_q || issue) && (!first_beat || lookup_fresh_q);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_select_q <= ENTRIES'(1);
      decide_select_q <= ENTRIES'(1);
      undecided_q <= 4'd0;
      flit_discard_q <= 1'b0;
      flit_slot_q <= 2'd0;
      store_pending_q <= 1'b0;
      stored_seen_q <= 1'b0;
      last_stream_q <= '0;
      last_slot_q <= 2'd0;
    end else begin
      if (ing_valid) begin
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      end
      if (decide) begin
        decide_select_q <= {decide_select_q[ENTRIES-2:0], decide_select_q[ENTRIES-1]};
      end
      undecided_q <= undecided_q + 4'(ing_valid) - 4'(decide);
      if (decide && first_beat) begin
        flit_discard_q <= refuse;
        flit_slot_q <= head_tail;
      end
      if (decide && !discard && (head_beat == 2'd3)) begin
        store_pending_q <= 1'b1;
        last_stream_q <= head_stream;
        last_slot_q <= slot;
      end else if (stored_seen_q) begin
        store_pending_q <= 1'b0;
      end
      stored_seen_q <= stored_valid_q;
    end
  end

  // Reads of one stream end in service order, so the next one to end for
  // the held stream frees the slot of the refill.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      hold_q <= 1'b0;
      hold_stream_q <= '0;
    end else if (decide && first_beat) begin
      hold_q <= !refuse && head_reading;
      hold_stream_q <= lookup_stream_q;
    end else if (read_done_valid && (read_done_stream == hold_stream_q)) begin
      hold_q <= 1'b0;
    end
  end

  // write stage, one beat with its decision
  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid_q <= 1'b0;
      stage_select_q <= '0;
      stage_stream_q <= '0;
      stage_slot_q <= 2'd0;
      stage_beat_q <= 2'd0;
      stage_discard_q <= 1'b0;
    end else if (decide) begin
      stage_valid_q <= 1'b1;
      stage_select_q <= decide_select_q;
      stage_stream_q <= head_stream;
      stage_slot_q <= slot;
      stage_beat_q <= head_beat;
      stage_discard_q <= discard;
    end else if (issue) begin
      stage_valid_q <= 1'b0;
    end
  end

  // Slot events come from the decision rather than the write. A stored flit
  // is counted while its beat 3 may still wait for its bank pair, which
  // ends long before the flit can be picked and read.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ing_credit_q <= 1'b0;
      stored_valid_q <= 1'b0;
      refused_valid_q <= 1'b0;
      event_stream_q <= '0;
      discard_pulse_q <= 1'b0;
    end else begin
      ing_credit_q <= issue;
      stored_valid_q <= decide && !discard && (head_beat == 2'd3);
      refused_valid_q <= decide && first_beat && owe_credit;
      event_stream_q <= head_stream;
      discard_pulse_q <= decide && first_beat && refuse;
    end
  end

  // payload memory write
  always_comb begin
    stage_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      stage_data = stage_data | ({BEAT_WIDTH{stage_select_q[entry]}} & entry_data[entry]);
    end
  end

  assign write_valid = issue && !stage_discard_q;
  assign write_pair = stage_beat_q[0];
  assign write_addr = {stage_stream_q, stage_slot_q, stage_beat_q[1]};
  assign write_data = stage_data;

  assign ing_credit = ing_credit_q;
  assign stored_valid = stored_valid_q;
  assign refused_valid = refused_valid_q;
  assign event_stream = event_stream_q;
  assign discard_pulse = discard_pulse_q;

endmodule

`timescale 1ns/1ps

module txs_mbist_status_unit;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam real TCK_PERIOD = 20.0;
  localparam int RUN_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int SHORT_RESET_CYCLES = 12;

  localparam int PHASES = 8;
  localparam int CAPTURES = 4;
  localparam int PATTERNS = 7;

  localparam int CAUSE_SHORT_RESET = 0;
  localparam int CAUSE_HELD_RESET = 1;
  localparam int CAUSE_ABORT = 2;
  localparam int CAUSE_RESTART = 3;

  logic             core_clk;
  logic             core_rst_n;
  logic             tck;
  logic             trst_n;
  logic             tms;
  logic             tdi;
  logic             tdo;
  logic [1:0]       mbist_ctrl;
  logic             bist_mode;
  logic             bist_start;
  logic [3:0]       slice_done;
  logic [3:0][3:0]  slice_fail;
  logic             desc_done;
  logic             desc_fail;
  logic             queue_done;
  logic             queue_fail;
  logic             mbist_done;
  logic [17:0]      mbist_fail;

  int errors;
  logic [17:0] run_fail;
  logic        abort;
  logic        restart;
  int          run_count;
  realtime     done_fall_time;

  // clocks, core_clk edges at 0.3 ns + n * 1.111 ns
  initial begin
    core_clk = 0;
    #0.3;
    forever begin
      core_clk = 1;
      #0.556;
      core_clk = 0;
      #0.555;
    end
  end

  initial begin
    tck = 0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // MODE into core_clk, as the reset control does
  txs_sync u_mode_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mbist_ctrl[0]),
    .q     (bist_mode)
  );

  txs_mbist_sequencer u_sequencer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .bist_mode  (bist_mode),
    .start_tck  (mbist_ctrl[1]),
    .bist_start (bist_start),
    .slice_done (slice_done),
    .slice_fail (slice_fail),
    .desc_done  (desc_done),
    .desc_fail  (desc_fail),
    .queue_done (queue_done),
    .queue_fail (queue_fail),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

  txs_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .mbist_ctrl (mbist_ctrl),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // stand-in for the six March controllers, ending each run with run_fail
  always @(posedge core_clk) begin
    if (!core_rst_n || !bist_mode || abort || restart || bist_start) begin
      run_count <= (core_rst_n && bist_mode && !abort) ? RUN_CYCLES : 0;
      {slice_done, slice_fail, desc_done, desc_fail, queue_done, queue_fail} <= '0;
    end else if (run_count == 1) begin
      run_count <= 0;
      slice_done <= '1;
      slice_fail <= run_fail[15:0];
      desc_done <= 1'b1;
      desc_fail <= run_fail[16];
      queue_done <= 1'b1;
      queue_fail <= run_fail[17];
    end else if (run_count > 0) begin
      run_count <= run_count - 1;
    end
  end

  always @(negedge mbist_done) done_fall_time = $realtime;

  function automatic void fail(string message);
    $display("unit fail: %s", message);
    errors++;
  endfunction

  function automatic logic [17:0] pattern(int index);
    case (index % PATTERNS)
      0: return 18'h00000;
      1: return 18'h00001;
      2: return 18'h08000;
      3: return 18'h10000;
      4: return 18'h20000;
      5: return 18'h2A5C3;
      default: return 18'h3FFFF;
    endcase
  endfunction

  // Fall times after a tck rising edge. The last four put the core_clk edge that takes
  // the fall close to the next tck edge on either side.
  function automatic real phase_time(int phase);
    case (phase)
      0: return 1.0;
      1: return 5.0;
      2: return 10.0;
      3: return 15.0;
      4: return 17.9;
      5: return 18.7;
      6: return 19.3;
      default: return 19.8;
    endcase
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_SHORT_RESET: return $sformatf("core reset of %0d cycles", SHORT_RESET_CYCLES);
      CAUSE_HELD_RESET: return "held core reset";
      CAUSE_ABORT: return "abort";
      default: return "new start";
    endcase
  endfunction

  // jtag, tms and tdi change on the falling edge and tdo is taken on the rising edge
  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_move(input bit mode);
    bit unused;
    tap_step(mode, 1'b0, unused);
  endtask

  task automatic tap_reset();
    @(negedge tck);
    trst_n = 0;
    tms = 1;
    tdi = 0;
    @(negedge tck);
    trst_n = 1;
    repeat (5) tap_move(1);
    tap_move(0);
  endtask

  // from Run-Test/Idle to Run-Test/Idle, lsb first
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    bit out;
    data_out = '0;
    tap_move(1);
    if (instruction) tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_move(1);
    tap_move(0);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [31:0] unused;
    tap_scan(1, 4, 32'(instruction), unused);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_scan(0, length, data_in, data_out);
  endtask

  // Capture-DR falls on the third rising edge of tck
  task automatic read_status(output logic done, output logic [17:0] fail_bits);
    logic [31:0] data;
    shift_dr(19, '0, data);
    done = data[0];
    fail_bits = data[18:1];
  endtask

  task automatic wait_done(input string name);
    int cycles;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= TIMEOUT_CYCLES) fail($sformatf("%s: done never rose", name));
    repeat (3) @(posedge tck);
  endtask

  // 1: both resets, MODE, MODE with START, and the status once the run is done
  task automatic finish_run(input logic [17:0] expected, output bit passed);
    logic [31:0] unused;
    logic done;
    logic [17:0] fail_bits;
    int start_errors;

    start_errors = errors;
    core_rst_n = 0;
    abort = 0;
    restart = 0;
    run_fail = expected;
    tap_reset();
    @(negedge core_clk);
    core_rst_n = 1;

    load_ir(IR_MBIST_STATUS);
    read_status(done, fail_bits);
    if (done !== 1'b0 || fail_bits !== '0)
      fail($sformatf("case 1: DONE %b FAIL %h before the run", done, fail_bits));

    load_ir(IR_MBIST_CTRL);
    shift_dr(2, 32'b01, unused);
    shift_dr(2, 32'b11, unused);
    load_ir(IR_MBIST_STATUS);
    wait_done($sformatf("case 1, FAIL %h", expected));
    read_status(done, fail_bits);
    if (done !== 1'b1 || fail_bits !== expected)
      fail($sformatf("case 1: DONE %b FAIL %h after the run, expected DONE 1 FAIL %h", done, fail_bits, expected));
    passed = (errors == start_errors);
  endtask

  // 2 and 3: the core's done falls, and MBIST_STATUS is captured at the tck rising edge
  // numbered capture after the fall
  task automatic fall_and_capture(input int cause, input int phase, input int capture, input int index,
                                  output bit passed, output bit in_window, output bit read_zero);
    logic [17:0] expected;
    logic [17:0] next_expected;
    logic done;
    logic [17:0] fail_bits;
    realtime capture_time;
    realtime fall_time;
    string name;
    bit unused;
    int start_errors;

    start_errors = errors;
    expected = pattern(1 + index % (PATTERNS - 1));
    next_expected = pattern(1 + (index + 1) % (PATTERNS - 1));
    name = $sformatf("case %0d, %s %0.1f ns after a tck edge, capture at edge %0d after it",
                     (cause == CAUSE_SHORT_RESET || cause == CAUSE_HELD_RESET) ? 2 : 3,
                     cause_name(cause), phase_time(phase), capture);
    finish_run(expected, unused);

    @(posedge tck);
    capture_time = $realtime + 5 * TCK_PERIOD;
    fall_time = capture_time - capture * TCK_PERIOD + phase_time(phase);
    done_fall_time = 0;
    fork
      begin
        repeat (2) tap_move(0);
        read_status(done, fail_bits);
      end
      begin
        #(fall_time - $realtime);
        run_fail = next_expected;
        case (cause)
          CAUSE_SHORT_RESET: begin
            core_rst_n = 0;
            repeat (SHORT_RESET_CYCLES) @(posedge core_clk);
            #0.2;
            core_rst_n = 1;
          end
          CAUSE_HELD_RESET: core_rst_n = 0;
          CAUSE_ABORT: abort = 1;
          default: begin
            restart = 1;
            @(posedge core_clk);
            #0.2;
            restart = 0;
          end
        endcase
      end
    join

    if (done_fall_time <= fall_time || done_fall_time >= capture_time + TCK_PERIOD)
      fail($sformatf("%s: core done fell at %0.3f ns, not just after the fall at %0.3f ns",
                     name, done_fall_time, fall_time));
    in_window = (done === 1'b1 && done_fall_time < capture_time);
    read_zero = (done === 1'b0);
    if (!((done === 1'b0 && fail_bits === '0) || (done === 1'b1 && fail_bits === expected)))
      fail($sformatf("%s: DONE %b FAIL %h, expected DONE 0 FAIL 0 or DONE 1 FAIL %h",
                     name, done, fail_bits, expected));

    // a restarted run reports its own bits
    if (cause == CAUSE_SHORT_RESET || cause == CAUSE_RESTART) begin
      wait_done(name);
      read_status(done, fail_bits);
      if (done !== 1'b1 || fail_bits !== next_expected)
        fail($sformatf("%s: DONE %b FAIL %h after the next run, expected DONE 1 FAIL %h",
                       name, done, fail_bits, next_expected));
    end
    passed = (errors == start_errors);
  endtask

  task automatic sweep(input int first_cause, input int last_cause, input int number);
    bit passed;
    bit in_window;
    bit read_zero;
    int runs;
    int failed_runs;
    int window_runs;
    int zero_runs;

    runs = 0;
    failed_runs = 0;
    window_runs = 0;
    zero_runs = 0;
    for (int cause = first_cause; cause <= last_cause; cause++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int capture = 1; capture <= CAPTURES; capture++) begin
          fall_and_capture(cause, phase, capture, runs, passed, in_window, read_zero);
          runs++;
          if (!passed) failed_runs++;
          if (in_window) window_runs++;
          if (read_zero) zero_runs++;
        end
      end
    end
    if (window_runs == 0)
      fail($sformatf("case %0d: no capture fell between the fall of the core's done and the TAP's", number));
    if (failed_runs == 0)
      $display("case %0d: %0d runs read the finished run or DONE 0, %0d of them DONE 1 after the core's done fell, %0d DONE 0",
               number, runs, window_runs, zero_runs);
    else $display("case %0d: failed in %0d of %0d runs, %0d read DONE 1 after the core's done fell",
                  number, failed_runs, runs, window_runs);
  endtask

  initial begin
    bit passed;
    int failed_runs;

    errors = 0;
    core_rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    abort = 0;
    restart = 0;
    run_fail = '0;

    failed_runs = 0;
    for (int index = 0; index < PATTERNS; index++) begin
      finish_run(pattern(index), passed);
      if (!passed) failed_runs++;
    end
    if (failed_runs == 0) $display("case 1: DONE 1 and exactly the FAIL bits of the run in %0d runs", PATTERNS);
    else $display("case 1: failed in %0d of %0d runs", failed_runs, PATTERNS);

    sweep(CAUSE_SHORT_RESET, CAUSE_HELD_RESET, 2);
    sweep(CAUSE_ABORT, CAUSE_RESTART, 3);

    if (errors == 0) begin
      $display("UNIT PASS");
      $finish(0);
    end
    $display("UNIT FAIL %0d errors", errors);
    $fatal(1);
  end

  initial begin
    #2000000;
    fail("watchdog");
    $display("UNIT FAIL %0d errors", errors);
    $fatal(1);
  end

endmodule

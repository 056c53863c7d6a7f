`timescale 1ns/1ps

module rsmp_tb;

  // vector files, written by model/gen_cases.py
  localparam int PLAN_WORDS = 256;
  localparam int EPOCH_BASE = 16;
  localparam int EPOCH_WORDS = 16;
  localparam int MAX_INPUT_BEATS = 32768;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_EXPECTED_BEATS = 32768;

  // plan words of one epoch
  localparam int INPUT_FIRST = 0;
  localparam int INPUT_BEATS = 1;
  localparam int SEGMENT_FIRST = 2;
  localparam int SEGMENT_COUNT = 3;
  localparam int EXPECTED_FIRST = 4;
  localparam int EXPECTED_BEATS = 5;
  localparam int CONFIG_OFFSET = 6;
  localparam int CONFIG_RATIO = 7;
  localparam int CONFIG_RESUME = 8;
  localparam int CONFIG_IDLE = 9;
  localparam int FLAGS = 10;
  localparam int INGEST_DELAY = 11;
  localparam int CUT_BEAT = 12;
  localparam int FIRST_VALID = 13;
  localparam int FIRST_FULL = 14;
  localparam int COMPARED_BEATS = 15;

  // epoch flags
  localparam int NO_UNDERRUN = 1;
  localparam int KEEP_CONFIG = 2;
  localparam int OVERRUN_CASE = 4;
  localparam int NO_OVERRUN = 8;

  // segment control flags
  localparam int CONTROL_CONFIG = 1;
  localparam int CONTROL_LATE = 2;
  localparam int CONTROL_STOPPED = 4;
  localparam int CONTROL_DOUBLE = 8;
  localparam int CONTROL_FILL = 16;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IDLE = 8'h08;
  localparam logic [7:0] REG_OFFSET = 8'h0C;
  localparam logic [7:0] REG_RATIO = 8'h10;
  localparam logic [7:0] REG_RESUME = 8'h14;

  // status bits
  localparam int UNDERRUN = 0;
  localparam int OVERRUN = 1;
  localparam int FIFO_OVF = 2;
  localparam int ING_DROP = 3;
  localparam int SEG_UNDERFLOW = 4;
  localparam int WARMUP_DONE = 8;
  localparam int RESTART_BUSY = 9;
  localparam int CFG_BUSY = 10;
  localparam logic [31:0] STICKY_MASK = 32'h1F;
  localparam logic [31:0] LIVE_MASK = 32'h700;
  localparam logic [31:0] STATUS_MASK = STICKY_MASK | LIVE_MASK;
  localparam logic [7:0] UNLISTED [6] = '{8'h09, 8'h18, 8'h1C, 8'h40, 8'h80, 8'hFC};

  // limits of the bench's own waits
  localparam int REG_TIMEOUT_CYCLES = 400;
  localparam int STOP_TIMEOUT_CYCLES = 2000;
  localparam int BEAT_TIMEOUT_CYCLES = 5000;
  // core cycles for the few beats of a part segment; trj_ready is high with the queue empty
  localparam int PARTIAL_SEGMENT_TIMEOUT = 200;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam int MAX_ERRORS = 12;
  localparam int UPSTREAM_REACTION = 12;
  localparam int STREAM_GAP_LIMIT = 12;
  localparam int RESUME_SLACK = 240;
  localparam int STARVED_GAP = 16;
  localparam int RESET_SWEEP = 8;
  localparam int DROP_SESSIONS = 24;
  localparam int COMPARED_DROP_SESSIONS = 2;
  localparam int JUNK_BEATS = 20;
  localparam int CATCH_WINDOW_EDGES = 6;
  localparam int IDLE_SLACK_CYCLES = 8;
  localparam int RESET_SEEN_CYCLES = 4;
  localparam int REG_HOLD_MAX = 2;
  localparam int SYNC_STAGES = 2;
  localparam int REGISTER_SPACE = 256;

  real core_period_ns = 12.5;
  real ing_period_ns = 10.0;
  real cfg_period_ns = 40.0;
  real reset_min_ns = 320.0;

  logic core_clk = 1'b0;
  logic ing_clk = 1'b0;
  logic cfg_clk = 1'b0;

  logic core_rst_n = 1'b0;
  logic ing_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic clkstop_core_req = 1'b0;
  logic clkstop_core_ack;
  logic clkstop_ing_req = 1'b0;
  logic clkstop_ing_ack;
  logic [63:0] trj_data = 64'h0;
  logic trj_valid = 1'b0;
  logic trj_ready;
  logic [95:0] ing_tdata = 96'h0;
  logic ing_tvalid = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;
  logic [95:0] egr_tdata;
  logic [3:0] egr_tuser;
  logic egr_tvalid;

  rsmp dut (
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clkstop_core_req(clkstop_core_req),
    .clkstop_core_ack(clkstop_core_ack),
    .clkstop_ing_req(clkstop_ing_req),
    .clkstop_ing_ack(clkstop_ing_ack),
    .core_clk(core_clk),
    .ing_clk(ing_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .ing_rst_n(ing_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .trj_data(trj_data),
    .trj_valid(trj_valid),
    .trj_ready(trj_ready),
    .ing_tdata(ing_tdata),
    .ing_tvalid(ing_tvalid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .egr_tdata(egr_tdata),
    .egr_tuser(egr_tuser),
    .egr_tvalid(egr_tvalid)
  );

  string test_name = "workload";
  logic [31:0] plan [PLAN_WORDS];
  logic [95:0] input_beats [MAX_INPUT_BEATS];
  logic [63:0] segment_beats [3 * MAX_SEGMENTS];
  logic [31:0] controls [4 * MAX_SEGMENTS];
  logic [99:0] expected [MAX_EXPECTED_BEATS];
  logic [31:0] windows [MAX_EXPECTED_BEATS];

  int errors = 0;
  longint core_cycle = 0;
  longint ing_cycle = 0;
  bit monitors_on = 1'b0;

  function automatic logic [31:0] epoch_word(int epoch, int word);
    return plan[EPOCH_BASE + EPOCH_WORDS * epoch + word];
  endfunction

  function automatic bit epoch_flag(int epoch, int flag);
    return (epoch_word(epoch, FLAGS) & flag) != 0;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
    end
    $finish;
  endtask

  always @(errors) begin
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  end

  function automatic real random_ns(real low, real high);
    return low + (high - low) * $urandom_range(0, 10000) / 10000.0;
  endfunction

  // clocks: ing_clk and cfg_clk run a little off their nominal periods, so that their phase
  // against the other clocks sweeps through every value during a run
  localparam real CLOCK_OFFSET_MAX = 0.0025;

  bit clocks_set = 1'b0;

  task automatic set_clocks();
    void'($value$plusargs("period_ns=%f", core_period_ns));
    ing_period_ns = ing_period_ns * (1.0 + random_ns(-CLOCK_OFFSET_MAX, CLOCK_OFFSET_MAX));
    cfg_period_ns = cfg_period_ns * (1.0 + random_ns(-CLOCK_OFFSET_MAX, CLOCK_OFFSET_MAX));
    reset_min_ns = (8.0 * cfg_period_ns > 320.0) ? 8.0 * cfg_period_ns : 320.0;
    clocks_set = 1'b1;
  endtask

  initial begin
    wait (clocks_set);
    #(random_ns(0.0, core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_set);
    #(random_ns(0.0, ing_period_ns));
    forever begin
      #(ing_period_ns / 2.0) ing_clk = ~ing_clk;
    end
  end

  initial begin
    wait (clocks_set);
    #(random_ns(0.0, cfg_period_ns));
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ing_clk) ing_cycle <= ing_cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // clock stop handshakes: a stop is open from the request until the acknowledge falls
  bit core_stop_open = 1'b0;
  bit ing_stop_open = 1'b0;
  int core_ack_rises = 0;
  int ing_ack_rises = 0;

  always @(posedge clkstop_core_req) core_stop_open = 1'b1;
  always @(posedge clkstop_ing_req) ing_stop_open = 1'b1;

  // The acknowledge rises only while the synchronized request is high, and the synchronizer sees a
  // fall of the request at the second or third edge after it. Edges counted with the request low:
  int core_edges_low = 0;
  int ing_edges_low = 0;
  string sweep_case = "";

  // in the withdrawn-stop sweep the upstream follows the pins alone (see the ingest driver)
  bit ing_follow_pins = 1'b0;

  always @(posedge core_clk) core_edges_low = clkstop_core_req ? 0 : core_edges_low + 1;
  always @(posedge ing_clk) ing_edges_low = clkstop_ing_req ? 0 : ing_edges_low + 1;

  always @(posedge clkstop_core_ack) begin
    core_ack_rises++;
    if (monitors_on && !clkstop_core_req && !core_stop_open) fail("clkstop_core_ack rose with no stop requested");
    if (monitors_on && !clkstop_core_req && core_edges_low > SYNC_STAGES + 1) begin
      fail($sformatf("clkstop_core_ack rose %0d core_clk edges after the request fell", core_edges_low));
    end
  end

  always @(negedge clkstop_core_ack) begin
    if (monitors_on && clkstop_core_req) fail("clkstop_core_ack fell while the request was high");
    if (!clkstop_core_req) core_stop_open = 1'b0;
  end

  // the ingest gate closes after IDLE_CYCLES idle cycles counted from the synchronized request
  real ing_request_ns = 0.0;
  real ing_last_beat_ns = 0.0;
  int idle_setting = 16;

  always @(posedge clkstop_ing_req) ing_request_ns = $realtime;

  always @(posedge ing_clk) begin
    if (ing_tvalid) ing_last_beat_ns = $realtime;
  end

  always @(posedge clkstop_ing_ack) begin
    real quiet_ns;
    real start_ns;
    ing_ack_rises++;
    if (monitors_on && !clkstop_ing_req && !ing_stop_open) fail("clkstop_ing_ack rose with no stop requested");
    if (monitors_on && !clkstop_ing_req && ing_edges_low > SYNC_STAGES + 1) begin
      fail($sformatf("clkstop_ing_ack rose %0d ing_clk edges after the request fell%s", ing_edges_low, sweep_case));
    end
    start_ns = ing_request_ns > ing_last_beat_ns ? ing_request_ns : ing_last_beat_ns;
    quiet_ns = $realtime - ing_last_beat_ns;
    // an upstream that follows the pins may resume before a stop whose fall came too late to be seen
    if (monitors_on && idle_setting > 0 && (clkstop_ing_req || !ing_follow_pins)) begin
      if (quiet_ns < (idle_setting - 0.5) * ing_period_ns) begin
        fail($sformatf("ingest stop acknowledged %0.1f ns after the last beat, IDLE_CYCLES is %0d", quiet_ns,
                       idle_setting));
      end
      if ($realtime - start_ns > (idle_setting + IDLE_SLACK_CYCLES) * ing_period_ns) begin
        fail($sformatf("ingest stop acknowledged %0.1f ns after the request and the last beat, IDLE_CYCLES is %0d",
                       $realtime - start_ns, idle_setting));
      end
    end
  end

  always @(negedge clkstop_ing_ack) begin
    if (monitors_on && clkstop_ing_req) fail("clkstop_ing_ack fell while the request was high");
    if (!clkstop_ing_req) ing_stop_open = 1'b0;
  end

  // ingest driver: the upstream, paced to one beat per core cycle on average
  bit ing_enable = 1'b0;
  int ing_first = 0;
  int ing_beats = 0;
  int ing_sent = 0;
  int ing_stop_at = MAX_INPUT_BEATS;
  real ing_credit = 0.0;
  bit ing_pause_request = 1'b0;
  bit ing_ignore_stops = 1'b0;
  bit ing_starve = 1'b0;
  bit ing_paused = 1'b0;
  bit ing_send_now = 1'b0;
  bit ing_junk = 1'b0;
  int ing_countdown = -1;
  int ing_reaction = -1;
  int ing_parity = -1;
  int ing_idle_run = 0;
  bit ing_stream_beat = 1'b0;

  // the contract pauses the upstream while a request or an acknowledge is high; outside the
  // withdrawn-stop sweep the upstream also stays paused until the acknowledge of a stop has fallen
  wire stop_pins = clkstop_core_req | clkstop_core_ack | clkstop_ing_req | clkstop_ing_ack;
  wire stop_pause = core_stop_open | ing_stop_open | stop_pins;

  // following the pins, a change that the upstream sees takes effect after its pause or resume
  // reaction, counted in ing_clk cycles
  bit ing_pins_seen = 1'b0;
  int ing_pause_reaction = 0;
  int ing_resume_reaction = 0;
  int ing_pins_countdown = -1;

  function automatic int reaction_cycles();
    // one cycle goes to seeing the request, so the beat stream stops within the contract's 12
    if (ing_reaction >= 0) return ing_reaction;
    return $urandom_range(0, UPSTREAM_REACTION - 2);
  endfunction

  // with a fixed reaction the upstream follows the pause request through a delay line, so a
  // resume and the next pause both take effect in full
  logic [31:0] pause_history = 32'h0;

  always @(negedge ing_clk) begin
    bit want_pause;
    bit streaming;
    bit send;
    want_pause = ing_pause_request || (!ing_ignore_stops && (ing_follow_pins ? stop_pins : stop_pause));
    pause_history = {pause_history[30:0], want_pause};
    if (ing_follow_pins) begin
      if (want_pause != ing_pins_seen) begin
        ing_pins_seen = want_pause;
        ing_pins_countdown = want_pause ? ing_pause_reaction : ing_resume_reaction;
      end
      if (ing_pins_countdown == 0 && ing_paused != ing_pins_seen) begin
        ing_paused = ing_pins_seen;
        ing_credit = 0.0;
        ing_send_now = !ing_paused;
      end
      if (ing_pins_countdown > 0) ing_pins_countdown--;
    end else if (ing_reaction >= 0) begin
      if (pause_history[ing_reaction] != ing_paused) begin
        ing_paused = pause_history[ing_reaction];
        ing_credit = 0.0;
        ing_send_now = !ing_paused;
      end
    end else if (want_pause != ing_paused) begin
      if (ing_countdown < 0) begin
        ing_countdown = reaction_cycles();
      end else if (ing_countdown > 0) begin
        ing_countdown--;
      end
      if (ing_countdown == 0 || (want_pause && ing_parity >= 0 && ing_sent % 2 == ing_parity)) begin
        ing_paused = want_pause;
        ing_countdown = -1;
        ing_credit = 0.0;
      end
    end else begin
      ing_countdown = -1;
    end

    streaming = ing_enable && !ing_paused && !ing_starve && ing_sent < ing_beats && ing_sent < ing_stop_at && ing_rst_n;
    send = 1'b0;
    if (streaming) begin
      ing_credit += ing_period_ns;
      if (ing_send_now) begin
        send = 1'b1;
      end else if (ing_credit >= core_period_ns) begin
        send = ($urandom_range(0, 3) != 0) || ing_credit >= 4.0 * core_period_ns;
      end
    end
    ing_stream_beat <= send && !ing_junk;
    if (ing_junk) begin
      // beats outside the epoch's input, sent only while the ingest gate is closed
      ing_tvalid <= 1'b1;
      ing_tdata <= {$urandom, $urandom, $urandom};
    end else if (send) begin
      ing_tvalid <= 1'b1;
      ing_tdata <= input_beats[ing_first + ing_sent];
      ing_sent++;
      ing_credit -= core_period_ns;
      ing_send_now = 1'b0;
      ing_idle_run = 0;
    end else begin
      ing_tvalid <= 1'b0;
      ing_tdata <= {$urandom, $urandom, $urandom};
      if (streaming) ing_idle_run++;
      else ing_idle_run = 0;
      if (ing_idle_run >= STREAM_GAP_LIMIT) fail("bench: the ingest driver left too long a gap");
    end
  end

  // trajectory driver
  bit trj_enable = 1'b0;
  int trj_first = 0;
  int trj_count = 0;
  int trj_segment = 0;
  int trj_beat = 0;
  int trj_gap = 0;
  bit trj_fire = 1'b0;
  int trj_waiting = -1;
  int trj_released = -1;
  int trj_accepted = 0;
  // beats that the driver sends before it stops, -1 for no limit; a limit can end a segment part-way
  int trj_beat_limit = -1;
  int trj_beats_sent = 0;

  function automatic logic [31:0] control_word(int segment, int word);
    return controls[4 * (trj_first + segment) + word];
  endfunction

  always @(negedge core_clk) begin
    bit next_valid;
    next_valid = 1'b0;
    if (!trj_enable) begin
      trj_fire = 1'b0;
    end else begin
      if (trj_fire) begin
        trj_beats_sent++;
        trj_beat++;
        if (trj_beat == 3) begin
          trj_beat = 0;
          trj_segment++;
          trj_accepted++;
        end
        trj_gap = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 3) : 0;
      end
      if (trj_beat_limit >= 0 && trj_beats_sent >= trj_beat_limit) begin
        next_valid = 1'b0;
      end else if (trj_segment < trj_count && trj_beat == 0 && control_word(trj_segment, 0) != 0
          && trj_released != trj_segment) begin
        trj_waiting = trj_segment;
      end else if (trj_segment < trj_count && trj_gap == 0) begin
        next_valid = 1'b1;
      end else if (trj_gap > 0) begin
        trj_gap--;
      end
    end
    trj_valid <= next_valid;
    if (next_valid) begin
      trj_data <= segment_beats[3 * (trj_first + trj_segment) + trj_beat];
    end else begin
      trj_data <= {$urandom, $urandom};
    end
    trj_fire = next_valid && trj_ready;
  end

  // egress scoreboard
  int sb_epoch = -1;
  int sb_first = 0;
  int sb_count = 0;
  int sb_compared = 0;
  int sb_index = 0;
  bit sb_ignore = 1'b0;
  longint sb_last_cycle = 0;
  longint full_first_cycle = -1;
  longint full_last_cycle = -1;
  longint full_samples = 0;
  real full_first_ns = 0.0;
  real full_last_ns = 0.0;
  int full_from = -1;
  bit lag_check_armed = 1'b0;
  int lag_check_min = 0;
  int lag_checks = 0;

  function automatic int count_ones(logic [3:0] flags);
    return int'(flags[0]) + int'(flags[1]) + int'(flags[2]) + int'(flags[3]);
  endfunction

  function automatic void check_beat();
    logic [99:0] want;
    int window;
    int lag;
    for (int k = 0; k < 4; k++) begin
      if (!egr_tuser[k] && egr_tdata[24 * k +: 24] != 24'h0) begin
        fail($sformatf("egress beat %0d of epoch %0d: invalid sample %0d carries data %h", sb_index, sb_epoch, k,
                       egr_tdata[24 * k +: 24]));
      end
    end
    if (sb_epoch < 0) begin
      fail("egress beat before any segment was sent");
      return;
    end
    if (sb_index >= sb_count) begin
      fail($sformatf("egress beat %0d of epoch %0d is one too many (expected %0d beats)", sb_index, sb_epoch, sb_count));
      return;
    end
    want = expected[sb_first + sb_index];
    window = int'(windows[sb_first + sb_index]);
    if (!sb_ignore && sb_index < sb_compared && {egr_tuser, egr_tdata} !== want) begin
      fail($sformatf("egress mismatch, epoch %0d beat %0d: expected tuser %h tdata %h, got tuser %h tdata %h",
                     sb_epoch, sb_index, want[99:96], want[95:0], egr_tuser, egr_tdata));
    end
    if (lag_check_armed && core_cycle - sb_last_cycle > STARVED_GAP) begin
      // the upstream has sent at least W samples, and at most RESUME_SLACK more while the beat flowed out
      lag = 4 * ing_sent - window;
      lag_checks++;
      lag_check_armed = 1'b0;
      $display("resume after a starved hold: beat %0d, window %0d, samples sent %0d, lag %0d", sb_index, window,
               4 * ing_sent, lag);
      if (lag < lag_check_min || lag > lag_check_min + RESUME_SLACK) begin
        fail($sformatf("pointer resumed at a lag of %0d samples, RESUME_LAG is %0d", lag, lag_check_min));
      end
    end
    if (full_from >= 0 && sb_index >= full_from) begin
      if (full_first_cycle < 0) begin
        full_first_cycle = core_cycle;
        full_first_ns = $realtime;
      end
      full_last_cycle = core_cycle;
      full_last_ns = $realtime;
      full_samples += count_ones(egr_tuser);
    end
    sb_index++;
    sb_last_cycle = core_cycle;
  endfunction

  int ing_reset_cycles = 0;

  always @(negedge core_clk) begin
    ing_reset_cycles = ing_rst_n ? 0 : ing_reset_cycles + 1;
    if (monitors_on) begin
      if (ing_reset_cycles > RESET_SEEN_CYCLES && trj_ready) fail("trj_ready high while an ingest reset restarts the channel");
      if (egr_tvalid === 1'b1) check_beat();
      if (egr_tvalid !== 1'b1 && egr_tvalid !== 1'b0) fail("egr_tvalid is unknown");
      if (!core_rst_n && egr_tvalid) fail("egr_tvalid high in core reset");
      if (!core_rst_n && trj_ready) fail("trj_ready high in core reset");
      if (clkstop_core_req && clkstop_core_ack && egr_tvalid) fail("egress beat while core_clk is stopped");
      if (clkstop_core_req && clkstop_core_ack && trj_ready) fail("trj_ready high while core_clk is stopped");
    end
  end

  always @(negedge cfg_clk) begin
    if (monitors_on) begin
      if (!reg_ack && reg_rdata != 32'h0) fail("reg_rdata not 0 while reg_ack is low");
      if (!cfg_rst_n && reg_ack) fail("reg_ack high in cfg reset");
    end
  end

  // register port
  bit reg_lock = 1'b0;
  int reg_hold_max = REG_HOLD_MAX;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    while (reg_lock) @(negedge cfg_clk);
    reg_lock = 1'b1;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1) fail($sformatf("time-out: no reg_ack for address %h", address));
    result = reg_rdata;
    if (write && reg_rdata != 32'h0) fail($sformatf("reg_rdata %h not 0 after a write", reg_rdata));
    if (!write && address == REG_STATUS && (result & ~STATUS_MASK) != 0) fail($sformatf("STATUS %h has unlisted bits set", result));
    // the host may keep the request up: the acknowledge and the read data stay until it falls
    repeat ($urandom_range(0, reg_hold_max)) begin
      @(negedge cfg_clk);
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell while reg_req was high, address %h", address));
      if (reg_rdata !== result) fail($sformatf("reg_rdata moved from %h to %h while reg_ack was high", result, reg_rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0) fail($sformatf("time-out: reg_ack stays high for address %h", address));
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== want) fail($sformatf("register %h (%s): expected %h, read %h", address, what, want, got));
  endtask

  task automatic expect_status(input int bit_index, input bit want, input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[bit_index] !== want) begin
      fail($sformatf("STATUS bit %0d (%s): expected %0d, read STATUS %h", bit_index, what, want, status));
    end
  endtask

  task automatic expect_sticky_clear(input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if ((status & STICKY_MASK) != 0) fail($sformatf("sticky bits set %s: STATUS %h", what, status));
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[bit_index] !== 1'b0 && polls < 200);
    if (status[bit_index] !== 1'b0) fail($sformatf("time-out: STATUS %s stays high (%h)", what, status));
  endtask

  task automatic write_config(input int epoch);
    reg_write(REG_OFFSET, epoch_word(epoch, CONFIG_OFFSET));
    reg_write(REG_RATIO, epoch_word(epoch, CONFIG_RATIO));
    reg_write(REG_RESUME, epoch_word(epoch, CONFIG_RESUME));
    reg_write(REG_IDLE, epoch_word(epoch, CONFIG_IDLE));
    wait_status_clear(CFG_BUSY, "CFG_BUSY");
    idle_setting = epoch_word(epoch, CONFIG_IDLE);
  endtask

  // clock stops
  task automatic wait_core_ack(input bit level, input string what);
    int waited;
    waited = 0;
    while (clkstop_core_ack !== level && waited < STOP_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (clkstop_core_ack !== level) fail($sformatf("time-out: clkstop_core_ack never went %0d (%s)", level, what));
  endtask

  task automatic wait_ing_ack(input bit level, input string what);
    int waited;
    waited = 0;
    while (clkstop_ing_ack !== level && waited < STOP_TIMEOUT_CYCLES) begin
      @(negedge ing_clk);
      waited++;
    end
    if (clkstop_ing_ack !== level) fail($sformatf("time-out: clkstop_ing_ack never went %0d (%s)", level, what));
  endtask

  int core_stops = 0;
  int ing_stops = 0;

  // A request that falls before its acknowledge abandons the stop, or, when the synchronizer sees
  // the fall only after the gate has closed, the stop completes and ends at once. The acknowledge
  // can rise up to SYNC_STAGES + 1 edges after the fall, and the monitors fail a later one.
  // Only completed stops are counted.
  task automatic stop_core(input real hold_ns, input bit early_fall);
    int rises;
    #(random_ns(0.0, core_period_ns));
    rises = core_ack_rises;
    clkstop_core_req = 1'b1;
    if (early_fall) begin
      // long enough for the request synchronizer to see it, short of the quiesce
      #(random_ns(1.5 * core_period_ns, 3.0 * core_period_ns));
      clkstop_core_req = 1'b0;
      repeat (SYNC_STAGES + 2) @(posedge core_clk);
      if (core_ack_rises == rises && !clkstop_core_ack) core_stop_open = 1'b0;
    end else begin
      wait_core_ack(1'b1, "stop");
      #(hold_ns);
      clkstop_core_req = 1'b0;
    end
    wait_core_ack(1'b0, "resume");
    if (core_ack_rises != rises) core_stops++;
  endtask

  task automatic stop_ing(input real hold_ns, input bit early_fall);
    int rises;
    #(random_ns(0.0, ing_period_ns));
    rises = ing_ack_rises;
    clkstop_ing_req = 1'b1;
    if (early_fall) begin
      #(random_ns(2.0 * ing_period_ns, 6.0 * ing_period_ns));
      clkstop_ing_req = 1'b0;
      repeat (SYNC_STAGES + 2) @(posedge ing_clk);
      if (ing_ack_rises == rises && !clkstop_ing_ack) ing_stop_open = 1'b0;
    end else begin
      wait_ing_ack(1'b1, "stop");
      #(hold_ns);
      clkstop_ing_req = 1'b0;
    end
    wait_ing_ack(1'b0, "resume");
    if (ing_ack_rises != rises) ing_stops++;
  endtask

  // resets
  task automatic pulse_resets(input bit core, input bit ing, input bit cfg, input real length_ns);
    #(random_ns(0.0, cfg_period_ns));
    // the ingest shadow is at its default until the reload after the reset has completed
    if (ing) idle_setting = 0;
    if (core) core_rst_n = 1'b0;
    if (ing) ing_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (ing) ing_rst_n = 1'b1;
    if (cfg) cfg_rst_n = 1'b1;
  endtask

  // epochs: the stream from one restart of the channel to the next
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic pause_ingest();
    ing_pause_request = 1'b1;
    wait_ingest_paused();
  endtask

  task automatic wait_ingest_paused();
    int waited;
    waited = 0;
    while (!ing_paused && waited < 100) begin
      @(posedge ing_clk);
      waited++;
    end
    if (!ing_paused) fail("bench: the ingest driver did not pause");
  endtask

  task automatic stop_drivers();
    @(posedge core_clk);
    trj_enable = 1'b0;
    @(posedge ing_clk);
    ing_enable = 1'b0;
    ing_sent = 0;
    ing_stop_at = MAX_INPUT_BEATS;
  endtask

  task automatic select_epoch(input int epoch);
    sb_epoch = epoch;
    sb_first = epoch_word(epoch, EXPECTED_FIRST);
    sb_count = epoch_word(epoch, EXPECTED_BEATS);
    sb_compared = epoch_flag(epoch, OVERRUN_CASE) ? epoch_word(epoch, COMPARED_BEATS) : sb_count;
    sb_index = 0;
    sb_ignore = 1'b0;
    sb_last_cycle = core_cycle;
  endtask

  task automatic start_ingest(input int epoch);
    @(posedge ing_clk);
    ing_first = epoch_word(epoch, INPUT_FIRST);
    ing_beats = epoch_word(epoch, INPUT_BEATS);
    ing_sent = 0;
    ing_credit = 0.0;
    ing_pause_request = 1'b0;
    ing_enable = 1'b1;
  endtask

  task automatic start_segments(input int epoch);
    @(posedge core_clk);
    trj_first = epoch_word(epoch, SEGMENT_FIRST);
    trj_count = epoch_word(epoch, SEGMENT_COUNT);
    trj_segment = 0;
    trj_beat = 0;
    trj_gap = 0;
    trj_fire = 1'b0;
    trj_waiting = -1;
    trj_released = -1;
    trj_accepted = 0;
    trj_beat_limit = -1;
    trj_beats_sent = 0;
    trj_enable = 1'b1;
  endtask

  // The upstream sends the first beats of one of the epoch's segments and stops part-way through it.
  // The restart that follows must drop those beats, so that the next beat is beat 0 of a segment.
  task automatic send_partial_segment(input int epoch, input int segment, input int beats);
    int waited;
    start_segments(epoch);
    trj_segment = segment;
    trj_beat_limit = beats;
    waited = 0;
    while (trj_beats_sent < beats && waited < PARTIAL_SEGMENT_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (trj_beats_sent != beats) fail($sformatf("bench: %0d of %0d beats of a part segment were taken", trj_beats_sent, beats));
    stop_drivers();
  endtask

  // the channel has restarted: write the epoch's settings unless it keeps them, then send segments
  // and start the ingest stream after the first segment, delayed as the plan says
  task automatic start_epoch(input int epoch, input bit ingest_now);
    select_epoch(epoch);
    if (!epoch_flag(epoch, KEEP_CONFIG)) write_config(epoch);
    if (int'(epoch_word(epoch, INGEST_DELAY)) < 0 && !ingest_now) begin
      // the upstream leads: the history fills for a while before the first segment
      start_ingest(epoch);
      wait_core_cycles(-int'(epoch_word(epoch, INGEST_DELAY)));
      start_segments(epoch);
    end else begin
      start_segments(epoch);
      if (!ingest_now) begin
        fork
          begin
            automatic int own = epoch;
            wait (trj_accepted >= 1 || trj_enable == 1'b0);
            wait_core_cycles(epoch_word(own, INGEST_DELAY));
            if (trj_enable && sb_epoch == own) start_ingest(own);
          end
        join_none
      end
    end
  endtask

  task automatic wait_beats(input int count, input string what);
    longint last;
    int seen;
    last = core_cycle;
    seen = sb_index;
    while (sb_index < count && core_cycle - last < BEAT_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      if (sb_index != seen) begin
        seen = sb_index;
        last = core_cycle;
      end
    end
    if (sb_index < count) begin
      fail($sformatf("time-out: %0d of %0d egress beats of epoch %0d arrived (%s)", sb_index, count, sb_epoch, what));
    end
  endtask

  task automatic finish_epoch(input int epoch);
    wait_beats(sb_count, "end of epoch");
    wait_core_cycles(64);
    $display("epoch %0d: %0d beats compared", epoch, sb_index);
  endtask

  task automatic check_clean_status(input int epoch, input string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (epoch_flag(epoch, NO_UNDERRUN) && status[UNDERRUN]) fail({"UNDERRUN set ", when});
    if (epoch_flag(epoch, NO_OVERRUN) && (status[OVERRUN] || status[FIFO_OVF])) fail({"OVERRUN or FIFO_OVF set ", when});
    if (status[ING_DROP]) fail({"ING_DROP set ", when});
  endtask

  // CTRL.RESTART with the upstream paused, then wait until RESTART_BUSY reads 0
  task automatic restart_channel();
    pause_ingest();
    stop_drivers();
    reg_write(REG_CTRL, 32'h1);
    wait_status_clear(RESTART_BUSY, "RESTART_BUSY");
  endtask

  // segments whose control word asks for a drained queue, late sending or new settings
  task automatic segment_control();
    int segment;
    int drained;
    logic [31:0] flags;
    forever begin
      @(negedge core_clk);
      if (trj_enable && trj_waiting >= 0 && trj_waiting != trj_released) begin
        segment = trj_waiting;
        flags = control_word(segment, 0);
        drained = 0;
        for (int s = 0; s < segment; s++) begin
          logic [63:0] first_beat;
          first_beat = segment_beats[3 * (trj_first + s)];
          drained += int'(first_beat[63:32]);
        end
        if ((flags & CONTROL_FILL) != 0) ing_stop_at = control_word(segment, 1);
        wait_beats(drained, "draining before a controlled segment");
        if ((flags & CONTROL_FILL) != 0) fill_history(control_word(segment, 1), control_word(segment, 2));
        // no upstream traffic while the channel is idle between segments
        if ((flags & CONTROL_CONFIG) != 0) ing_pause_request = 1'b1;
        wait_core_cycles(24 + control_word(segment, 3));
        if ((flags & CONTROL_CONFIG) != 0) change_doppler(flags, control_word(segment, 1), control_word(segment, 2));
        if ((flags & CONTROL_LATE) != 0 && segment > 0) expect_status(SEG_UNDERFLOW, 1'b1, "late segment");
        if ((flags & CONTROL_LATE) != 0 && segment == 0) expect_status(SEG_UNDERFLOW, 1'b0, "first segment after a restart");
        @(posedge core_clk);
        trj_released = segment;
        if ((flags & CONTROL_CONFIG) != 0) ing_pause_request = 1'b0;
        if (segment > 0) begin
          // clear the sticky bit and see that it stays clear while the queue is fed
          reg_write(REG_STATUS, 32'h1 << SEG_UNDERFLOW);
          wait_core_cycles(8);
          if ((flags & CONTROL_LATE) != 0) expect_status(SEG_UNDERFLOW, 1'b0, "after W1C");
        end
      end
    end
  endtask

  // with the pointer held, pops stop at the overrun limit and the FIFO takes exactly its 8 words
  task automatic fill_history(input int beats, input int lost);
    logic [31:0] status;
    longint waited;
    waited = 0;
    while (ing_sent < beats && waited < BEAT_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (ing_sent < beats) fail("bench: the upstream did not reach the fill count");
    wait_core_cycles(64);
    reg_read(REG_STATUS, status);
    if (!status[OVERRUN]) fail($sformatf("OVERRUN not set with the pointer held at the limit, STATUS %h", status));
    if (status[FIFO_OVF]) fail($sformatf("FIFO_OVF set before the FIFO held 8 words, STATUS %h", status));
    @(posedge ing_clk);
    ing_stop_at = beats + lost;
    wait_core_cycles(64);
    if (ing_sent != beats + lost) fail("bench: the upstream did not send the words to be lost");
    expect_status(FIFO_OVF, 1'b1, "a word beyond the 8 that the FIFO holds");
  endtask

  task automatic change_doppler(input logic [31:0] flags, input logic [31:0] offset, input logic [31:0] ratio);
    bit stopped;
    stopped = (flags & CONTROL_STOPPED) != 0;
    if (stopped) begin
      #(random_ns(0.0, core_period_ns));
      clkstop_core_req = 1'b1;
      wait_core_ack(1'b1, "stop for register writes");
    end
    if ((flags & CONTROL_DOUBLE) != 0) begin
      reg_write(REG_OFFSET, ~offset);
      reg_write(REG_RATIO, ratio ^ 32'h5A5A_0000);
    end
    reg_write(REG_OFFSET, offset);
    reg_write(REG_RATIO, ratio);
    if ((flags & CONTROL_DOUBLE) != 0) reg_write(REG_OFFSET, offset);
    // the shadow registers sit on the free-running branch, so the copy completes while stopped
    wait_status_clear(CFG_BUSY, "CFG_BUSY");
    expect_register(REG_OFFSET, offset, "DOPPLER_OFFSET");
    expect_register(REG_RATIO, ratio, "DOPPLER_RATIO");
    if (stopped) begin
      if (!clkstop_core_ack) fail("the core stop ended by itself");
      clkstop_core_req = 1'b0;
      wait_core_ack(1'b0, "resume after register writes");
      core_stops++;
    end
  endtask

  // workload: one long epoch, four samples per core cycle
  task automatic test_workload();
    real rate;
    full_from = epoch_word(0, FIRST_FULL);
    start_epoch(0, 1'b0);
    wait_beats(sb_count - 200, "workload");
    check_clean_status(0, "during the workload");
    expect_status(SEG_UNDERFLOW, 1'b0, "queue kept full");
    expect_status(WARMUP_DONE, 1'b1, "after warm-up");
    finish_epoch(0);
    expect_status(SEG_UNDERFLOW, 1'b1, "segment list ended");
    rate = real'(full_samples) / real'(full_last_cycle - full_first_cycle + 1);
    $display("workload: %0d valid samples from core cycle %0d to %0d", full_samples, full_first_cycle, full_last_cycle);
    $display("FIGURE egress_samples_per_cycle %0.4f", rate);
    $display("FIGURE workload_steady_start_ns %0.1f", full_first_ns);
    $display("FIGURE workload_steady_end_ns %0.1f", full_last_ns);
    if (rate < 4.0) fail($sformatf("throughput %0.4f samples per core cycle, below 4", rate));
  endtask

  task automatic test_segments();
    start_epoch(0, 1'b0);
    finish_epoch(0);
    check_clean_status(0, "after the segment list");
  endtask

  task automatic test_warmup();
    start_epoch(0, 1'b0);
    finish_epoch(0);
    expect_status(WARMUP_DONE, 1'b1, "after the small delay");
    restart_channel();
    expect_status(WARMUP_DONE, 1'b0, "after the restart");
    start_epoch(1, 1'b0);
    wait_beats(epoch_word(1, FIRST_VALID) - 100, "large delay, before the first valid sample");
    expect_status(WARMUP_DONE, 1'b0, "during warm-up at the large delay");
    finish_epoch(1);
    expect_status(WARMUP_DONE, 1'b1, "after the large delay");
    check_clean_status(1, "after the large delay");
    restart_channel();
    start_epoch(2, 1'b0);
    // the pointer reaches input sample 0 and holds until the late ingest fills the history
    wait_beats(epoch_word(2, FIRST_VALID) - 4, "late ingest, invalid beats");
    wait_core_cycles(100);
    if (ing_sent != 0) fail("bench: the late ingest started early");
    expect_status(WARMUP_DONE, 1'b0, "before the late ingest");
    expect_status(UNDERRUN, 1'b0, "a hold before warm-up is no underrun");
    finish_epoch(2);
    expect_status(WARMUP_DONE, 1'b1, "after the late ingest");
  endtask

  task automatic test_maxdelay();
    logic [31:0] status;
    start_epoch(0, 1'b0);
    finish_epoch(0);
    check_clean_status(0, "at the usable maximum delay");
    restart_channel();
    start_epoch(1, 1'b0);
    wait_beats(sb_compared, "beyond the usable delay");
    wait_core_cycles(200);
    reg_read(REG_STATUS, status);
    if (!status[OVERRUN]) fail($sformatf("OVERRUN not set beyond the usable delay, STATUS %h", status));
    restart_channel();
    expect_status(OVERRUN, 1'b0, "a restart clears the sticky bits");
    start_epoch(2, 1'b0);
    finish_epoch(2);
    check_clean_status(2, "after the overrun case");
    restart_channel();
    start_epoch(3, 1'b0);
    finish_epoch(3);
  endtask

  task automatic test_late();
    start_epoch(0, 1'b0);
    finish_epoch(0);
    check_clean_status(0, "after late segments");
  endtask

  // a core stop pauses the upstream too, so none may fall between back-to-back ingest stops
  bit core_stops_held = 1'b0;

  task automatic random_core_stops(input int count, input int early, input int epoch);
    for (int i = 0; i < count && sb_epoch == epoch; i++) begin
      wait_core_cycles($urandom_range(40, 500));
      wait (!core_stops_held);
      stop_core(random_ns(0.0, 800.0), i < early);
    end
  endtask

  task automatic random_ing_stops(input int count, input int early, input int epoch);
    int choice;
    for (int i = 0; i < count && sb_epoch == epoch; i++) begin
      repeat ($urandom_range(40, 600)) @(posedge ing_clk);
      choice = $urandom_range(0, 9);
      ing_parity = choice < 6 ? 1 : (choice < 8 ? 0 : -1);
      stop_ing(random_ns(0.0, 800.0), i < early);
      ing_parity = -1;
    end
  endtask

  // an ingest stop requested 2 cycles after the last one's acknowledge fell, upstream at 12 cycles
  task automatic back_to_back_ing_stops();
    logic [31:0] status;
    int sent;
    core_stops_held = 1'b1;
    wait (!core_stop_open && !clkstop_core_req && !clkstop_core_ack);
    ing_reaction = UPSTREAM_REACTION - 1;
    stop_ing(random_ns(0.0, 300.0), 1'b0);
    sent = ing_sent;
    repeat (2) @(posedge ing_clk);
    stop_ing(random_ns(0.0, 300.0), 1'b0);
    ing_reaction = -1;
    core_stops_held = 1'b0;
    if (ing_sent == sent) fail("bench: no beat was released between the back-to-back stops");
    reg_read(REG_STATUS, status);
    if (status[ING_DROP]) fail("ING_DROP after back-to-back ingest stops");
  endtask

  // withdrawn ingest stops: each request rises just after a beat and falls in one ing_clk cycle of
  // the idle count, up to the cycle before the gate would close, the last two inside the request
  // synchronizer's delay. The upstream pauses at once, resumes after each reaction once request and
  // acknowledge are both low, and pauses after the same reaction if the acknowledge rises.
  localparam int WITHDRAW_REACTIONS = UPSTREAM_REACTION + 1;
  localparam int RESUMED_BEATS = 2;

  int withdrawn_stops = 0;
  int withdrawn_completed = 0;

  task automatic wait_stream_beat(input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge ing_clk);
      waited++;
    end while (!(ing_tvalid && ing_stream_beat) && waited < STOP_TIMEOUT_CYCLES);
    if (!(ing_tvalid && ing_stream_beat)) begin
      fail($sformatf("bench: no ingest beat %s, %0d of %0d beats sent", what, ing_sent, ing_beats));
    end
  endtask

  // ing_clk edges from a request raised just after a beat to the edge that raises the acknowledge
  task automatic held_stop_edges(output int edges);
    wait_stream_beat("before the held stop");
    #(random_ns(0.05 * ing_period_ns, 0.45 * ing_period_ns));
    clkstop_ing_req = 1'b1;
    edges = 0;
    do begin
      @(posedge ing_clk);
      edges++;
      @(negedge ing_clk);
    end while (!clkstop_ing_ack && edges < STOP_TIMEOUT_CYCLES);
    if (!clkstop_ing_ack) fail("time-out: the held ingest stop was not acknowledged");
    clkstop_ing_req = 1'b0;
    wait_ing_ack(1'b0, "held stop");
    ing_stops++;
  endtask

  // the request falls in the first or the second half of the cycle after the edge numbered held
  task automatic withdrawn_stop(input int held, input bit late_half, input int reaction, input int ack_edges);
    int rises;
    int sent;
    ing_pause_reaction = 0;
    ing_resume_reaction = reaction;
    sweep_case = $sformatf(" (IDLE_CYCLES %0d, request fell in the %s half of cycle %0d after it rose, reaction %0d)",
                           idle_setting, late_half ? "second" : "first", held, reaction);
    wait_stream_beat("before a withdrawn stop");
    #(random_ns(0.05 * ing_period_ns, 0.45 * ing_period_ns));
    rises = ing_ack_rises;
    clkstop_ing_req = 1'b1;
    repeat (held) @(posedge ing_clk);
    if (late_half) #(random_ns(0.55 * ing_period_ns, 0.95 * ing_period_ns));
    else #(random_ns(0.05 * ing_period_ns, 0.45 * ing_period_ns));
    clkstop_ing_req = 1'b0;
    // a pause on the acknowledge keeps within the contract's 12 cycles
    ing_pause_reaction = reaction < UPSTREAM_REACTION ? reaction : UPSTREAM_REACTION - 1;
    // a stop that the block still completes has been acknowledged by then
    repeat (ack_edges + 2 - held) @(posedge ing_clk);
    if (clkstop_ing_ack || ing_ack_rises != rises) begin
      withdrawn_completed++;
      wait_ing_ack(1'b0, {"withdrawn stop", sweep_case});
    end
    ing_stop_open = 1'b0;
    sent = ing_sent;
    while (ing_sent < sent + RESUMED_BEATS) wait_stream_beat({"after a withdrawn stop", sweep_case});
    withdrawn_stops++;
    sweep_case = "";
  endtask

  task automatic withdrawn_stop_sweep(input int epoch);
    int ack_edges;
    ing_pins_seen = ing_paused;
    ing_pins_countdown = -1;
    ing_pause_reaction = 0;
    ing_resume_reaction = 0;
    ing_follow_pins = 1'b1;
    held_stop_edges(ack_edges);
    $display("epoch %0d, IDLE_CYCLES %0d: a held ingest stop is acknowledged %0d ing_clk edges after its request",
             epoch, idle_setting, ack_edges);
    // the upstream sees a fall in the first half of a cycle at that cycle's falling edge, and one
    // in the second half a cycle later; both halves inside the synchronizer's delay before the close
    for (int held = 1; held <= ack_edges - 2; held++) begin
      for (int reaction = 0; reaction < WITHDRAW_REACTIONS; reaction++) begin
        if (held > ack_edges - 2 - SYNC_STAGES) begin
          withdrawn_stop(held, 1'b0, reaction, ack_edges);
          withdrawn_stop(held, 1'b1, reaction, ack_edges);
        end else begin
          withdrawn_stop(held, 1'((held + reaction) % 2), reaction, ack_edges);
        end
      end
    end
    ing_follow_pins = 1'b0;
    ing_countdown = -1;
    $display("epoch %0d: %0d of %0d beats sent after the sweep", epoch, ing_sent, ing_beats);
  endtask

  task automatic test_stops();
    logic [31:0] status;
    start_epoch(0, 1'b0);
    wait_beats(200, "start of the stops");
    fork
      random_core_stops(13, 2, 0);
      begin
        random_ing_stops(7, 2, 0);
        back_to_back_ing_stops();
        random_ing_stops(5, 0, 0);
      end
    join
    $display("stops: %0d core stops, %0d ingest stops in epoch 0", core_stops, ing_stops);
    if (core_stops < 10 || ing_stops < 10) fail("fewer than 10 stops of a domain");
    finish_epoch(0);
    check_clean_status(0, "after the stops");

    // core reset during a core stop: the acknowledge follows the request
    pause_ingest();
    clkstop_core_req = 1'b1;
    wait_core_ack(1'b1, "stop before a core reset");
    stop_drivers();
    pulse_resets(1'b1, 1'b0, 1'b0, reset_min_ns);
    wait_core_cycles(40);
    if (!clkstop_core_ack) fail("clkstop_core_ack fell after a core reset with the request high");
    clkstop_core_req = 1'b0;
    wait_core_ack(1'b0, "after the core reset");
    start_epoch(1, 1'b0);
    fork
      random_core_stops(3, 1, 1);
      random_ing_stops(3, 1, 1);
    join
    finish_epoch(1);

    // ingest reset during an ingest stop; IDLE_CYCLES written in the reset reaches the ingest side
    // after it, and the next ingest stops wait for the new count
    pause_ingest();
    clkstop_ing_req = 1'b1;
    wait_ing_ack(1'b1, "stop before an ingest reset");
    stop_drivers();
    fork
      pulse_resets(1'b0, 1'b1, 1'b0, reset_min_ns);
      begin
        @(negedge ing_rst_n);
        reg_hold_max = 0;
        reg_write(REG_IDLE, epoch_word(2, CONFIG_IDLE));
        reg_hold_max = REG_HOLD_MAX;
        if (ing_rst_n) fail("bench: the IDLE_CYCLES write outlasted the ingest reset");
      end
    join
    repeat (40) @(posedge ing_clk);
    if (!clkstop_ing_ack) fail("clkstop_ing_ack fell after an ingest reset with the request high");
    clkstop_ing_req = 1'b0;
    wait_ing_ack(1'b0, "after the ingest reset");
    wait_status_clear(CFG_BUSY, "CFG_BUSY after an ingest reset");
    idle_setting = epoch_word(2, CONFIG_IDLE);
    start_epoch(2, 1'b0);
    random_ing_stops(3, 0, 2);
    finish_epoch(2);

    // stop requests that rise during a domain reset complete after it ends
    pause_ingest();
    stop_drivers();
    fork
      begin
        @(negedge ing_rst_n);
        #(random_ns(1.0, 200.0));
        clkstop_ing_req = 1'b1;
      end
      begin
        @(negedge core_rst_n);
        #(random_ns(1.0, 200.0));
        clkstop_core_req = 1'b1;
      end
      pulse_resets(1'b1, 1'b1, 1'b0, reset_min_ns);
    join
    wait_ing_ack(1'b1, "stop requested in an ingest reset");
    wait_core_ack(1'b1, "stop requested in a core reset");
    #(random_ns(0.0, 200.0));
    clkstop_ing_req = 1'b0;
    clkstop_core_req = 1'b0;
    wait_ing_ack(1'b0, "after a stop in reset");
    wait_core_ack(1'b0, "after a stop in reset");
    // no new write: the ingest side asks for IDLE_CYCLES again after its reset
    wait_status_clear(CFG_BUSY, "CFG_BUSY after the reload");
    idle_setting = epoch_word(3, CONFIG_IDLE);
    start_epoch(3, 1'b0);
    fork
      random_core_stops(2, 0, 3);
      random_ing_stops(2, 1, 3);
    join
    finish_epoch(3);
    reg_read(REG_STATUS, status);
    if (status[ING_DROP] || status[FIFO_OVF]) fail($sformatf("ING_DROP or FIFO_OVF after the stops, STATUS %h", status));

    // withdrawn ingest stops, one epoch for each IDLE_CYCLES value
    for (int epoch = 4; epoch < int'(plan[0]); epoch++) begin
      restart_channel();
      start_epoch(epoch, 1'b0);
      withdrawn_stop_sweep(epoch);
      finish_epoch(epoch);
      check_clean_status(epoch, "after withdrawn ingest stops");
    end
    $display("stops: %0d withdrawn ingest stops, %0d of them acknowledged", withdrawn_stops, withdrawn_completed);
  endtask

  task automatic first_access_after_cfg_reset();
    @(posedge cfg_rst_n);
    expect_register(REG_IDLE, 32'd16, "IDLE_CYCLES in the first cycle after a cfg reset");
  endtask

  task automatic test_resets();
    logic [31:0] status;
    // core reset alone, mid-traffic; trajectory and register port in the first cycle after it
    start_epoch(0, 1'b0);
    wait_beats(epoch_word(0, CUT_BEAT), "core reset point");
    pause_ingest();
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, reset_min_ns);
      begin
        @(negedge core_rst_n);
        stop_drivers();
      end
    join
    fork
      start_epoch(1, 1'b0);
      expect_register(REG_RATIO, epoch_word(1, CONFIG_RATIO), "first access after a core reset");
    join
    wait_beats(epoch_word(1, CUT_BEAT), "ingest reset point");

    // ingest reset alone, mid-traffic; the first beat in the first cycle after it ends
    pause_ingest();
    fork
      pulse_resets(1'b0, 1'b1, 1'b0, reset_min_ns);
      begin
        @(negedge ing_rst_n);
        stop_drivers();
      end
    join
    fork
      start_epoch(2, 1'b1);
      begin
        // start_ingest waits for the second edge, so the beat is presented for the third
        @(posedge ing_clk);
        ing_send_now = 1'b1;
        start_ingest(2);
      end
      expect_register(REG_OFFSET, epoch_word(2, CONFIG_OFFSET), "first access after an ingest reset");
    join

    // cfg reset alone, mid-traffic, while a RESUME_LAG copy may be in flight: the channel runs on
    wait_beats(400, "cfg reset point");
    reg_write(REG_RESUME, 32'd64 + $urandom_range(0, 100));
    fork
      begin
        repeat ($urandom_range(0, 3)) @(posedge cfg_clk);
        pulse_resets(1'b0, 1'b0, 1'b1, reset_min_ns);
      end
      first_access_after_cfg_reset();
    join
    expect_register(REG_RATIO, 32'h0, "DOPPLER_RATIO after a cfg reset");
    reg_read(REG_STATUS, status);
    if ((status & STICKY_MASK) != 0) fail($sformatf("sticky bits set after a cfg reset: %h", status));
    wait_status_clear(CFG_BUSY, "CFG_BUSY after a cfg reset");
    wait_beats(epoch_word(2, CUT_BEAT), "all-resets point");

    // all three together, from mid-traffic
    pause_ingest();
    fork
      pulse_resets(1'b1, 1'b1, 1'b1, reset_min_ns);
      begin
        @(negedge core_rst_n);
        stop_drivers();
      end
    join
    expect_register(REG_IDLE, 32'd16, "IDLE_CYCLES after all resets");
    start_epoch(3, 1'b0);
    wait_beats(epoch_word(3, CUT_BEAT), "core and ingest reset point");

    // core and ingest together: one restart, the core reloads the settings
    pause_ingest();
    fork
      pulse_resets(1'b1, 1'b1, 1'b0, reset_min_ns);
      begin
        @(negedge core_rst_n);
        stop_drivers();
      end
    join
    start_epoch(4, 1'b0);
    finish_epoch(4);
    check_clean_status(4, "after the resets");

    // a cfg reset clears a sticky bit: the ended list has set SEG_UNDERFLOW
    expect_status(SEG_UNDERFLOW, 1'b1, "the segment list ended");
    pulse_resets(1'b0, 1'b0, 1'b1, reset_min_ns);
    expect_sticky_clear("after a cfg reset with SEG_UNDERFLOW set");

    // a core reset in each cfg_clk cycle of a Doppler copy to the core
    for (int step = 0; step < RESET_SWEEP; step++) begin
      automatic int epoch = 5 + step;
      pause_ingest();
      stop_drivers();
      reg_write(REG_OFFSET, epoch_word(epoch, CONFIG_OFFSET));
      reg_write(REG_RATIO, epoch_word(epoch, CONFIG_RATIO));
      repeat (step) @(posedge cfg_clk);
      pulse_resets(1'b1, 1'b0, 1'b0, reset_min_ns);
      // a core reset clears the sticky bits; the previous list's end set SEG_UNDERFLOW
      if (step > 0) expect_sticky_clear("after a core reset with SEG_UNDERFLOW set");
      start_epoch(epoch, 1'b0);
      finish_epoch(epoch);
      expect_status(SEG_UNDERFLOW, 1'b1, "the segment list ended");
    end

    // an ingest reset alone clears the sticky bits too: the last list's end set SEG_UNDERFLOW
    pause_ingest();
    stop_drivers();
    pulse_resets(1'b0, 1'b1, 1'b0, reset_min_ns);
    expect_sticky_clear("after an ingest reset with SEG_UNDERFLOW set");
  endtask

  task automatic register_file_checks();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if ((status & (STICKY_MASK | (32'h1 << WARMUP_DONE) | (32'h1 << RESTART_BUSY))) != 0) begin
      fail($sformatf("STATUS after reset: %h", status));
    end
    expect_register(REG_CTRL, 32'h0, "CTRL reads 0");
    expect_register(REG_IDLE, 32'd16, "IDLE_CYCLES reset value");
    expect_register(REG_OFFSET, 32'h0, "DOPPLER_OFFSET reset value");
    expect_register(REG_RATIO, 32'h0, "DOPPLER_RATIO reset value");
    expect_register(REG_RESUME, 32'd64, "RESUME_LAG reset value");
    reg_write(REG_IDLE, 32'hFFFF_FFFF);
    reg_write(REG_OFFSET, 32'hFFFF_FFFF);
    reg_write(REG_RATIO, 32'hFFFF_FFFF);
    reg_write(REG_RESUME, 32'hFFFF_FFFF);
    expect_register(REG_IDLE, 32'hFF, "IDLE_CYCLES width");
    expect_register(REG_OFFSET, 32'hFFFF_FFFF, "DOPPLER_OFFSET width");
    expect_register(REG_RATIO, 32'hFFFF_FFFF, "DOPPLER_RATIO width");
    expect_register(REG_RESUME, 32'h3FFF, "RESUME_LAG width");
    reg_write(REG_IDLE, 32'h1234_5611);
    reg_write(REG_OFFSET, 32'h89AB_CDEF);
    reg_write(REG_RESUME, 32'hC000_1A2B);
    expect_register(REG_IDLE, 32'h11, "IDLE_CYCLES");
    expect_register(REG_OFFSET, 32'h89AB_CDEF, "DOPPLER_OFFSET");
    expect_register(REG_RESUME, 32'h1A2B, "RESUME_LAG");
    foreach (UNLISTED[i]) begin
      reg_write(UNLISTED[i], 32'hFFFF_FFFF);
      expect_register(UNLISTED[i], 32'h0, "unlisted address");
    end
    expect_register(REG_IDLE, 32'h11, "IDLE_CYCLES after unlisted writes");
    expect_register(REG_OFFSET, 32'h89AB_CDEF, "DOPPLER_OFFSET after unlisted writes");
    busy_after_write(REG_OFFSET, 32'h1357_9BDF, "DOPPLER_OFFSET");
    busy_after_write(REG_RATIO, 32'hFDB9_7531, "DOPPLER_RATIO");
    busy_after_write(REG_RESUME, 32'h0000_2345, "RESUME_LAG");
    busy_after_write(REG_IDLE, 32'h0000_00A5, "IDLE_CYCLES");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_read(REG_STATUS, status);
    if (status[RESTART_BUSY]) fail("CTRL write with bit 0 clear started a restart");
    wait_status_clear(CFG_BUSY, "CFG_BUSY after register checks");
  endtask

  function automatic bit listed_address(logic [7:0] address);
    return address inside {REG_CTRL, REG_STATUS, REG_IDLE, REG_OFFSET, REG_RATIO, REG_RESUME};
  endfunction

  // a copy needs the acknowledge to rise and fall through cfg_clk synchronizers, so the access
  // right after a write finds it pending or in flight
  task automatic busy_after_write(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] status;
    logic [31:0] got;
    reg_hold_max = 0;
    reg_write(address, value);
    reg_read(REG_STATUS, status);
    reg_read(address, got);
    reg_hold_max = REG_HOLD_MAX;
    if (!status[CFG_BUSY]) fail($sformatf("CFG_BUSY low in the access after a write to %s, STATUS %h", what, status));
    if (got !== value) fail($sformatf("%s read back %h during its copy, written %h", what, got, value));
    wait_status_clear(CFG_BUSY, {"CFG_BUSY after a write to ", what});
  endtask

  // every byte address that is not listed reads 0 and ignores writes: no field, W1C, restart or copy
  task automatic register_map_sweep();
    logic [31:0] fields [4];
    logic [31:0] status;
    logic [31:0] got;
    logic [7:0] address;
    reg_read(REG_IDLE, fields[0]);
    reg_read(REG_OFFSET, fields[1]);
    reg_read(REG_RATIO, fields[2]);
    reg_read(REG_RESUME, fields[3]);
    reg_read(REG_STATUS, status);
    if (!status[SEG_UNDERFLOW] || !status[WARMUP_DONE] || status[CFG_BUSY]) begin
      fail($sformatf("bench: the register sweep needs SEG_UNDERFLOW and WARMUP_DONE set, STATUS %h", status));
    end
    for (int index = 0; index < REGISTER_SPACE; index++) begin
      address = 8'(index);
      if (!listed_address(address)) begin
        reg_write(address, 32'hFFFF_FFFF);
        reg_read(REG_STATUS, status);
        if (status[CFG_BUSY] || status[RESTART_BUSY] || !status[SEG_UNDERFLOW]) begin
          fail($sformatf("write to unlisted address %h changed STATUS to %h", address, status));
        end
        reg_read(address, got);
        if (got !== 32'h0) fail($sformatf("unlisted address %h reads %h", address, got));
      end
    end
    expect_register(REG_IDLE, fields[0], "IDLE_CYCLES after the address sweep");
    expect_register(REG_OFFSET, fields[1], "DOPPLER_OFFSET after the address sweep");
    expect_register(REG_RATIO, fields[2], "DOPPLER_RATIO after the address sweep");
    expect_register(REG_RESUME, fields[3], "RESUME_LAG after the address sweep");
    // a restart would have cleared the warm-up flag
    expect_status(WARMUP_DONE, 1'b1, "after the address sweep");
  endtask

  // live bits ignore a W1C; the sticky bit that is not written stays
  task automatic live_bits_ignore_clear();
    logic [31:0] status;
    reg_write(REG_STATUS, ~STICKY_MASK);
    reg_read(REG_STATUS, status);
    if (!status[WARMUP_DONE] || !status[SEG_UNDERFLOW]) fail($sformatf("W1C of the live bits changed STATUS to %h", status));
  endtask

  // edges of cfg_clk from the reset's release, with a read already requested, to reg_ack
  task automatic release_to_ack(input bit bypass, output int edges, output logic [31:0] data);
    while (reg_lock) @(negedge cfg_clk);
    reg_lock = 1'b1;
    @(negedge cfg_clk);
    test_mode = bypass;
    cfg_rst_n = 1'b0;
    reg_we = 1'b0;
    reg_addr = REG_IDLE;
    reg_req = 1'b1;
    #(reset_min_ns);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < REG_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      edges++;
    end
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge cfg_clk);
    test_mode = 1'b0;
    reg_lock = 1'b0;
  endtask

  // the cfg reset is released through two flops, or straight from the port in test mode
  task automatic reset_release_checks();
    int access_edges;
    int release_edges;
    logic [31:0] data;
    while (reg_lock) @(negedge cfg_clk);
    reg_lock = 1'b1;
    @(negedge cfg_clk);
    reg_we = 1'b0;
    reg_addr = REG_IDLE;
    reg_req = 1'b1;
    access_edges = 0;
    while (reg_ack !== 1'b1 && access_edges < REG_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      access_edges++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge cfg_clk);
    reg_lock = 1'b0;
    for (int bypass = 0; bypass < 2; bypass++) begin
      release_to_ack(bypass[0], release_edges, data);
      $display("cfg reset release to reg_ack, test_mode %0d: %0d edges (an access takes %0d)", bypass, release_edges,
               access_edges);
      if (release_edges != access_edges + (bypass ? 0 : SYNC_STAGES)) begin
        fail($sformatf("reg_ack %0d edges after the cfg reset release with test_mode %0d, an access takes %0d",
                       release_edges, bypass, access_edges));
      end
      if (data !== 32'd16) fail($sformatf("IDLE_CYCLES read %h in the first access after a cfg reset", data));
    end
  endtask

  task automatic test_regs();
    register_file_checks();
    start_epoch(0, 1'b0);
    finish_epoch(0);
    check_clean_status(0, "after Doppler changes");
    live_bits_ignore_clear();
    register_map_sweep();

    // writes during a core reset reach the core through the reload
    pause_ingest();
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 6.0 * reset_min_ns);
      begin
        @(negedge core_rst_n);
        stop_drivers();
        reg_write(REG_OFFSET, ~epoch_word(1, CONFIG_OFFSET));
        reg_write(REG_OFFSET, epoch_word(1, CONFIG_OFFSET));
        reg_write(REG_RATIO, epoch_word(1, CONFIG_RATIO));
        if (core_rst_n) fail("bench: the writes outlasted the core reset");
      end
    join
    start_epoch(1, 1'b0);
    finish_epoch(1);
    reset_release_checks();
  endtask

  task automatic test_restart();
    logic [31:0] status;
    start_epoch(0, 1'b0);
    wait_beats(epoch_word(0, CUT_BEAT), "restart point");
    // an odd number of egress beats, and the upstream pauses after an odd number of beats
    while (sb_index % 2 == 0) @(negedge core_clk);
    ing_parity = 1;
    pause_ingest();
    ing_parity = -1;
    if (ing_sent % 2 != 1) fail("bench: the ingest did not pause after an odd beat count");
    stop_drivers();
    // beat 0 of another segment, then the restart: epoch 1 must start from its own beat 0
    send_partial_segment(2, 0, 1);
    reg_write(REG_CTRL, 32'h1);
    wait_status_clear(RESTART_BUSY, "RESTART_BUSY");
    reg_read(REG_STATUS, status);
    if ((status & STICKY_MASK) != 0) fail($sformatf("sticky bits after a restart: %h", status));
    start_epoch(1, 1'b0);
    wait_beats(epoch_word(1, CUT_BEAT), "restart while stopped");

    // CTRL.RESTART while core_clk is stopped, and again while RESTART_BUSY is high, after beats 0
    // and 1 of another segment: epoch 2 must start from its own beat 0
    pause_ingest();
    stop_drivers();
    send_partial_segment(0, 0, 2);
    clkstop_core_req = 1'b1;
    wait_core_ack(1'b1, "stop for a restart");
    reg_write(REG_CTRL, 32'h1);
    repeat (3) begin
      expect_status(RESTART_BUSY, 1'b1, "restart while core_clk is stopped");
      repeat (10) @(posedge cfg_clk);
    end
    reg_write(REG_CTRL, 32'h1);
    clkstop_core_req = 1'b0;
    wait_core_ack(1'b0, "resume for the restart");
    wait_status_clear(RESTART_BUSY, "RESTART_BUSY after the clock runs");
    repeat (4) begin
      repeat (8) @(posedge cfg_clk);
      expect_status(RESTART_BUSY, 1'b0, "the second CTRL.RESTART is ignored");
    end

    // CTRL.RESTART while ing_clk is stopped
    clkstop_ing_req = 1'b1;
    wait_ing_ack(1'b1, "ingest stop for a restart");
    reg_write(REG_CTRL, 32'h1);
    repeat (3) begin
      expect_status(RESTART_BUSY, 1'b1, "restart while ing_clk is stopped");
      repeat (10) @(posedge cfg_clk);
    end
    clkstop_ing_req = 1'b0;
    wait_ing_ack(1'b0, "resume for the restart");
    wait_status_clear(RESTART_BUSY, "RESTART_BUSY after ing_clk runs");
    start_epoch(2, 1'b0);
    finish_epoch(2);
    check_clean_status(2, "after restarts");
  endtask

  task automatic test_errors();
    logic [31:0] status;
    // underrun by starving the ingest, then by a long ingest stop: the pointer waits for RESUME_LAG
    start_epoch(0, 1'b0);
    lag_check_min = epoch_word(0, CONFIG_RESUME);
    wait_beats(700, "before starving");
    @(posedge ing_clk);
    ing_starve = 1'b1;
    lag_check_armed = 1'b1;
    wait_core_cycles(700);
    @(posedge ing_clk);
    ing_starve = 1'b0;
    wait_beats(sb_index + 400, "after starving");
    if (lag_checks != 1) fail("no hold seen after starving the ingest");
    expect_status(UNDERRUN, 1'b1, "after starving");
    reg_write(REG_STATUS, 32'h1 << UNDERRUN);
    expect_status(UNDERRUN, 1'b0, "after W1C");

    lag_check_armed = 1'b1;
    stop_ing(6000.0, 1'b0);
    wait_beats(sb_index + 400, "after a long ingest stop");
    if (lag_checks != 2) fail("no hold seen after a long ingest stop");
    expect_status(UNDERRUN, 1'b1, "after a long ingest stop");
    wait_beats(epoch_word(0, CUT_BEAT), "overflow point");

    // FIFO_OVF: the upstream ignores a core stop
    ing_ignore_stops = 1'b1;
    clkstop_core_req = 1'b1;
    wait_core_ack(1'b1, "stop with the upstream running");
    sb_ignore = 1'b1;
    repeat (40) @(posedge ing_clk);
    expect_status(FIFO_OVF, 1'b1, "upstream ran through a core stop");
    clkstop_core_req = 1'b0;
    wait_core_ack(1'b0, "resume after the overflow");
    ing_ignore_stops = 1'b0;
    pause_ingest();
    wait_core_cycles(40);
    reg_write(REG_STATUS, 32'h1 << FIFO_OVF);
    expect_status(FIFO_OVF, 1'b0, "W1C");
    restart_channel();
    reg_read(REG_STATUS, status);
    if ((status & STICKY_MASK) != 0) fail($sformatf("sticky bits after a restart: %h", status));

    // ING_DROP: the upstream ignores an ingest stop; an event and its W1C together leave the bit set
    start_epoch(1, 1'b0);
    wait_beats(epoch_word(1, CUT_BEAT), "drop point");
    // several stops, so that the drops and the W1C meet at many relative phases
    for (int session = 0; session < DROP_SESSIONS; session++) begin
      clkstop_ing_req = 1'b1;
      wait_ing_ack(1'b1, "stop before drops");
      // the upstream breaks the contract and streams on, past its input, while the gate is closed
      ing_beats = MAX_INPUT_BEATS - ing_first;
      ing_ignore_stops = 1'b1;
      sb_ignore = 1'b1;
      repeat (30) @(posedge ing_clk);
      expect_status(ING_DROP, 1'b1, "beats while the ingest gate is closed");
      // drops arrive several times per cfg_clk cycle, so each W1C meets drops before and after it
      repeat (3) begin
        reg_write(REG_STATUS, 32'h1 << ING_DROP);
        expect_status(ING_DROP, 1'b1, "drops go on through the W1C");
      end
      ing_ignore_stops = 1'b0;
      clkstop_ing_req = 1'b0;
      wait_ing_ack(1'b0, "resume after drops");
      repeat ($urandom_range(5, 40)) @(posedge ing_clk);
    end
    restart_channel();
    reg_read(REG_STATUS, status);
    if ((status & STICKY_MASK) != 0) fail($sformatf("sticky bits after a restart: %h", status));
    start_epoch(2, 1'b0);

    // beats at a closed ingest gate are lost: egress goes on as the model without them
    wait_beats(300, "closed-gate drop point");
    for (int session = 0; session < COMPARED_DROP_SESSIONS; session++) begin
      clkstop_ing_req = 1'b1;
      wait_ing_ack(1'b1, "stop before compared drops");
      // beats at the closed gate are still taken through the third ing_clk edge after the one
      // at which the acknowledge rose (specification, Clock stop)
      repeat (CATCH_WINDOW_EDGES) @(posedge ing_clk);
      ing_junk = 1'b1;
      repeat (JUNK_BEATS) @(posedge ing_clk);
      ing_junk = 1'b0;
      repeat (2) @(posedge ing_clk);
      clkstop_ing_req = 1'b0;
      wait_ing_ack(1'b0, "resume after compared drops");
      expect_status(ING_DROP, 1'b1, "beats at a closed gate, egress compared");
      reg_write(REG_STATUS, 32'h1 << ING_DROP);
      expect_status(ING_DROP, 1'b0, "W1C after the compared drops");
      wait_beats(sb_index + 100, "after compared drops");
    end
    finish_epoch(2);
    check_clean_status(2, "after the error cases");
  endtask

  // the first release after power-up
  task automatic power_up();
    #(reset_min_ns + random_ns(0.0, 100.0));
    fork
      begin
        #(random_ns(0.0, 50.0));
        core_rst_n = 1'b1;
      end
      begin
        #(random_ns(0.0, 50.0));
        ing_rst_n = 1'b1;
      end
      begin
        #(random_ns(0.0, 50.0));
        cfg_rst_n = 1'b1;
      end
    join
    wait_core_cycles(8);
    monitors_on = 1'b1;
  endtask

  initial begin
    string folder;
    int seed;
    void'($value$plusargs("test=%s", test_name));
    // +seed=N gives a run its own stimulus; Verilator's $urandom is one generator for all processes
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "plan.hex"}, plan);
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "segments.hex"}, segment_beats);
    $readmemh({folder, "control.hex"}, controls);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "window.hex"}, windows);
    set_clocks();
    $display("test=%s: %0d epochs, core_clk %0.3f ns, ing_clk %0.4f ns, cfg_clk %0.4f ns", test_name, plan[0],
             core_period_ns, ing_period_ns, cfg_period_ns);
    power_up();
    fork
      segment_control();
    join_none
    case (test_name)
      "workload": test_workload();
      "segments": test_segments();
      "warmup": test_warmup();
      "maxdelay": test_maxdelay();
      "late": test_late();
      "stops": test_stops();
      "resets": test_resets();
      "regs": test_regs();
      "restart": test_restart();
      "errors": test_errors();
      default: fail({"unknown test ", test_name});
    endcase
    $display("test=%s done at %0.1f ns, %0d core cycles", test_name, $realtime, core_cycle);
    finish_run();
  end

endmodule

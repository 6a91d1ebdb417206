// -----------------------------------------------------------------------------
// risley_cpf_tb.sv  Self-checking top-level testbench of Risley-CPF
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module risley_cpf_tb;

  // ===========================================================================
  // Limits and protocol constants
  // ===========================================================================

  localparam int  ENTRIES        = 8192;
  localparam int  MAX_WORDS      = 4096;
  localparam int  MAX_EVENTS     = 1024;
  localparam int  MAX_SEGMENTS   = 64;
  localparam int  MAX_RESETS     = 128;
  localparam real NAV_PERIOD     = 20.0;
  localparam real INFINITY       = 1.0e18;

  // reset timing of the interface
  localparam int  ACT_EDGES      = 2;
  localparam int  SWEEP_CYCLES   = 256;
  localparam int  READY_RISE_MAX = SWEEP_CYCLES + 24;
  localparam int  RESET_PERIODS  = 16;

  // The beat of a record is sampled two core edges after its FIFO write and
  // marks the write. A record written more than three periods of each clock
  // after rst_nav_n rises must be delivered. No period is added for
  // synchronizer resolution, because simulated synchronizers settle at once.
  localparam int  BEAT_EDGES     = 2;
  localparam int  OPEN_PERIODS   = 3;

  // skid buffer (2) + pair being formed (2) + two pairs holding reservations (4)
  localparam int  LOST_BEATS_MAX = 8;

  localparam int  UPDATE_CYCLES_MAX = 32;
  localparam int  DRAIN_CYCLES   = 30000;
  localparam int  QUIET_CYCLES   = 300;
  localparam int  STALL_CYCLES   = 20000;

  // case file kinds
  localparam logic [7:0] KIND_HEADER  = 8'h01;
  localparam logic [7:0] KIND_WORD    = 8'h02;
  localparam logic [7:0] KIND_SEGMENT = 8'h03;
  localparam logic [7:0] KIND_EVENT   = 8'h04;
  localparam logic [7:0] KIND_RECORD  = 8'h05;
  localparam logic [7:0] KIND_BEAT    = 8'h06;
  localparam logic [7:0] KIND_END     = 8'hFF;

  // event codes
  localparam int EV_WAIT_WORDS  = 1;
  localparam int EV_WAIT_MORE   = 2;
  localparam int EV_WAIT_CORE   = 3;
  localparam int EV_WAIT_NAV    = 4;
  localparam int EV_WAIT_WORD0  = 5;
  localparam int EV_WAIT_BEAT   = 6;
  localparam int EV_ASSERT      = 7;
  localparam int EV_RELEASE     = 8;
  localparam int EV_WAIT_NS     = 9;
  localparam int EV_NAV_READY   = 10;
  localparam int EV_WAIT_DRAIN  = 11;
  localparam int EV_MEASURE     = 12;
  localparam int EV_RATE        = 13;
  localparam int EV_MARK_BEATS  = 14;
  localparam int EV_CHECK_BEATS = 15;
  localparam int EV_READY_HIGH  = 16;
  localparam int EV_WAIT_READY  = 17;
  localparam int EV_TEST_MODE   = 18;
  localparam int EV_QUIET       = 19;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  core_period;
  logic clk_core;
  logic clk_nav;

  initial begin
    core_period = 12.219;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The nav clock starts at an unrelated phase and drifts against the core.
  initial begin
    clk_nav = 1'b0;
    #(7.37);
    forever #(NAV_PERIOD / 2.0) clk_nav = ~clk_nav;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        rst_core_n;
  logic        rst_nav_n;
  logic        cor_valid;
  logic        cor_ready;
  logic        cor_config;
  logic [5:0]  cor_channel;
  logic [95:0] cor_data;
  logic        side_valid;
  logic [5:0]  side_channel;
  logic [7:0]  side_cn0;
  logic [1:0]  side_lock;
  logic        nav_valid;
  logic        nav_ready;
  logic [63:0] nav_data;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  risley_cpf dut (
    .clk_core     (clk_core),
    .clk_nav      (clk_nav),
    .rst_core_n   (rst_core_n),
    .rst_nav_n    (rst_nav_n),
    .cor_valid    (cor_valid),
    .cor_ready    (cor_ready),
    .cor_config   (cor_config),
    .cor_channel  (cor_channel),
    .cor_data     (cor_data),
    .side_valid   (side_valid),
    .side_channel (side_channel),
    .side_cn0     (side_cn0),
    .side_lock    (side_lock),
    .nav_valid    (nav_valid),
    .nav_ready    (nav_ready),
    .nav_data     (nav_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Case storage
  // ===========================================================================

  logic [143:0] entries [ENTRIES];

  logic [135:0] words [MAX_WORDS];
  int           word_epoch [MAX_WORDS];
  int           seg_word_first [MAX_SEGMENTS];
  int           seg_word_count [MAX_SEGMENTS];
  int           segments;

  logic [135:0] events [MAX_EVENTS];
  int           event_count;

  logic [127:0] records [MAX_WORDS];
  int           record_seg [MAX_WORDS];
  real          beat_time [MAX_WORDS];
  bit           record_taken [MAX_WORDS];
  int           seg_record_first [MAX_SEGMENTS];
  int           seg_record_count [MAX_SEGMENTS];
  int           record_count;

  logic [15:0]  beats [MAX_WORDS];
  int           beat_total;

  string        test_name;
  string        case_file;
  int           seed;
  int           cycle_limit;
  int unsigned  random_state;

  // ===========================================================================
  // Run state
  // ===========================================================================

  int  errors;
  int  core_cycle;
  int  nav_cycle;
  int  stall_cycles;
  bit  finished;

  // segments follow the core resets
  int  cur_seg;
  int  beat_seg;
  int  seg_words_accepted [MAX_SEGMENTS];
  int  seg_epochs_accepted [MAX_SEGMENTS];
  int  seg_beats_seen [MAX_SEGMENTS];
  int  seg_end_reset [MAX_SEGMENTS];
  int  accept_cycle [MAX_WORDS];
  int  total_words_accepted;
  int  total_epochs_accepted;
  int  seg_switch_cycle;
  int  total_beats;
  int  word0_count;
  int  mark_beats;

  // core reset log; entry 0 is the power-on reset
  int  core_resets;
  real core_assert_time [MAX_RESETS];
  real core_release_time [MAX_RESETS];
  bit  core_both [MAX_RESETS];
  int  core_nav_reset [MAX_RESETS];
  bit  core_in_reset;
  int  core_act_edges;
  int  core_assert_edges;
  int  core_release_edges;
  bit  core_live;
  bit  core_switched;
  bit  beat_switched;
  bit  ready_rise_pending;

  // nav reset log; entry 0 is the power-on reset
  int  nav_resets;
  real nav_assert_time [MAX_RESETS];
  real nav_release_time [MAX_RESETS];
  real nav_act_time [MAX_RESETS];
  bit  nav_in_reset;
  int  nav_assert_edges;
  int  nav_release_edges;
  bit  nav_live;
  bit  nav_acted;

  // correlator driver
  int  drive_index;
  int  drive_gap;
  logic        next_valid;
  logic        next_config;
  logic [5:0]  next_channel;
  logic [95:0] next_data;

  // navigation side
  int  ready_mode;
  int  ready_parameter;
  int  ready_stretch;
  logic next_ready;
  bit  word_phase;
  logic [63:0] word0_data;
  real word0_time;
  bit  previous_waiting;
  logic [63:0] previous_data;
  int  next_record;
  real last_delivery_time;
  int  records_delivered;
  int  records_lost;
  bit  quiet;
  int  quiet_epochs;
  real quiet_time;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real minimum_reset_ns();
    real core_length;
    real nav_length;
    core_length = RESET_PERIODS * core_period;
    nav_length = RESET_PERIODS * NAV_PERIOD;
    return (core_length > nav_length) ? core_length : nav_length;
  endfunction

  // latest beat of a record that nav reset n may discard
  function automatic real nav_open_ns(int n);
    return nav_release_time[n] + OPEN_PERIODS * (NAV_PERIOD + core_period) + BEAT_EDGES * core_period;
  endfunction

  // earliest beat of a record written after the release of nav reset n
  function automatic real nav_fresh_ns(int n);
    return nav_release_time[n] + BEAT_EDGES * core_period;
  endfunction

  // ===========================================================================
  // Case loading
  // ===========================================================================

  task automatic load_case();
    logic [7:0] kind;
    int word_total;
    int epoch_index;

    for (int i = 0; i < ENTRIES; i++)
      entries[i] = '0;
    $readmemh(case_file, entries);

    segments = 1;
    seg_word_first[0] = 0;
    seg_word_count[0] = 0;
    word_total = 0;
    epoch_index = 0;
    event_count = 0;
    record_count = 0;
    beat_total = 0;
    cycle_limit = 0;
    seed = 1;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      seg_record_first[s] = 0;
      seg_record_count[s] = 0;
    end

    for (int i = 0; i < ENTRIES; i++) begin
      kind = entries[i][143:136];
      if (kind == KIND_END || kind == 8'h00)
        break;
      case (kind)
        KIND_HEADER: begin
          cycle_limit = int'(entries[i][127:96]);
          seed = int'(entries[i][95:64]);
        end
        KIND_WORD: begin
          words[word_total] = entries[i][135:0];
          word_epoch[word_total] = entries[i][104] ? -1 : epoch_index;
          if (!entries[i][104])
            epoch_index++;
          word_total++;
          seg_word_count[segments - 1]++;
        end
        KIND_SEGMENT: begin
          seg_word_first[segments] = word_total;
          seg_word_count[segments] = 0;
          segments++;
          epoch_index = 0;
        end
        KIND_EVENT: begin
          events[event_count] = entries[i][135:0];
          event_count++;
        end
        KIND_RECORD: begin
          records[record_count] = entries[i][127:0];
          record_seg[record_count] = int'(entries[i][135:128]);
          if (seg_record_count[record_seg[record_count]] == 0)
            seg_record_first[record_seg[record_count]] = record_count;
          seg_record_count[record_seg[record_count]]++;
          beat_time[record_count] = -1.0;
          record_taken[record_count] = 1'b0;
          record_count++;
        end
        KIND_BEAT: begin
          beats[beat_total] = entries[i][15:0];
          beat_total++;
        end
        default: begin
          fail($sformatf("case file %s: unknown entry %0d", case_file, i));
          break;
        end
      endcase
    end

    if (cycle_limit == 0) begin
      fail($sformatf("case file %s missing or without header", case_file));
      $finish;
    end
    if (beat_total != record_count)
      fail("case file: records and beats differ in number");
  endtask

  // ===========================================================================
  // Record bookkeeping
  // ===========================================================================

  // an expected record exists only once its epoch was accepted
  function automatic bit record_accepted(int g);
    int s;
    s = record_seg[g];
    return s <= cur_seg && (g - seg_record_first[s]) < seg_epochs_accepted[s];
  endfunction

  // A record may be missing only if its segment ended with both resets, if a
  // core reset took its beat (it was never written), or if its beat came no
  // later than the open bound of a nav reset that acted since the last
  // delivery. A core reset alone keeps every record written to the FIFO.
  function automatic bit record_losable(int g, real horizon);
    int s;
    s = record_seg[g];
    if (s < cur_seg && (core_both[seg_end_reset[s]] || beat_time[g] < 0.0))
      return 1;
    return record_nav_losable(g, horizon);
  endfunction

  function automatic bit record_nav_losable(int g, real horizon);
    for (int n = 1; n < nav_resets; n++)
      if (nav_act_time[n] >= last_delivery_time && nav_act_time[n] <= horizon)
        if (beat_time[g] >= 0.0 && beat_time[g] <= nav_open_ns(n))
          return 1;
    return 0;
  endfunction

  // latest nav reset released before a time, 0 for none
  function automatic int nav_reset_before(real at);
    for (int n = nav_resets - 1; n >= 1; n--)
      if (nav_release_time[n] < at)
        return n;
    return 0;
  endfunction

  task automatic lose_record(int g, real horizon, string what);
    int    s;
    int    n;
    string cause;
    s = record_seg[g];
    records_lost++;
    if (record_losable(g, horizon))
      return;

    cause = "";
    if (beat_time[g] >= 0.0) begin
      if (s < cur_seg)
        what = "lost with a core reset alone";
      cause = $sformatf(", beat at %0.1f ns", beat_time[g]);
      n = nav_reset_before(beat_time[g]);
      if (n > 0)
        cause = {cause, $sformatf(", written %0.1f ns after rst_nav_n rose at %0.1f ns",
                                  beat_time[g] - BEAT_EDGES * core_period - nav_release_time[n],
                                  nav_release_time[n])};
    end
    fail($sformatf("record %0d (segment %0d) %s%s: %s", g, s, what, cause, record_text(records[g])));
  endtask

  task automatic check_beat_given(int g);
    if (beat_time[g] < 0.0)
      fail($sformatf("record %0d (segment %0d) delivered without a sideband beat: %s",
                     g, record_seg[g], record_text(records[g])));
  endtask

  // A record delivered after a nav reset acted must have been written after
  // its release, and nothing of a segment survives a reset of both domains.
  function automatic string record_stale(int g, real delivered);
    int  s;
    int  c;
    real mark;
    s = record_seg[g];
    mark = beat_time[g];
    if (s < cur_seg) begin
      c = seg_end_reset[s];
      if (core_both[c] && core_nav_reset[c] > 0 && nav_act_time[core_nav_reset[c]] < delivered)
        return $sformatf("record %0d of segment %0d delivered after both resets", g, s);
    end
    for (int n = nav_resets - 1; n >= 1; n--)
      if (nav_act_time[n] < delivered) begin
        if (mark >= 0.0 && mark < nav_fresh_ns(n))
          return $sformatf("record %0d (beat at %0.1f ns) written before the nav reset released at %0.1f ns",
                           g, mark, nav_release_time[n]);
        break;
      end
    return "";
  endfunction

  function automatic string record_text(logic [127:0] value);
    return $sformatf("ch %0d lock %0d cn0 %0d res %h %h %h | seq %0d end %0d first %0d var %h %h %h",
                     value[127:122], value[121:120], value[119:112], value[111:96], value[95:80],
                     value[79:64], value[63:56], value[49], value[48], value[47:32], value[31:16],
                     value[15:0]);
  endfunction

  // first expected record at or after the next one that starts with word 0
  // (and, when full, ends with word 1)
  function automatic int match_record(logic [63:0] first, logic [63:0] second, bit full);
    int found;
    found = -1;
    for (int g = next_record; g < record_count; g++) begin
      if (!record_accepted(g)) begin
        if (record_seg[g] < cur_seg)
          continue;
        break;
      end
      if (records[g][127:64] == first && (!full || records[g][63:0] == second)) begin
        found = g;
        break;
      end
    end
    return found;
  endfunction

  // first expected record at or after the next one of the same channel and
  // sequence number, to report a wrong record against its own expectation
  function automatic int match_identity(logic [63:0] first, logic [63:0] second);
    for (int g = next_record; g < record_count; g++) begin
      if (!record_accepted(g)) begin
        if (record_seg[g] < cur_seg)
          continue;
        break;
      end
      if (records[g][127:122] == first[63:58] && records[g][63:56] == second[63:56])
        return g;
    end
    return -1;
  endfunction

  task automatic deliver(logic [63:0] first, logic [63:0] second, real at);
    int    g;
    string reason;

    g = match_record(first, second, 1'b1);
    if (g < 0) begin
      g = match_identity(first, second);
      if (g >= 0)
        fail($sformatf("record %0d (segment %0d) differs\n    got      %s\n    expected %s",
                       g, record_seg[g], record_text({first, second}), record_text(records[g])));
      else if (next_record < record_count)
        fail($sformatf("unexpected record\n    got      %s\n    next     %s (record %0d, segment %0d)",
                       record_text({first, second}),
                       record_text(records[next_record]), next_record, record_seg[next_record]));
      else
        fail($sformatf("record with none expected: %s", record_text({first, second})));
      if (g < 0)
        return;
    end

    for (int k = next_record; k < g; k++)
      if (record_accepted(k))
        lose_record(k, at, "lost outside a reset");

    reason = record_stale(g, at);
    if (reason != "")
      fail($sformatf("stale %s", reason));

    // once its segment's beats are closed, a record must have had its beat
    record_taken[g] = 1'b1;
    if (record_seg[g] < beat_seg)
      check_beat_given(g);

    next_record = g + 1;
    records_delivered++;
    last_delivery_time = $realtime;
  endtask

  // ===========================================================================
  // Reset log
  // ===========================================================================

  function automatic void update_both();
    int  c;
    int  n;
    real start;
    real stop;
    c = core_resets - 1;
    n = nav_resets - 1;
    start = (core_assert_time[c] > nav_assert_time[n]) ? core_assert_time[c] : nav_assert_time[n];
    stop = (core_release_time[c] < nav_release_time[n]) ? core_release_time[c] : nav_release_time[n];
    if (stop - start >= minimum_reset_ns() - 0.01) begin
      core_both[c] = 1'b1;
      core_nav_reset[c] = n;
    end
  endfunction

  task automatic assert_reset(int which);
    if ((which & 1) != 0) begin
      rst_core_n = 1'b0;
      core_assert_time[core_resets] = $realtime;
      core_release_time[core_resets] = INFINITY;
      core_both[core_resets] = 1'b0;
      core_nav_reset[core_resets] = -1;
      core_resets++;
      core_in_reset = 1'b1;
      core_act_edges = test_mode ? 0 : ACT_EDGES;
      core_assert_edges = 0;
      core_switched = 1'b0;
      beat_switched = 1'b0;
      ready_rise_pending = 1'b0;
    end
    if ((which & 2) != 0) begin
      rst_nav_n = 1'b0;
      nav_assert_time[nav_resets] = $realtime;
      nav_release_time[nav_resets] = INFINITY;
      nav_act_time[nav_resets] = INFINITY;
      nav_resets++;
      nav_in_reset = 1'b1;
      nav_assert_edges = 0;
      nav_acted = 1'b0;
    end
  endtask

  task automatic release_reset(int which);
    if ((which & 1) != 0 && core_in_reset) begin
      rst_core_n = 1'b1;
      core_release_time[core_resets - 1] = $realtime;
      core_in_reset = 1'b0;
      core_release_edges = 0;
      ready_rise_pending = 1'b1;
    end
    if ((which & 2) != 0 && nav_in_reset) begin
      rst_nav_n = 1'b1;
      nav_release_time[nav_resets - 1] = $realtime;
      nav_in_reset = 1'b0;
      nav_release_edges = 0;
    end
    update_both();
  endtask

  // ===========================================================================
  // Core domain: driver, acceptance, sideband, cor_ready
  // ===========================================================================

  task automatic switch_segment();
    int s;
    s = cur_seg;
    if (s >= 0)
      seg_end_reset[s] = core_resets - 1;
    if (cur_seg + 1 >= segments) begin
      fail("case file has fewer segments than core resets");
    end else begin
      cur_seg++;
    end
    seg_words_accepted[cur_seg] = 0;
    seg_epochs_accepted[cur_seg] = 0;
    seg_beats_seen[cur_seg] = 0;
    seg_switch_cycle = core_cycle;
    drive_index = 0;
    drive_gap = (seg_word_count[cur_seg] > 0) ? int'(words[seg_word_first[cur_seg]][135:120]) : 0;
  endtask

  // A record written in the edge at which the reset acts keeps its beat,
  // which reaches the west-edge register at the third edge and is sampled
  // at the fourth, so beats switch segment two edges after the correlator
  // stream.
  task automatic switch_beats();
    int lost;
    if (beat_seg >= 0) begin
      lost = seg_epochs_accepted[beat_seg] - seg_beats_seen[beat_seg];
      if (lost > LOST_BEATS_MAX)
        fail($sformatf("core reset lost %0d sideband beats of segment %0d, at most %0d are in flight",
                       lost, beat_seg, LOST_BEATS_MAX));
      for (int g = seg_record_first[beat_seg]; g < seg_record_first[beat_seg] + seg_record_count[beat_seg]; g++)
        if (record_taken[g])
          check_beat_given(g);
    end
    beat_seg = cur_seg;
  endtask

  task automatic accept_word();
    int w;
    if (drive_index >= seg_word_count[cur_seg]) begin
      fail("word accepted that the bench never offered");
      return;
    end
    w = seg_word_first[cur_seg] + drive_index;
    if (!words[w][104]) begin
      accept_cycle[seg_epochs_accepted[cur_seg]] = core_cycle;
      seg_epochs_accepted[cur_seg]++;
      total_epochs_accepted++;
    end
    seg_words_accepted[cur_seg]++;
    total_words_accepted++;
    drive_index++;
    if (drive_index < seg_word_count[cur_seg])
      drive_gap = int'(words[w + 1][135:120]);
    stall_cycles = 0;
  endtask

  task automatic check_beat();
    logic [15:0] seen;
    int g;
    int b;
    seen = {side_channel, side_lock, side_cn0};
    if (beat_seg < 0)
      return;
    b = seg_beats_seen[beat_seg];
    if (b >= seg_epochs_accepted[beat_seg]) begin
      fail($sformatf("sideband beat ch %0d lock %0d cn0 %0d with no update due (segment %0d)",
                     side_channel, side_lock, side_cn0, beat_seg));
      return;
    end
    g = seg_record_first[beat_seg] + b;
    if (beats[g] != seen)
      fail($sformatf("sideband beat %0d of segment %0d: got ch %0d lock %0d cn0 %0d, expected ch %0d lock %0d cn0 %0d",
                     b, beat_seg, side_channel, side_lock, side_cn0,
                     beats[g][15:10], beats[g][9:8], beats[g][7:0]));
    beat_time[g] = $realtime;
    seg_beats_seen[beat_seg]++;
    total_beats++;
    stall_cycles = 0;
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    stall_cycles++;
    if (core_in_reset)
      core_assert_edges++;
    else
      core_release_edges++;

    if (core_live) begin
      if ($isunknown({cor_ready, side_valid}))
        fail("cor_ready or side_valid unknown");
      if (side_valid && $isunknown({side_channel, side_cn0, side_lock}))
        fail("sideband fields unknown in a beat");

      // cor_ready in reset and during the sweep
      if (cor_ready && core_in_reset && core_assert_edges > core_act_edges)
        fail($sformatf("cor_ready high %0d core edges after rst_core_n fell%s", core_assert_edges,
                       test_mode ? " in test mode" : ""));
      if (side_valid && core_in_reset && core_assert_edges > core_act_edges + 2)
        fail($sformatf("side_valid high %0d core edges after rst_core_n fell%s", core_assert_edges,
                       test_mode ? " in test mode" : ""));
      if (cor_ready && !core_in_reset && core_release_edges <= SWEEP_CYCLES)
        fail($sformatf("cor_ready high %0d core edges after rst_core_n rose, inside the sweep",
                       core_release_edges));
      if (ready_rise_pending && !core_in_reset) begin
        if (cor_ready) begin
          ready_rise_pending = 1'b0;
          if (!cor_valid && seg_word_count[cur_seg] > 0
              && core_cycle > seg_switch_cycle + int'(words[seg_word_first[cur_seg]][135:120]))
            fail("no word offered in the first cycle of cor_ready after reset");
        end else if (core_release_edges > READY_RISE_MAX) begin
          ready_rise_pending = 1'b0;
          fail($sformatf("cor_ready still low %0d core edges after rst_core_n rose", core_release_edges));
        end
      end

      if (cor_valid && cor_ready)
        accept_word();
      if (side_valid)
        check_beat();
    end

    // the core acts on a reset after two edges
    if (core_in_reset && core_assert_edges == ACT_EDGES && !core_switched) begin
      core_switched = 1'b1;
      core_live = 1'b1;
      switch_segment();
    end
    if (core_in_reset && core_assert_edges == ACT_EDGES + 2 && !beat_switched) begin
      beat_switched = 1'b1;
      switch_beats();
    end

    // next correlator word, with junk on the bus while none is offered
    next_valid = 1'b0;
    next_config = next_random() % 2 == 1;
    next_channel = 6'(next_random());
    next_data = {next_random(), next_random(), next_random()};
    if (core_live && cur_seg >= 0) begin
      if (drive_gap > 0) begin
        drive_gap--;
      end else if (drive_index < seg_word_count[cur_seg]) begin
        next_valid = 1'b1;
        next_config = words[seg_word_first[cur_seg] + drive_index][104];
        next_channel = words[seg_word_first[cur_seg] + drive_index][101:96];
        next_data = words[seg_word_first[cur_seg] + drive_index][95:0];
      end
    end

    if (stall_cycles > STALL_CYCLES && !finished) begin
      fail($sformatf("watchdog: nothing accepted or delivered for %0d core cycles", STALL_CYCLES));
      $finish;
    end
  end

  // inputs change away from the sampling edge
  always @(negedge clk_core) begin
    cor_valid <= next_valid;
    cor_config <= next_config;
    cor_channel <= next_channel;
    cor_data <= next_data;
  end

  // ===========================================================================
  // Navigation domain: nav_ready, delivery, nav_valid
  // ===========================================================================

  task automatic nav_reset_acts();
    int g;
    nav_act_time[nav_resets - 1] = $realtime;

    // a record of which only word 0 was delivered is discarded
    if (word_phase) begin
      g = match_record(word0_data, 64'h0, 1'b0);
      if (g >= 0) begin
        for (int k = next_record; k < g; k++)
          if (record_accepted(k))
            lose_record(k, word0_time, "lost outside a reset");
        next_record = g + 1;
        records_lost++;
      end else begin
        fail($sformatf("word 0 before the nav reset matches no record: %s",
                       record_text({word0_data, 64'h0})));
      end
      word_phase = 1'b0;
    end
  endtask

  always @(posedge clk_nav) begin
    nav_cycle++;
    if (nav_in_reset)
      nav_assert_edges++;
    else
      nav_release_edges++;

    if (nav_live) begin
      if ($isunknown(nav_valid))
        fail("nav_valid unknown");
      if (nav_valid && $isunknown(nav_data))
        fail("nav_data unknown while nav_valid is high");
      if (nav_valid && nav_in_reset && nav_assert_edges > ACT_EDGES)
        fail($sformatf("nav_valid high %0d nav edges after rst_nav_n fell", nav_assert_edges));

      // drained, so nothing may be offered before the next epoch
      if (quiet && total_epochs_accepted != quiet_epochs)
        quiet = 1'b0;
      if (quiet && nav_valid) begin
        fail($sformatf("nav_valid high with the FIFO drained and no epoch accepted since %0.1f ns, nav_data %h",
                       quiet_time, nav_data));
        quiet = 1'b0;
      end

      // a waiting word is held until it transfers
      if (previous_waiting && !nav_in_reset && nav_release_edges > ACT_EDGES + 1) begin
        if (!nav_valid)
          fail("nav_valid fell without a transfer");
        else if (nav_data != previous_data)
          fail("nav_data changed while waiting for nav_ready");
      end

      if (nav_valid && nav_ready) begin
        stall_cycles = 0;
        if (!word_phase) begin
          word0_data = nav_data;
          word0_time = $realtime;
          word_phase = 1'b1;
          word0_count++;
        end else begin
          word_phase = 1'b0;
          deliver(word0_data, nav_data, word0_time);
        end
      end
    end

    if (nav_in_reset && nav_assert_edges == ACT_EDGES && !nav_acted) begin
      nav_acted = 1'b1;
      if (nav_live)
        nav_reset_acts();
      nav_live = 1'b1;
    end

    previous_waiting = nav_live && nav_valid && !nav_ready;
    previous_data = nav_data;

    // next nav_ready
    case (ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = 1'b0;
      2: next_ready = (next_random() % 256) < ready_parameter;
      default: begin
        if (ready_stretch == 0) begin
          next_ready = ~next_ready;
          ready_stretch = 1 + int'(next_random() % ready_parameter);
        end else begin
          ready_stretch--;
        end
      end
    endcase
    if (!nav_live)
      next_ready = 1'b0;
  end

  always @(negedge clk_nav)
    nav_ready <= next_ready;

  // ===========================================================================
  // Events
  // ===========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic run_event(logic [135:0] entry);
    int  code;
    int  a0;
    int  a1;
    int  mark;
    int  start_epochs;
    real rate;

    stall_cycles = 0;
    code = int'(entry[135:128]);
    a0 = int'(entry[127:96]);
    a1 = int'(entry[95:64]);
    case (code)
      EV_WAIT_WORDS: wait (seg_words_accepted[cur_seg] >= a0);
      EV_WAIT_MORE: begin
        mark = total_words_accepted;
        wait (total_words_accepted >= mark + a0);
      end
      EV_WAIT_CORE: wait_core(a0);
      EV_WAIT_NAV: begin
        repeat (a0) @(posedge clk_nav);
        #(a1 * 1.0e-3);
      end
      EV_WAIT_WORD0: begin
        mark = word0_count;
        wait (word0_count != mark);
        repeat (a0) @(posedge clk_nav);
        #(a1 * 1.0e-3);
      end
      EV_WAIT_BEAT: begin
        mark = total_beats;
        wait (total_beats != mark);
        repeat (a0) @(posedge clk_core);
        #(a1 * 1.0e-3);
      end
      EV_ASSERT: assert_reset(a0);
      EV_RELEASE: release_reset(a0);
      EV_WAIT_NS: #((a0 == 0) ? minimum_reset_ns() : real'(a0));
      EV_NAV_READY: begin
        ready_mode = a0;
        ready_parameter = (a1 > 0) ? a1 : 1;
        ready_stretch = 0;
      end
      EV_WAIT_DRAIN: wait_drain();
      EV_MEASURE: begin
        wait (seg_epochs_accepted[cur_seg] > a1);
        rate = real'(accept_cycle[a1] - accept_cycle[a0]) / real'(a1 - a0);
        $display("FIGURE update_cycles %0.2f", rate);
        if (rate > UPDATE_CYCLES_MAX)
          fail($sformatf("update_cycles %0.2f above %0d", rate, UPDATE_CYCLES_MAX));
      end
      EV_RATE: begin
        start_epochs = seg_epochs_accepted[cur_seg];
        wait (seg_epochs_accepted[cur_seg] >= start_epochs + a0);
        rate = real'(accept_cycle[start_epochs + a0 - 1] - accept_cycle[start_epochs]) / real'(a0 - 1);
        $display("recovered rate %0.2f core cycles per update over %0d epochs", rate, a0);
        if (rate > a1)
          fail($sformatf("rate after recovery %0.2f cycles per update, above %0d", rate, a1));
      end
      EV_MARK_BEATS: mark_beats = total_beats;
      EV_CHECK_BEATS: begin
        if (total_beats - mark_beats < a0)
          fail($sformatf("%0d sideband beats during the nav reset, at least %0d expected",
                         total_beats - mark_beats, a0));
      end
      EV_READY_HIGH: begin
        repeat (a0) begin
          @(posedge clk_core);
          if (!cor_ready)
            fail("cor_ready low in an idle block");
        end
      end
      EV_WAIT_READY: wait_ready();
      EV_TEST_MODE: begin
        @(negedge clk_core);
        test_mode = a0[0];
      end
      EV_QUIET: begin
        if (!drained())
          fail("quiet window opened before the segment drained");
        quiet = 1'b1;
        quiet_epochs = total_epochs_accepted;
        quiet_time = $realtime;
      end
      default: fail($sformatf("unknown event code %0d", code));
    endcase
  endtask

  task automatic wait_ready();
    do
      @(posedge clk_core);
    while (!cor_ready);
  endtask

  function automatic bit drained();
    int last;
    if (seg_words_accepted[cur_seg] < seg_word_count[cur_seg])
      return 0;
    if (seg_beats_seen[cur_seg] < seg_epochs_accepted[cur_seg])
      return 0;
    last = seg_record_first[cur_seg] + seg_epochs_accepted[cur_seg];
    if (seg_epochs_accepted[cur_seg] > 0 && next_record < last)
      return 0;
    return 1;
  endfunction

  task automatic wait_drain();
    int waited;
    waited = 0;
    while (!drained() && waited < DRAIN_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (!drained())
      fail($sformatf("not drained after %0d core cycles: words %0d of %0d, beats %0d of %0d, next record %0d of %0d",
                     DRAIN_CYCLES, seg_words_accepted[cur_seg], seg_word_count[cur_seg],
                     seg_beats_seen[cur_seg], seg_epochs_accepted[cur_seg], next_record, record_count));
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    // every variable set here, because gate-level runs start from random values
    errors = 0;
    core_cycle = 0;
    nav_cycle = 0;
    stall_cycles = 0;
    finished = 1'b0;
    cur_seg = -1;
    beat_seg = -1;
    total_words_accepted = 0;
    total_epochs_accepted = 0;
    seg_switch_cycle = 0;
    total_beats = 0;
    word0_count = 0;
    mark_beats = 0;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      seg_words_accepted[s] = 0;
      seg_epochs_accepted[s] = 0;
      seg_beats_seen[s] = 0;
      seg_end_reset[s] = 0;
    end
    core_resets = 0;
    nav_resets = 0;
    core_in_reset = 1'b0;
    core_act_edges = ACT_EDGES;
    nav_in_reset = 1'b0;
    core_assert_edges = 0;
    core_release_edges = 0;
    nav_assert_edges = 0;
    nav_release_edges = 0;
    core_live = 1'b0;
    nav_live = 1'b0;
    core_switched = 1'b0;
    beat_switched = 1'b0;
    nav_acted = 1'b0;
    ready_rise_pending = 1'b0;
    drive_index = 0;
    drive_gap = 0;
    next_valid = 1'b0;
    next_config = 1'b0;
    next_channel = '0;
    next_data = '0;
    ready_mode = 0;
    ready_parameter = 1;
    ready_stretch = 0;
    next_ready = 1'b0;
    word_phase = 1'b0;
    word0_data = '0;
    word0_time = 0.0;
    previous_waiting = 1'b0;
    previous_data = '0;
    next_record = 0;
    last_delivery_time = 0.0;
    records_delivered = 0;
    records_lost = 0;
    quiet = 1'b0;
    quiet_epochs = 0;
    quiet_time = 0.0;

    cor_valid = 1'b0;
    cor_config = 1'b0;
    cor_channel = '0;
    cor_data = '0;
    nav_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // power-on reset of both domains, entry 0 of each log
    assert_reset(3);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      case_file = $sformatf("tests/cases/%s_%0d.mem", test_name, seed);
    else
      case_file = $sformatf("tests/cases/%s.mem", test_name);
    load_case();
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    $display("run %s: %0d words, %0d records, %0d segments, %0d events, core period %0.3f ns",
             test_name, seg_word_first[segments - 1] + seg_word_count[segments - 1],
             record_count, segments, event_count, core_period);

    #(minimum_reset_ns() + 40.0);
    release_reset(3);

    for (int e = 0; e < event_count; e++)
      run_event(events[e]);

    // drain, then nothing more may appear
    wait_drain();
    for (int k = next_record; k < record_count; k++)
      if (record_accepted(k))
        lose_record(k, $realtime, "never delivered");
    if (beat_seg >= 0)
      for (int g = seg_record_first[beat_seg]; g < seg_record_first[beat_seg] + seg_record_count[beat_seg]; g++)
        if (record_taken[g])
          check_beat_given(g);
    if (cur_seg != segments - 1)
      fail($sformatf("run ended in segment %0d of %0d", cur_seg, segments));
    repeat (QUIET_CYCLES) begin
      @(posedge clk_core);
      if (!cor_ready)
        fail("cor_ready low in an idle block");
    end
    finished = 1'b1;

    $display("words %0d, records delivered %0d, lost around resets %0d, beats %0d, core resets %0d, nav resets %0d",
             total_words_accepted, records_delivered, records_lost, total_beats,
             core_resets - 1, nav_resets - 1);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    wait (cycle_limit > 0);
    wait (core_cycle >= cycle_limit);
    fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
    $finish;
  end

endmodule

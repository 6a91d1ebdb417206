// -----------------------------------------------------------------------------
// risley_cpf_gating_tb.sv  Unit clock gates held still while idle
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// =============================================================================
// Gate registry
// =============================================================================

package risley_cpf_gating_pkg;

  string       gate_path [$];
  int unsigned gate_edges [$];

  function automatic int enrol(input string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

endpackage

// =============================================================================
// Probe on every clock gate cell
// =============================================================================

module risley_cpf_gating_probe (
  input wire GCLK
);

  int index;

  initial
    index = risley_cpf_gating_pkg::enrol($sformatf("%m"));

  always @(posedge GCLK)
    risley_cpf_gating_pkg::gate_edges[index]++;

endmodule

// The probe is bound to the gate cell and not reached by path, because a
// flattened copy of the top keeps only the cells, under escaped names.
bind sky130_fd_sc_hd__sdlclkp_2 risley_cpf_gating_probe u_probe (
  .GCLK (GCLK)
);

module risley_cpf_gating_tb;

  import risley_cpf_gating_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real NAV_PERIOD    = 20.0;
  localparam int  LANES         = 4;
  localparam int  UNITS         = 8 + LANES;
  localparam int  RESET_PERIODS = 16;

  // Every gate must be still two eight-cycle slots after the last acceptance,
  // beat or sweep end. The margin is needed because the last beat of a pair
  // leaves up to six cycles before its slot ends.
  localparam int  DRAIN_CYCLES  = 16;

  localparam int  IDLE_CYCLES   = 600;
  localparam int  STALL_CYCLES  = 5000;
  localparam real RUN_LIMIT_NS  = 400000.0;

  localparam logic [31:0] CONFIG_WORD0 = 32'h8862_0820;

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

  initial begin
    clk_nav = 1'b0;
    #(5.11);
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
  // Unit table
  // ===========================================================================

  string       unit_name [UNITS];
  int          unit_gate [UNITS];
  int unsigned unit_seen [UNITS];
  int unsigned unit_work_edges [UNITS];
  int unsigned unit_idle_edges [UNITS];
  int          unit_last_edge [UNITS];

  initial begin
    unit_name[0] = "u_discriminator";
    unit_name[1] = "u_reciprocal";
    unit_name[2] = "u_estimator";
    unit_name[3] = "u_scheduler";
    unit_name[4] = "u_kalman";
    unit_name[5] = "u_output";
    unit_name[6] = "u_fifo";
    unit_name[7] = "u_sideband";
    for (int j = 0; j < LANES; j++)
      unit_name[8 + j] = $sformatf("u_kalman.gen_lane[%0d].u_lane", j);
  end

  // ===========================================================================
  // Run state
  // ===========================================================================

  int  errors;
  int  core_cycle;
  int  stall;
  bit  armed;
  int  quiet;
  bit  idle_edge;
  int  epochs_accepted;
  int  packets_accepted;
  int  beats;
  int  nav_words;
  int  interval_beats;
  int  interval_epochs;
  int  interval_packets;
  int  intervals_checked;
  int  idle_cycles_checked;
  int unsigned edges_previous [UNITS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endtask

  // Path of a gate's unit, as written in the RTL: the escapes of a flattened
  // copy are removed, and the wrapper and cell instances are cut off.
  function automatic string gate_unit(input string path);
    string clean;
    int    start;
    int    dots;
    int    stop;

    clean = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        clean = {clean, path.substr(i, i)};

    start = -1;
    for (int i = 0; i + 3 < clean.len(); i++)
      if (clean.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    if (start < 0)
      return "";

    dots = 0;
    stop = -1;
    for (int i = clean.len() - 1; i >= start; i--)
      if (clean[i] == ".") begin
        dots++;
        if (dots == 3) begin
          stop = i;
          break;
        end
      end
    if (stop <= start)
      return "";
    return clean.substr(start, stop - 1);
  endfunction

  // ===========================================================================
  // Gate lookup
  // ===========================================================================

  task automatic find_gates();
    string unit;
    bit    known;

    for (int u = 0; u < UNITS; u++) begin
      unit_gate[u] = -1;
      unit_seen[u] = 0;
    end

    for (int g = 0; g < gate_path.size(); g++) begin
      unit = gate_unit(gate_path[g]);
      known = 1'b0;
      for (int u = 0; u < UNITS; u++)
        if (unit == unit_name[u]) begin
          unit_gate[u] = g;
          unit_seen[u]++;
          known = 1'b1;
        end
      if (!known)
        $display("note: gate %s is not a unit gate and is not judged", gate_path[g]);
    end

    for (int u = 0; u < UNITS; u++)
      if (unit_seen[u] != 1)
        fail($sformatf("unit %s has %0d clock gates, expected exactly one", unit_name[u], unit_seen[u]));
    if (errors > 0) begin
      $display("BENCH FAIL unit gates not found, run stopped");
      $finish;
    end
  endtask

  // ===========================================================================
  // Port monitor
  // ===========================================================================

  // A unit is idle when every accepted epoch has left with its beat and
  // nothing has been accepted for DRAIN_CYCLES. An edge is judged by the
  // state before it, because each gate's enable is registered a cycle ahead.
  always @(posedge clk_core) begin
    core_cycle++;
    stall++;
    idle_edge = armed && quiet >= DRAIN_CYCLES;

    if (!rst_core_n) begin
      armed = 1'b0;
    end else if (cor_ready && !armed) begin
      armed = 1'b1;
      quiet = 0;
      epochs_accepted = 0;
      packets_accepted = 0;
      beats = 0;
      interval_beats = 0;
      interval_epochs = 0;
      interval_packets = 0;
      for (int u = 0; u < UNITS; u++)
        unit_work_edges[u] = 0;
    end

    if (armed) begin
      if (quiet < DRAIN_CYCLES)
        quiet++;

      if (cor_valid && cor_ready) begin
        quiet = 0;
        stall = 0;
        if (cor_config) begin
          packets_accepted++;
          interval_packets++;
        end else begin
          epochs_accepted++;
          interval_epochs++;
        end
      end

      if (side_valid) begin
        quiet = 0;
        stall = 0;
        beats++;
        interval_beats++;
        if (beats > epochs_accepted)
          fail($sformatf("beat %0d without an accepted epoch", beats));
      end

      if (epochs_accepted != beats)
        quiet = 0;

      // end of a busy interval
      if (quiet == DRAIN_CYCLES) begin
        if (interval_beats > 0 || interval_epochs > 0 || interval_packets > 0)
          intervals_checked++;
        for (int u = 0; u < UNITS; u++)
          if (interval_beats > 0 && unit_work_edges[u] == 0)
            fail($sformatf("%s gate never ran while %0d epochs were processed",
                           unit_name[u], interval_beats));
        interval_beats = 0;
        interval_epochs = 0;
        interval_packets = 0;
        for (int u = 0; u < UNITS; u++)
          unit_work_edges[u] = 0;
      end
    end

    if (nav_valid === 1'bx || side_valid === 1'bx || cor_ready === 1'bx)
      if (armed)
        fail("control output unknown");

    if (stall > STALL_CYCLES) begin
      fail($sformatf("watchdog: nothing accepted or sent for %0d core cycles", STALL_CYCLES));
      $finish;
    end
  end

  // Gate edges of the last rising edge are counted by the falling edge.
  always @(negedge clk_core) begin
    int unsigned now;
    if (gate_path.size() > 0 && unit_gate[0] >= 0) begin
      if (idle_edge)
        idle_cycles_checked++;
      for (int u = 0; u < UNITS; u++) begin
        now = gate_edges[unit_gate[u]];
        if (now != edges_previous[u]) begin
          unit_last_edge[u] = core_cycle;
          unit_work_edges[u]++;
          if (idle_edge) begin
            unit_idle_edges[u]++;
            if (unit_idle_edges[u] <= 3)
              fail($sformatf("%s gate clocked while the block is idle (%0d epochs accepted, %0d beats)",
                             unit_name[u], epochs_accepted, beats));
          end
        end
        edges_previous[u] = now;
      end
    end
  end

  always @(posedge clk_nav)
    if (rst_nav_n && nav_valid && nav_ready)
      nav_words++;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [95:0] epoch_data();
    logic [95:0] value;
    for (int k = 0; k < 6; k++)
      value[16 * k +: 16] = 16'(next_random() % 4001) - 16'd2000;
    value[63:48] = 16'd9000 + 16'(next_random() % 512);
    return value;
  endfunction

  task automatic send_word(input logic config_bit, input logic [5:0] channel, input logic [95:0] data);
    @(negedge clk_core);
    cor_valid = 1'b1;
    cor_config = config_bit;
    cor_channel = channel;
    cor_data = data;
    do
      @(posedge clk_core);
    while (!(cor_ready && rst_core_n));
  endtask

  task automatic end_words();
    @(negedge clk_core);
    cor_valid = 1'b0;
    cor_config = 1'b0;
    cor_data = {3{next_random()}};
  endtask

  task automatic send_epochs(input int first, input int count, input int gap);
    for (int n = 0; n < count; n++) begin
      send_word(1'b0, 6'(first + n), epoch_data());
      if (gap > 0) begin
        end_words();
        repeat (gap) @(posedge clk_core);
      end
    end
    end_words();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Waits for every epoch to leave, then holds the block idle.
  task automatic hold_idle(input int cycles);
    while (!idle_edge)
      @(posedge clk_core);
    stall = 0;
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ready();
    while (!(cor_ready && rst_core_n && armed))
      @(posedge clk_core);
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(cycles * core_period);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    real reset_ns;

    errors = 0;
    core_cycle = 0;
    stall = 0;
    armed = 1'b0;
    quiet = 0;
    idle_edge = 1'b0;
    nav_words = 0;
    intervals_checked = 0;
    idle_cycles_checked = 0;
    random_state = 32'h2545_F491;
    for (int u = 0; u < UNITS; u++) begin
      unit_gate[u] = -1;
      unit_work_edges[u] = 0;
      unit_idle_edges[u] = 0;
      unit_last_edge[u] = 0;
      edges_previous[u] = 0;
    end

    rst_core_n = 1'b0;
    rst_nav_n = 1'b0;
    cor_valid = 1'b0;
    cor_config = 1'b0;
    cor_channel = '0;
    cor_data = '0;
    nav_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // power-on reset
    reset_ns = RESET_PERIODS * NAV_PERIOD + 40.0;
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_nav_n = 1'b1;
    find_gates();
    wait_ready();

    // idle after the sweep
    hold_idle(IDLE_CYCLES);

    // sixteen channels back to back
    send_epochs(0, 16, 0);
    hold_idle(IDLE_CYCLES);

    // one lone epoch
    send_epochs(20, 1, 0);
    hold_idle(IDLE_CYCLES);

    // same channel back to back, then with a gap
    send_epochs(21, 1, 0);
    send_epochs(21, 1, 0);
    send_epochs(22, 1, 5);
    send_epochs(22, 1, 0);
    hold_idle(IDLE_CYCLES);

    // configuration packets only
    send_word(1'b1, 6'd3, {60'd0, 4'b1000, CONFIG_WORD0});
    send_word(1'b1, 6'd4, {60'd0, 4'b0100, 32'd0});
    send_word(1'b1, 6'd5, {60'd0, 4'b0000, 32'd0});
    end_words();
    hold_idle(IDLE_CYCLES);

    // packets mixed with epochs
    send_word(1'b1, 6'd6, {60'd0, 4'b1100, CONFIG_WORD0});
    send_epochs(6, 4, 0);
    send_word(1'b1, 6'd7, {60'd0, 4'b0100, 32'd0});
    send_epochs(7, 2, 3);
    hold_idle(IDLE_CYCLES);

    // idle with the FIFO full and nav_ready low
    @(negedge clk_nav);
    nav_ready = 1'b0;
    send_epochs(30, 4, 0);
    hold_idle(IDLE_CYCLES);
    @(negedge clk_nav);
    nav_ready = 1'b1;
    hold_idle(IDLE_CYCLES);

    // core reset in mid-traffic, then idle after the sweep
    send_epochs(40, 6, 0);
    wait_core(60);
    if (epochs_accepted == beats)
      fail("no epoch in flight at the core reset");
    reset_core(RESET_PERIODS * 2);
    wait_ready();
    hold_idle(IDLE_CYCLES);

    // traffic after the reset
    send_epochs(48, 8, 2);
    hold_idle(IDLE_CYCLES);

    for (int u = 0; u < UNITS; u++)
      $display("gate %-32s last edge at core cycle %0d, %0d edges while idle",
               unit_name[u], unit_last_edge[u], unit_idle_edges[u]);
    $display("%0d busy intervals, %0d idle cycles judged, %0d record words delivered",
             intervals_checked, idle_cycles_checked, nav_words);

    if (intervals_checked < 7)
      fail($sformatf("only %0d busy intervals were judged", intervals_checked));
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: run time exceeded");
    $finish;
  end

endmodule

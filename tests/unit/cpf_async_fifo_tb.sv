// -----------------------------------------------------------------------------
// cpf_async_fifo_tb.sv  Output FIFO unit testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cpf_async_fifo_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real    wclk_ns   = 12.219;
  real    rclk_ns   = 20.0;
  real    min_reset = 320.0;
  int     seed      = 1;
  int     rounds    = 40;
  int     errors    = 0;
  bit     verbose   = 1'b0;

  logic   wclk       = 1'b0;
  logic   rclk       = 1'b0;
  logic   rst_core_n = 1'b0;
  logic   rst_nav_n  = 1'b0;
  logic   wrst_n;
  logic   rrst_n;

  cpf_reset_sync u_core_reset (
    .clk       (wclk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (wrst_n)
  );

  cpf_reset_sync u_nav_reset (
    .clk       (rclk),
    .rst_in_n  (rst_nav_n),
    .test_mode (1'b0),
    .rst_out_n (rrst_n)
  );

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic         w_en      = 1'b0;
  logic [127:0] w_data    = '0;
  logic [2:0]   w_free;
  logic         w_peer_reset;
  logic         nav_valid;
  logic         nav_ready = 1'b0;
  logic [63:0]  nav_data;

  cpf_async_fifo dut (
    .wclk         (wclk),
    .wrst_n       (wrst_n),
    .w_en         (w_en),
    .w_data       (w_data),
    .w_free       (w_free),
    .w_peer_reset (w_peer_reset),
    .rclk         (rclk),
    .rrst_n       (rrst_n),
    .nav_valid    (nav_valid),
    .nav_ready    (nav_ready),
    .nav_data     (nav_data),
    .scan_en      (1'b0)
  );

  function automatic logic [63:0] record_word(input int unsigned id, input bit index);
    return {id, index, 31'(id * 32'h9E37_79B1 ^ (index ? 32'h5A5A_0F0F : 32'h0123_4567))};
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR %.1f ns: %s", $realtime, text);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Writer (core side)
  // ---------------------------------------------------------------------------

  // writer_mode: 0 off, 1 random at write_percent, 2 burst of burst_left
  int          writer_mode   = 0;
  int          write_percent = 100;
  int          burst_left    = 0;
  int unsigned next_id       = 1;
  logic [127:0] expected[$];
  int          accepted      = 0;

  always @(posedge wclk) begin
    int room;

    if (w_en && wrst_n && !w_peer_reset) begin
      expected.push_back(w_data);
      accepted++;
    end

    // The writer also runs through resets, to show that the FIFO ignores it
    room = int'(w_free) - (w_en ? 1 : 0);
    w_en <= 1'b0;
    if (!u_core_reset.q1) begin
      // Writes that the next edge sees in reset, full or not, must be ignored
      if ($urandom_range(1) == 1) begin
        w_en   <= 1'b1;
        w_data <= {2{record_word(32'hFFFF_FFFF, 1'b0)}};
      end
    end else if (room > 0) begin
      if ((writer_mode == 1 && $urandom_range(99) < write_percent) || (writer_mode == 2 && burst_left > 0)) begin
        w_en   <= 1'b1;
        w_data <= {record_word(next_id, 1'b1), record_word(next_id, 1'b0)};
        next_id++;
        if (writer_mode == 2) begin
          burst_left--;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader (navigation side) and scoreboard
  // ---------------------------------------------------------------------------

  // ready_mode: 0 low, 1 high, 2 random at ready_percent
  int          ready_mode    = 1;
  int          ready_percent = 50;
  bit          word_index    = 1'b0;
  int          delivered     = 0;
  int          dropped       = 0;
  bit          held          = 1'b0;
  logic [63:0] held_data;
  int          nav_edges     = 0;
  bit          nav_judged    = 1'b0;

  // Everything accepted before the read side leaves reset is dropped
  always @(posedge rrst_n) begin
    dropped    += expected.size();
    expected.delete();
    word_index = 1'b0;
  end

  always @(negedge rst_nav_n) begin
    nav_edges = 0;
  end

  always @(posedge rclk) begin
    logic [63:0] want;

    if (!rst_nav_n) begin
      nav_edges++;
    end

    // Nothing is judged before the first reset has acted
    if (!rrst_n) begin
      nav_judged = 1'b1;
    end

    if (nav_valid && !rrst_n) begin
      fail("nav_valid high while the read side is in reset");
    end

    if (nav_valid && !rst_nav_n && nav_edges > 2) begin
      fail("nav_valid high after the second edge of a nav reset");
    end

    if (nav_judged && held && rrst_n && (!nav_valid || nav_data !== held_data)) begin
      fail("word changed or withdrawn before its transfer");
    end

    if (nav_judged && nav_valid && nav_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", nav_data));
      end else begin
        want = word_index ? expected[0][127:64] : expected[0][63:0];
        if (nav_data !== want) begin
          fail($sformatf("word %0d is %h, expected %h", word_index, nav_data, want));
        end
        if (word_index) begin
          void'(expected.pop_front());
          delivered++;
        end
        word_index = !word_index;
      end
    end

    held      = nav_valid && !nav_ready;
    held_data = nav_data;

    case (ready_mode)
      0:       nav_ready <= 1'b0;
      1:       nav_ready <= 1'b1;
      default: nav_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Pointer and occupancy checks
  // ---------------------------------------------------------------------------

  logic [2:0] last_write_gray = '0;
  logic [2:0] last_read_gray  = '0;
  bit         write_expect    = 1'b0;
  bit         write_clear     = 1'b0;
  bit         read_clear      = 1'b0;
  bit         pointers_known  = 1'b0;
  int         clears          = 0;

  function automatic bit gray_step(input logic [2:0] old_code, input logic [2:0] new_code);
    return from_gray(new_code) == from_gray(old_code) + 3'd1 && $countones(old_code ^ new_code) == 1;
  endfunction

  always @(posedge wclk) begin
    logic [2:0] now;
    logic [2:0] used;

    now = dut.write_gray;
    if (pointers_known && write_clear && now != 3'd0) begin
      fail($sformatf("write pointer %b kept while the read side's reset is seen", now));
    end else if (pointers_known && now != last_write_gray) begin
      if (write_clear) begin
        clears++;
      end else if (!write_expect) begin
        fail($sformatf("write pointer %b -> %b without a write", last_write_gray, now));
      end else if (!gray_step(last_write_gray, now)) begin
        fail($sformatf("write pointer %b -> %b, one step expected", last_write_gray, now));
      end
    end else if (pointers_known && write_expect) begin
      fail("accepted write left the write pointer in place");
    end
    last_write_gray = now;
    write_expect    = w_en && wrst_n && !w_peer_reset;
    write_clear     = w_peer_reset;

    // Occupancy and free count, also through a core reset, which moves
    // neither pointer
    used = from_gray(dut.write_gray) - from_gray(dut.read_gray);
    if (pointers_known && rrst_n && !w_peer_reset) begin
      if (used > 3'd4) begin
        fail($sformatf("%0d records held in four entries", used));
      end
      if (w_free > 3'd4 - used) begin
        fail($sformatf("w_free %0d with %0d records held", w_free, used));
      end
    end
  end

  always @(posedge rclk) begin
    logic [2:0] now;

    now = dut.read_gray;
    if (pointers_known && read_clear && now != 3'd0) begin
      fail($sformatf("read pointer %b kept in a nav reset", now));
    end else if (pointers_known && now != last_read_gray) begin
      if (read_clear) begin
        clears++;
      end else if (!gray_step(last_read_gray, now)) begin
        fail($sformatf("read pointer %b -> %b, one step expected", last_read_gray, now));
      end
    end
    last_read_gray = now;
    read_clear     = !rrst_n;
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // One reset, and the other asserted gap ns after its release. A negative
  // gap overlaps the two by less than the minimum length, so each still acts
  // as a reset alone.
  task automatic adjacent_resets(input bit nav_first, input real length, input real gap);
    if (verbose) begin
      $display("%.1f ns: %s reset first, the other %.2f ns after its release",
               $realtime, nav_first ? "nav" : "core", gap);
    end
    if (nav_first) begin
      rst_nav_n = 1'b0;
      if (gap < 0.0) begin
        wait_ns(length + gap);
        rst_core_n = 1'b0;
        wait_ns(-gap);
        rst_nav_n = 1'b1;
        wait_ns(length + gap);
      end else begin
        wait_ns(length);
        rst_nav_n = 1'b1;
        wait_ns(gap);
        rst_core_n = 1'b0;
        wait_ns(length);
      end
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      if (gap < 0.0) begin
        wait_ns(length + gap);
        rst_nav_n = 1'b0;
        wait_ns(-gap);
        rst_core_n = 1'b1;
        wait_ns(length + gap);
      end else begin
        wait_ns(length);
        rst_core_n = 1'b1;
        wait_ns(gap);
        rst_nav_n = 1'b0;
        wait_ns(length);
      end
      rst_nav_n = 1'b1;
    end
  endtask

  // kind: 0 core alone, 1 nav alone, 2 both, 3 nav then core, 4 core then nav
  task automatic pulse_reset(input int kind, input real length);
    real stagger;
    real tail;
    real gap;

    if (verbose) begin
      $display("%.1f ns: reset kind %0d for %.1f ns", $realtime, kind, length);
    end
    if (kind == 0) begin
      rst_core_n = 1'b0;
      wait_ns(length);
      rst_core_n = 1'b1;
    end else if (kind == 1) begin
      rst_nav_n = 1'b0;
      wait_ns(length);
      rst_nav_n = 1'b1;
    end else if (kind >= 3) begin
      gap = (real'($urandom_range(2000)) / 1000.0 - 1.0) * 3.0 * (wclk_ns > rclk_ns ? wclk_ns : rclk_ns);
      adjacent_resets(kind == 3, length, gap);
    end else begin
      // Both low together for length, either one first, released in either order
      stagger = $urandom_range(3) == 0 ? 0.0 : real'($urandom_range(1000)) / 1000.0 * length;
      tail    = $urandom_range(3) == 0 ? 0.0 : real'($urandom_range(1000)) / 1000.0 * length;
      if ($urandom_range(1)) begin
        rst_core_n = 1'b0;
        wait_ns(stagger);
        rst_nav_n = 1'b0;
        wait_ns(length);
      end else begin
        rst_nav_n = 1'b0;
        wait_ns(stagger);
        rst_core_n = 1'b0;
        wait_ns(length);
      end
      if ($urandom_range(1)) begin
        rst_core_n = 1'b1;
        wait_ns(tail);
        rst_nav_n = 1'b1;
      end else begin
        rst_nav_n = 1'b1;
        wait_ns(tail);
        rst_core_n = 1'b1;
      end
    end
  endtask

  // Stop writing, take every word, and check that nothing is left behind
  task automatic drain(input string where);
    real limit;

    writer_mode = 0;
    ready_mode  = 1;
    limit       = 40.0 * (wclk_ns + rclk_ns);
    while (limit > 0.0 && (expected.size() != 0 || nav_valid || w_free != 3'd4)) begin
      wait_ns(wclk_ns);
      limit -= wclk_ns;
    end
    wait_ns(8.0 * (wclk_ns + rclk_ns));
    if (expected.size() != 0 || nav_valid || w_free != 3'd4 || word_index) begin
      fail($sformatf("%s: %0d records undelivered, w_free %0d", where, expected.size(), w_free));
    end
  endtask

  task automatic random_traffic(input real length);
    writer_mode   = 1;
    write_percent = $urandom_range(3) == 0 ? 100 : $urandom_range(10, 100);
    ready_mode    = $urandom_range(4) == 0 ? int'($urandom_range(1)) : 2;
    ready_percent = $urandom_range(5, 100);
    wait_ns(length);
  endtask

  function automatic real reset_length();
    return $urandom_range(2) == 0 ? min_reset * real'($urandom_range(3, 40)) : min_reset;
  endfunction

  // Reset at every offset of one record's way through the FIFO
  task automatic sweep(input int kind, input real length);
    real step;
    real span;
    real offset;

    step = (wclk_ns < rclk_ns ? wclk_ns : rclk_ns) / 5.0;
    span = 4.0 * wclk_ns + 8.0 * rclk_ns;
    offset = 0.0;
    while (offset < span) begin
      drain("sweep start");
      @(posedge wclk);
      wait_ns(0.1 * wclk_ns);
      writer_mode = 2;
      burst_left  = 1 + int'($urandom_range(1));
      wait_ns(offset);
      pulse_reset(kind, length);

      // Write and read from the first cycle out of reset
      writer_mode   = 1;
      write_percent = 100;
      wait_ns(6.0 * (wclk_ns + rclk_ns));
      drain($sformatf("sweep kind %0d offset %.2f", kind, offset));
      offset += step;
    end
  endtask

  // Resets back to back over a few cycles of gap either way, each after
  // records have passed, so that both pointers stand at the same count,
  // mostly not zero. Nothing may be delivered until the next write.
  task automatic adjacent_sweep(input bit nav_first);
    real step;
    real span;
    real gap;

    step = (wclk_ns < rclk_ns ? wclk_ns : rclk_ns) / 5.0;
    span = 3.0 * (wclk_ns + rclk_ns);
    gap = -span;
    while (gap < span) begin
      writer_mode = 2;
      burst_left  = 1 + int'($urandom_range(6));
      wait_ns(real'(burst_left + 1) * wclk_ns);
      drain("adjacent traffic");
      adjacent_resets(nav_first, min_reset, gap);
      wait_ns(8.0 * (wclk_ns + rclk_ns));

      writer_mode   = 1;
      write_percent = 100;
      wait_ns(6.0 * (wclk_ns + rclk_ns));
      drain($sformatf("adjacent %s first, gap %.2f", nav_first ? "nav" : "core", gap));
      gap += step;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    real wclk_phase;
    real rclk_phase;
    int  wclk_ps;
    int  rclk_ps;

    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    if ($value$plusargs("wclk_ps=%d", wclk_ps)) begin
      wclk_ns = real'(wclk_ps) / 1000.0;
    end
    if ($value$plusargs("rclk_ps=%d", rclk_ps)) begin
      rclk_ns = real'(rclk_ps) / 1000.0;
    end
    if ($value$plusargs("rounds=%d", rounds)) begin
    end
    verbose = $test$plusargs("verbose");
    min_reset  = 16.0 * (wclk_ns > rclk_ns ? wclk_ns : rclk_ns);
    wclk_phase = real'($urandom_range(1000)) / 1000.0 * wclk_ns;
    rclk_phase = real'($urandom_range(1000)) / 1000.0 * rclk_ns;
    $display("wclk %.3f ns, rclk %.3f ns, phases %.3f %.3f, minimum reset %.1f ns, seed %0d",
             wclk_ns, rclk_ns, wclk_phase, rclk_phase, min_reset, seed);

    fork
      begin
        wait_ns(wclk_phase);
        forever begin
          wait_ns(wclk_ns / 2.0);
          wclk = !wclk;
        end
      end
      begin
        wait_ns(rclk_phase);
        forever begin
          wait_ns(rclk_ns / 2.0);
          rclk = !rclk;
        end
      end
    join_none

    // Power-up from an unknown state, both resets at the minimum length
    wait_ns(min_reset + wclk_phase + rclk_phase);
    rst_core_n = 1'b1;
    wait_ns(real'($urandom_range(1000)) / 1000.0 * min_reset);
    rst_nav_n  = 1'b1;
    wait_ns(4.0 * (wclk_ns + rclk_ns));
    pointers_known = 1'b1;
    drain("power-up");

    // Resets at random points of random traffic
    for (int round = 0; round < rounds; round++) begin
      int kind;
      kind = $urandom_range(4);
      random_traffic(real'($urandom_range(20, 400)) * wclk_ns);
      fork
        pulse_reset(kind, reset_length());
        random_traffic(real'($urandom_range(10, 200)) * wclk_ns);
      join
      random_traffic(real'($urandom_range(20, 400)) * wclk_ns);
      if ($urandom_range(3) == 0) begin
        drain($sformatf("round %0d", round));
      end
    end
    drain("random rounds");

    // Resets in every cycle of a transfer, at the minimum length and longer
    for (int kind = 0; kind < 3; kind++) begin
      sweep(kind, min_reset);
    end
    sweep($urandom_range(2), 4.0 * min_reset);
    adjacent_sweep(1'b1);
    adjacent_sweep(1'b0);

    $display("records accepted %0d, delivered %0d, dropped by resets %0d, pointer clears %0d",
             accepted, delivered, dropped, clears);
    if (delivered < rounds || clears == 0) begin
      fail("too little traffic to judge");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(50_000_000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

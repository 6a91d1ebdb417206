// -----------------------------------------------------------------------------
// cpf_async_fifo.sv  Four-record output FIFO into the navigation clock
// -----------------------------------------------------------------------------

module cpf_async_fifo (
  input  logic         wclk,
  input  logic         wrst_n,
  input  logic         w_en,
  input  logic [127:0] w_data,
  output logic [2:0]   w_free,
  output logic         w_peer_reset,
  input  logic         rclk,
  input  logic         rrst_n,
  output logic         nav_valid,
  input  logic         nav_ready,
  output logic [63:0]  nav_data,
  input  logic         scan_en
);

  logic [3:0][127:0] storage;
  logic              storage_clk;
  logic              write_ok;
  logic [2:0]        write_gray;
  logic [2:0]        write_count;
  logic [2:0]        read_gray_w;
  logic              read_running_w;
  logic [2:0]        used_w;

  logic [2:0]        read_gray;
  logic [2:0]        read_count;
  logic [2:0]        write_gray_r;
  logic              read_running;
  logic              read_seen_r;
  logic              read_open;
  logic              word_select;
  logic              valid_q;
  logic              load;
  logic              advance;
  logic [127:0]      entry;
  logic [63:0]       word;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Write side (wclk)
  // ---------------------------------------------------------------------------

  // The synchronizers have no reset, so that each side sees the other
  // during its own reset.
  cpf_sync #(.WIDTH(1)) u_sync_read_reset (
    .clk   (wclk),
    .rst_n (1'b1),
    .d     (read_running),
    .q     (read_running_w)
  );

  cpf_sync #(.WIDTH(3)) u_sync_read_pointer (
    .clk   (wclk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_w)
  );

  assign w_peer_reset = !read_running_w;

  // Free entries, zero for any gap above four around a reset
  assign write_count = from_gray(write_gray);
  assign used_w      = write_count - from_gray(read_gray_w);
  assign w_free      = used_w[2] ? 3'd0 : 3'd4 - used_w;

  assign write_ok = wrst_n && w_en && !w_peer_reset;

  // The write pointer takes no core reset, so that queued records survive
  // one. It clears whenever the read side's reset request is seen, and the
  // read side opens only after that request has been answered.
  always_ff @(posedge wclk) begin
    if (w_peer_reset) begin
      write_gray <= '0;
    end else if (write_ok) begin
      write_gray <= to_gray(write_count + 3'd1);
    end
  end

  // Record storage
  cpf_clock_gate u_gate (
    .clk         (wclk),
    .enable      (w_en),
    .test_enable (scan_en),
    .gclk        (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (write_ok) begin
      storage[write_count[1:0]] <= w_data;
    end
  end

  // Checks start after the first reset, so a random start state is not judged
  logic assert_armed = 1'b0;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // A writer never overruns
  assert property (@(posedge wclk) disable iff (!wrst_n || !assert_armed)
    !(w_en && !w_peer_reset && w_free == 3'd0));

  // ---------------------------------------------------------------------------
  // Read side (rclk)
  // ---------------------------------------------------------------------------

  cpf_sync #(.WIDTH(3)) u_sync_write_pointer (
    .clk   (rclk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_r)
  );

  cpf_sync #(.WIDTH(1)) u_sync_read_seen (
    .clk   (rclk),
    .rst_n (1'b1),
    .d     (read_running_w),
    .q     (read_seen_r)
  );

  assign read_count = from_gray(read_gray);

  // Reset handshake: read_running falls in the reset and rises once the write
  // side is seen to have taken the request, which has then cleared the write
  // pointer. Reading starts once the write side is seen to have taken the
  // release, after which the write pointer only counts up.
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_running <= 1'b0;
    end else if (!read_seen_r) begin
      read_running <= 1'b1;
    end
  end

  assign read_open = read_running && read_seen_r;

  // Word sequencing
  assign load    = rrst_n && read_open && (read_gray != write_gray_r) && (!valid_q || nav_ready);
  assign advance = load && word_select;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_gray <= '0;
    end else if (advance) begin
      read_gray <= to_gray(read_count + 3'd1);
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      word_select <= 1'b0;
    end else if (load) begin
      word_select <= !word_select;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      valid_q <= 1'b0;
    end else if (!valid_q || nav_ready) begin
      valid_q <= load;
    end
  end

  assign entry = storage[read_count[1:0]];
  assign word  = word_select ? entry[127:64] : entry[63:0];

  always_ff @(posedge rclk) begin
    if (load) begin
      nav_data <= word;
    end
  end

  // Valid drops with the synchronized reset, one edge ahead of valid_q
  assign nav_valid = valid_q && rrst_n;

endmodule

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
  logic              write_running_r;
  logic              starting;
  logic              flushing;
  logic              flush_step;
  logic [2:0]        flush_target;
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

  // The peer reset and pointer synchronizers have no reset, because each
  // pointer clears only while its side sees the other side in reset.
  cpf_sync #(.WIDTH(1)) u_sync_read_reset (
    .clk   (wclk),
    .rst_n (1'b1),
    .d     (rrst_n),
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

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      if (w_peer_reset) begin
        write_gray <= '0;
      end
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

  cpf_sync #(.WIDTH(1)) u_sync_write_reset (
    .clk   (rclk),
    .rst_n (1'b1),
    .d     (wrst_n),
    .q     (write_running_r)
  );

  cpf_sync #(.WIDTH(3)) u_sync_write_pointer (
    .clk   (rclk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_r)
  );

  assign read_count = from_gray(read_gray);

  // Flush after reset
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      starting <= 1'b1;
      flushing <= 1'b0;
    end else if (starting) begin
      starting <= 1'b0;
      flushing <= 1'b1;
    end else if (!flush_step) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst_n && starting) begin
      flush_target <= from_gray(write_gray_r);
    end
  end

  assign flush_step = flushing && read_count != flush_target;

  // Word sequencing
  assign load    = rrst_n && !starting && !flush_step && (read_gray != write_gray_r) && (!valid_q || nav_ready);
  assign advance = flush_step || (load && word_select);

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      if (!write_running_r) begin
        read_gray <= '0;
      end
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

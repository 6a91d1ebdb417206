// -----------------------------------------------------------------------------
// cpf_output.sv  Record assembly and output FIFO reservation
// -----------------------------------------------------------------------------

module cpf_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // reservation when a pair enters the engine
  input  logic              pair_start,
  input  logic              pair_second,
  output logic              pair_room,

  // record fields of each channel, taken at its first pass
  input  logic              engine_busy,
  input  logic [1:0]        hand,
  input  logic [5:0]        pass_channel,
  input  logic              pass_first,
  input  logic [1:0][7:0]   fe_cn0,
  input  logic [1:0][1:0]   fe_lock,
  input  logic [1:0]        fe_window_end,
  input  logic [1:0][7:0]   fe_sequence,

  // update complete: last write-back of the channel's T pass
  input  logic              done,
  input  logic              done_ab,

  // innovation and variance of each pass
  input  logic              result_valid,
  input  logic              result_ab,
  input  logic [1:0]        result_kind,
  input  logic [15:0]       result_res,
  input  logic [15:0]       result_var,

  // FIFO write side
  input  logic [2:0]        w_free,
  input  logic              w_peer_reset,
  output logic              w_en,
  output logic [127:0]      w_data,

  // sideband beat of the completed record
  output logic              beat_valid,
  output logic [5:0]        beat_channel,
  output logic [7:0]        beat_cn0,
  output logic [1:0]        beat_lock
);

  logic              gclk;
  logic              gate_q;
  logic [63:0]       word0 [2];
  logic [57:0]       word1 [2];
  logic              write_q;
  logic              write_ab;
  logic              discard;
  logic [3:0]        reserved;
  logic [3:0]        reserve;
  logic              room;
  logic              complete;

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  cpf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_q <= 1'b1;
    end else begin
      gate_q <= engine_busy || write_q;
    end
  end

  // Fields are taken one cycle after the hand-over, inside the gated window
  logic [1:0] hand_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_q <= '0;
    end else begin
      hand_q <= hand;
    end
  end

  // ---------------------------------------------------------------------------
  // Record assembly
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    for (int ab = 0; ab < 2; ab++) begin
      if (hand_q[ab]) begin
        word0[ab][63:48] <= {pass_channel, fe_lock[ab], fe_cn0[ab]};
        word1[ab][57:48] <= {fe_sequence[ab], fe_window_end[ab], pass_first};
      end
    end
    if (result_valid) begin
      case (result_kind)
        2'd0: begin
          word0[result_ab][47:32] <= result_res;
          word1[result_ab][47:32] <= result_var;
        end
        2'd1: begin
          word0[result_ab][31:16] <= result_res;
          word1[result_ab][31:16] <= result_var;
        end
        default: begin
          word0[result_ab][15:0] <= result_res;
          word1[result_ab][15:0] <= result_var;
        end
      endcase
    end
  end

  // A record leaves with the last write-back of its channel, in the next
  // cycle, so that a record marks the end of its update
  assign complete = done;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= complete;
    end
  end

  always_ff @(posedge gclk) begin
    if (complete) begin
      write_ab <= done_ab;
    end
  end

  // Records completing while the navigation side is in reset are dropped
  assign discard = w_peer_reset || w_free == 3'd0;
  assign w_en      = write_q && !discard;

  // Word 1 is stored without its zero field (bits 55:50), which is put
  // back here
  assign w_data    = {word1[write_ab][57:50], 6'd0, word1[write_ab][49:0], word0[write_ab]};

  // The beat leaves with its record, written or discarded, so the two stay
  // in one order and a beat always marks a completed update. It is gated by
  // the reset as the FIFO write is, and once out it is not cleared, so a
  // record and its beat are both delivered or both lost.
  assign beat_valid   = write_q && rst_n;
  assign beat_channel = w_data[63:58];
  assign beat_lock    = w_data[57:56];
  assign beat_cn0     = w_data[55:48];

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------

  assign reserve = pair_start ? (pair_second ? 4'd2 : 4'd1) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + reserve - (write_q ? 4'd1 : 4'd0);
    end
  end

  // The room check is registered at the FIFO end of the die and so lags the
  // count by a cycle. It never admits a pair that the current count refuses,
  // because two pairs never start in consecutive cycles and a write takes a
  // free entry and a reservation in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= {1'b0, w_free} >= reserved + 4'd2;
    end
  end

  // During a navigation reset the records are discarded, so pairs go on
  assign pair_room = w_peer_reset || room;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start after the first reset, so a random start state is not judged
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // pairs start apart, and the lagging room check admits no pair that the
  // current count would refuse
  pair_starts_apart : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    pair_start |-> !$past(pair_start));

  room_current : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    pair_start && !w_peer_reset |-> {1'b0, w_free} >= reserved + 4'd2);

endmodule

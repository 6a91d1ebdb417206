// -----------------------------------------------------------------------------
// cpf_ingest.sv  Correlator skid buffer, busy vector and start marks
// -----------------------------------------------------------------------------

module cpf_ingest (
  input  logic        clk,
  input  logic        rst_n,

  // correlator stream
  input  logic        cor_valid,
  output logic        cor_ready,
  input  logic        cor_config,
  input  logic [5:0]  cor_channel,
  input  logic [95:0] cor_data,

  // scheduler side
  input  logic        sweep_done,
  input  logic        pair_ready,
  input  logic        packet_ready,
  input  logic        release_pair,
  input  logic        busy_clear,
  input  logic [5:0]  busy_clear_channel,

  output logic        issue_pair,
  output logic        issue_second,
  output logic        issue_packet,
  output logic [5:0]  head_channel,
  output logic [5:0]  second_channel,
  output logic        head_first,
  output logic        second_first,
  output logic [95:0] head_data,
  output logic [95:0] second_data,
  output logic        pending
);

  logic [1:0]        entry_valid;
  logic [1:0]        entry_config;
  logic [1:0]        entry_service;
  logic [1:0][5:0]   entry_channel;
  logic [1:0][95:0]  entry_data;
  logic              ready_q;
  logic [63:0]       busy;
  logic [63:0]       start_mark;

  logic              accept;
  logic              head_free;
  logic              drop_head;
  logic              drop_both;
  logic [1:0]        kept_valid;
  logic [1:0]        kept_config;
  logic [1:0]        kept_service;
  logic [1:0][5:0]   kept_channel;
  logic [1:0][95:0]  kept_data;
  logic [1:0]        next_valid;
  logic              slot;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  assign head_channel   = entry_channel[0];
  assign second_channel = entry_channel[1];
  assign head_data      = entry_data[0];
  assign second_data    = entry_data[1];
  assign head_first     = start_mark[entry_channel[0]];
  assign second_first   = start_mark[entry_channel[1]];

  // The head is free when no pair holds the entries for the front end
  assign head_free = entry_valid[0] && !entry_service[0] && !busy[entry_channel[0]];

  assign issue_pair   = head_free && !entry_config[0] && pair_ready;
  assign issue_second = issue_pair && entry_valid[1] && !entry_config[1]
                        && !busy[entry_channel[1]] && entry_channel[1] != entry_channel[0];
  assign issue_packet = head_free && entry_config[0] && packet_ready;

  // Wakes the scheduler gate one cycle ahead of an issue
  assign pending = next_valid[0];

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  assign accept    = cor_valid && cor_ready;
  assign drop_both = release_pair && entry_service[1];
  assign drop_head = (release_pair && !entry_service[1]) || issue_packet;

  // Entries left after a release or a packet issue, head first
  always_comb begin
    kept_valid   = entry_valid;
    kept_config  = entry_config;
    kept_service = entry_service;
    kept_channel = entry_channel;
    kept_data    = entry_data;
    if (drop_both) begin
      kept_valid   = 2'b00;
      kept_service = 2'b00;
    end else if (drop_head) begin
      kept_valid[0]   = entry_valid[1];
      kept_config[0]  = entry_config[1];
      kept_service[0] = entry_service[1];
      kept_channel[0] = entry_channel[1];
      kept_data[0]    = entry_data[1];
      kept_valid[1]   = 1'b0;
      kept_service[1] = 1'b0;
    end
  end

  // Incoming word goes to the first free place
  assign slot = kept_valid[0];

  always_comb begin
    next_valid = kept_valid;
    if (accept) begin
      next_valid[slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      entry_service <= 2'b00;
      ready_q       <= 1'b0;
    end else begin
      entry_valid      <= next_valid;
      entry_service    <= kept_service;
      if (issue_pair) begin
        entry_service[0] <= 1'b1;
        entry_service[1] <= issue_second;
      end
      ready_q          <= sweep_done && !next_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !slot) begin
      entry_config[0]  <= cor_config;
      entry_channel[0] <= cor_channel;
      entry_data[0]    <= cor_data;
    end else if (drop_head) begin
      entry_config[0]  <= kept_config[0];
      entry_channel[0] <= kept_channel[0];
      entry_data[0]    <= kept_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && slot) begin
      entry_config[1]  <= cor_config;
      entry_channel[1] <= cor_channel;
      entry_data[1]    <= cor_data;
    end
  end

  // No transfer while the domain is in reset
  assign cor_ready = ready_q && rst_n;

  // ---------------------------------------------------------------------------
  // Busy vector and start marks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      if (busy_clear) begin
        busy[busy_clear_channel] <= 1'b0;
      end
      if (issue_pair) begin
        busy[entry_channel[0]] <= 1'b1;
      end
      if (issue_second) begin
        busy[entry_channel[1]] <= 1'b1;
      end
    end
  end

  // Packet index 35 write, 34 start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_mark <= '1;
    end else begin
      if (issue_packet && entry_data[0][34]) begin
        start_mark[entry_channel[0]] <= 1'b1;
      end
      if (issue_pair) begin
        start_mark[entry_channel[0]] <= 1'b0;
      end
      if (issue_second) begin
        start_mark[entry_channel[1]] <= 1'b0;
      end
    end
  end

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

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !issue_pair || !busy[entry_channel[0]]);

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !issue_second || !busy[entry_channel[1]]);

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !busy_clear || busy[busy_clear_channel]);

endmodule

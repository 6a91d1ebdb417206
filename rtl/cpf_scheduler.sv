// -----------------------------------------------------------------------------
// cpf_scheduler.sv  Pass slots, front-end sequencing and SRAM ports
// -----------------------------------------------------------------------------

module cpf_scheduler #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ingest
  output logic                sweep_done,
  output logic                pair_ready,
  output logic                packet_ready,
  output logic                release_pair,
  output logic                busy_clear,
  output logic [5:0]          busy_clear_channel,
  output logic                busy_clear_ab,
  input  logic                issue_pair,
  input  logic                issue_second,
  input  logic                issue_packet,
  input  logic [5:0]          head_channel,
  input  logic [5:0]          second_channel,
  input  logic                head_first,
  input  logic                second_first,
  input  logic [95:0]         head_data,
  input  logic [95:0]         second_data,
  input  logic                pending,

  // output FIFO room for two records, reserved when a pair enters the engine
  input  logic                pair_room,
  output logic                pair_start,
  output logic                pair_second,

  // discriminator
  output logic                disc_in_valid,
  input  logic                disc_in_ready,
  output logic [15:0]         disc_ei,
  output logic [15:0]         disc_eq,
  output logic [15:0]         disc_pi,
  output logic [15:0]         disc_pq,
  output logic [15:0]         disc_li,
  output logic [15:0]         disc_lq,
  output logic [15:0]         disc_pip,
  output logic [15:0]         disc_pqp,
  input  logic                disc_out_valid,
  input  logic [15:0]         disc_z0,
  input  logic [15:0]         disc_z1,
  input  logic [15:0]         disc_z2,
  input  logic [31:0]         disc_power,

  // estimator
  output logic                est_in_valid,
  input  logic                est_in_ready,
  output logic [31:0]         est_power,
  output logic                est_first,
  output logic [2:0][31:0]    est_est0,
  output logic [3:0][31:0]    est_est1,
  output logic [3:0][31:0]    est_cfg,
  input  logic                est_out_valid,
  input  logic [2:0][31:0]    est_out_est0,
  input  logic [3:0][31:0]    est_out_est1,
  input  logic [7:0]          est_cn0,
  input  logic [1:0]          est_lock,
  input  logic                est_window_end,
  input  logic [7:0]          est_sequence,

  // reciprocal issue cycles
  output logic                grant_kalman,
  output logic                grant_disc,
  output logic                grant_est,

  // passes in their first and second eight cycles
  output logic                cur_live,
  output logic [2:0]          cur_off,
  output logic [1:0]          cur_kind,
  output logic                cur_ab,
  output logic                cur_sub,
  output logic                cur_first,
  output logic                prev_live,
  output logic [2:0]          prev_off,
  output logic [1:0]          prev_kind,
  output logic                prev_ab,
  output logic                prev_sub,
  output logic                engine_busy,
  output logic [1:0]          hand,

  // front-end results taken at the first pass of each channel
  output logic [1:0][47:0]    fe_z,
  output logic [5:0]          pass_channel,
  output logic                pass_first,
  output logic [1:0][7:0]     fe_cn0,
  output logic [1:0][1:0]     fe_lock,
  output logic [1:0]          fe_window_end,
  output logic [1:0][7:0]     fe_sequence,

  // Kalman write data
  input  logic [3:0][23:0]    kal_x,
  input  logic [3:0][23:0]    kal_cov,

  // covariance banks
  output logic [3:0]          cov_csb0,
  output logic [3:0]          cov_web0,
  output logic [3:0][7:0]     cov_addr0,
  output logic [3:0][31:0]    cov_din0,
  output logic [3:0]          cov_csb1,
  output logic [3:0][7:0]     cov_addr1,

  // single-port banks: 0 state, 1 config, 2 est0, 3 est1
  output logic [3:0]          sp_csb0,
  output logic [3:0]          sp_web0,
  output logic [3:0][3:0]     sp_wmask0,
  output logic [3:0][7:0]     sp_addr0,
  output logic [3:0][31:0]    sp_din0,
  input  logic [3:0][31:0]    sp_rdata0
);

  localparam int RPL    = (LANES >= 4) ? 1 : (4 + LANES - 1) / LANES;
  localparam int STEPS  = 8 * RPL;
  localparam int STEP_W = $clog2(STEPS);

  localparam int STATE  = 0;
  localparam int CONFIG = 1;
  localparam int EST0   = 2;
  localparam int EST1   = 3;

  localparam logic [5:0] RINIT_DEFAULT = 6'd36;

  // Default configuration words after a core reset
  function automatic logic [31:0] config_default(input logic [1:0] index);
    case (index)
      2'd0:    return 32'h8862_0820;
      2'd1:    return 32'h2A31_0000;
      2'd2:    return 32'h5290_C30C;
      default: return 32'h7119_8618;
    endcase
  endfunction

  // Initial diagonal of the default configuration
  function automatic logic [5:0] pinit_default(input int row);
    return (row == 3) ? 6'd24 : 6'd32;
  endfunction

  // ---------------------------------------------------------------------------
  // Pass geometry
  // ---------------------------------------------------------------------------

  // Column of the n-th read of an M pass: column i first, then the rest
  function automatic logic [1:0] m_column(input logic [1:0] i, input logic [1:0] n);
    if (n == 2'd0)
      return i;
    if (n - 2'd1 < i)
      return n - 2'd1;
    return n;
  endfunction

  // Column of the n-th read of a T pass
  function automatic logic [1:0] t_column(input logic [1:0] n);
    case (n)
      2'd0:    return 2'd3;
      2'd1:    return 2'd2;
      2'd2:    return 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic row_in_sub(input int row, input logic sub);
    return (row / LANES) == int'(sub);
  endfunction

  // Banks read on port 1: own rows, the broadcast row and the coupling rows
  function automatic logic [3:0] read_banks(input logic [1:0] kind, input logic sub);
    logic [3:0] banks;
    for (int b = 0; b < 4; b++) begin
      banks[b] = row_in_sub(b, sub);
    end
    if (kind == 2'd3) begin
      if (banks[0] || banks[1])
        banks[2] = 1'b1;
      if (banks[2])
        banks[3] = 1'b1;
    end else begin
      banks[kind] = 1'b1;
    end
    return banks;
  endfunction

  function automatic logic [3:0] write_banks(input logic sub);
    logic [3:0] banks;
    for (int b = 0; b < 4; b++) begin
      banks[b] = row_in_sub(b, sub);
    end
    return banks;
  endfunction

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic gate_q;
  logic active;

  cpf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // initialization sweep
  logic [8:0]            sweep_count;
  logic                  sweep_write_q;

  // engine
  logic                  eng_valid;
  logic [STEP_W-1:0]     eng_step;
  logic [1:0][5:0]       eng_channel;
  logic [1:0]            eng_first;
  logic                  eng_has_b;

  logic                  cur_valid;
  logic                  cur_empty;
  logic [5:0]            cur_channel;
  logic                  cur_last;
  logic                  prev_valid;
  logic                  prev_empty;
  logic [5:0]            prev_channel;
  logic                  prev_last;

  // front end contexts, indexed {context, job}
  logic [1:0]            ctx_valid;
  logic [1:0]            ctx_fresh;
  logic [1:0]            ctx_has_b;
  logic [3:0][5:0]       ctx_channel;
  logic [3:0]            ctx_first;
  logic [3:0]            ctx_disc;
  logic [3:0]            ctx_ready;
  logic [3:0][47:0]      ctx_z;
  logic [3:0][31:0]      ctx_power;
  logic [3:0][7:0]       ctx_cn0;
  logic [3:0][1:0]       ctx_lock;
  logic [3:0]            ctx_wend;
  logic [3:0][7:0]       ctx_seq;
  logic                  alloc_ctx;
  logic                  eng_ctx;
  logic                  eng_next_ctx;

  // state stage
  logic                  s_busy;
  logic                  st_ctx;
  logic [4:0]            st_step;
  logic [1:0][2:0]       prompt_count;
  logic [7:0][7:0]       prompt;
  logic [1:0]            disc_sent;
  logic                  disc_next;
  logic                  disc_req_q;
  logic                  disc_job_q;
  logic                  dr_ctx;
  logic                  dr_job;

  // estimator stage
  logic                  es_ctx;
  logic                  es_job;
  logic                  stg_active;
  logic                  stg_done;
  logic [2:0]            cfg_reads;
  logic [1:0]            est0_reads;
  logic [2:0]            est1_reads;
  logic [10:0]           stg_have;
  logic [3:0][31:0]      stg_cfg;
  logic [2:0][31:0]      stg_est0;
  logic [3:0][31:0]      stg_est1;
  logic                  est_req_q;
  logic [1:0]            est_inflight;

  // estimator results
  logic                  er_ctx;
  logic                  er_job;
  logic [1:0]            wb_full;
  logic                  wb_fill;
  logic                  wb_drain;
  logic [1:0]            est0_writes;
  logic [2:0]            est1_writes;
  logic [7:0][31:0]      wb_est0;
  logic [7:0][31:0]      wb_est1;
  logic [1:0][5:0]       wb_channel;
  logic [1:0][1:0]       wb_owner;

  logic                  pkt_pending;
  logic [7:0]            pkt_addr;
  logic [31:0]           pkt_value;

  // read return tags
  logic [2:0]            st_tag_valid;
  logic [2:0]            st_tag_job;
  logic [2:0][1:0]       st_tag_index;
  logic [2:0]            cfg_tag_valid;
  logic [2:0][1:0]       cfg_tag_index;
  logic [2:0]            est0_tag_valid;
  logic [2:0][1:0]       est0_tag_index;
  logic [2:0]            est1_tag_valid;
  logic [2:0][1:0]       est1_tag_index;

  // reciprocal turn
  logic                  turn_est;

  // ---------------------------------------------------------------------------
  // Engine: next pass
  // ---------------------------------------------------------------------------

  logic                  cur_end;
  logic                  prev_end;
  logic [STEP_W-1:0]     cand_step;
  logic [1:0]            cand_kind;
  logic                  cand_ab;
  logic                  cand_sub;
  logic                  cand_has_b;
  logic                  cand_ready;
  logic                  start;

  logic                  cur_valid_n;
  logic [2:0]            cur_off_n;
  logic                  cur_empty_n;
  logic [1:0]            cur_kind_n;
  logic                  cur_ab_n;
  logic                  cur_sub_n;
  logic                  cur_first_n;
  logic [5:0]            cur_channel_n;
  logic                  cur_last_n;
  logic                  prev_valid_n;
  logic [2:0]            prev_off_n;
  logic                  prev_empty_n;
  logic [1:0]            prev_kind_n;
  logic                  prev_ab_n;
  logic                  prev_sub_n;
  logic [5:0]            prev_channel_n;
  logic                  prev_last_n;

  assign cur_end  = cur_valid && cur_off == 3'd7;
  assign prev_end = prev_valid && prev_off == 3'd7;

  assign cand_step  = eng_valid ? eng_step : '0;
  assign cand_kind  = 2'(cand_step / (2 * RPL));
  assign cand_ab    = 1'((cand_step / RPL) % 2);
  assign cand_sub   = 1'(cand_step % RPL);
  assign cand_has_b = eng_valid ? eng_has_b : ctx_has_b[eng_next_ctx];

  // A pair starts on its A results and room for its records; its B-M1
  // waits for the B results
  always_comb begin
    if (!eng_valid)
      cand_ready = ctx_valid[eng_next_ctx] && ctx_ready[{eng_next_ctx, 1'b0}] && pair_room;
    else if (cand_kind == 2'd0 && cand_ab && cand_sub == 1'b0 && eng_has_b)
      cand_ready = ctx_ready[{eng_ctx, 1'b1}];
    else
      cand_ready = 1'b1;
  end

  assign start = sweep_done && (!cur_valid || cur_end) && cand_ready;

  always_comb begin
    cur_valid_n    = cur_valid;
    cur_off_n      = cur_off + 3'd1;
    cur_empty_n    = cur_empty;
    cur_kind_n     = cur_kind;
    cur_ab_n       = cur_ab;
    cur_sub_n      = cur_sub;
    cur_first_n    = cur_first;
    cur_channel_n  = cur_channel;
    cur_last_n     = cur_last;
    prev_valid_n   = prev_valid;
    prev_off_n     = prev_off + 3'd1;
    prev_empty_n   = prev_empty;
    prev_kind_n    = prev_kind;
    prev_ab_n      = prev_ab;
    prev_sub_n     = prev_sub;
    prev_channel_n = prev_channel;
    prev_last_n    = prev_last;

    if (cur_end) begin
      prev_valid_n   = 1'b1;
      prev_off_n     = 3'd0;
      prev_empty_n   = cur_empty;
      prev_kind_n    = cur_kind;
      prev_ab_n      = cur_ab;
      prev_sub_n     = cur_sub;
      prev_channel_n = cur_channel;
      prev_last_n    = cur_last;
      cur_valid_n    = 1'b0;
    end else if (prev_end) begin
      prev_valid_n   = 1'b0;
    end

    if (start) begin
      cur_valid_n   = 1'b1;
      cur_off_n     = 3'd0;
      cur_kind_n    = cand_kind;
      cur_ab_n      = cand_ab;
      cur_sub_n     = cand_sub;
      cur_empty_n   = cand_ab && !cand_has_b;
      cur_last_n    = (int'(cand_sub) == RPL - 1);
      if (eng_valid) begin
        cur_channel_n = eng_channel[cand_ab];
        cur_first_n   = eng_first[cand_ab];
      end else begin
        cur_channel_n = ctx_channel[{eng_next_ctx, 1'b0}];
        cur_first_n   = ctx_first[{eng_next_ctx, 1'b0}];
      end
    end
  end

  assign cur_live  = cur_valid && !cur_empty;
  assign prev_live = prev_valid && !prev_empty;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cur_valid    <= 1'b0;
      prev_valid   <= 1'b0;
      eng_valid    <= 1'b0;
      eng_ctx      <= 1'b0;
      eng_next_ctx <= 1'b0;
    end else begin
      cur_valid  <= cur_valid_n;
      prev_valid <= prev_valid_n;
      if (start) begin
        eng_valid <= int'(cand_step) != STEPS - 1;
      end
      if (start && !eng_valid) begin
        eng_ctx      <= eng_next_ctx;
        eng_next_ctx <= !eng_next_ctx;
      end
    end
  end

  always_ff @(posedge gclk) begin
    cur_off      <= cur_off_n;
    cur_empty    <= cur_empty_n;
    cur_kind     <= cur_kind_n;
    cur_ab       <= cur_ab_n;
    cur_sub      <= cur_sub_n;
    cur_first    <= cur_first_n;
    cur_channel  <= cur_channel_n;
    prev_off     <= prev_off_n;
    prev_empty   <= prev_empty_n;
    prev_kind    <= prev_kind_n;
    prev_ab      <= prev_ab_n;
    prev_sub     <= prev_sub_n;
    prev_channel <= prev_channel_n;
  end

  // With one pass per row group every pass is the last of its group, so the
  // marks are constants rather than flops
  if (RPL == 1) begin : gen_last_fixed
    assign cur_last  = 1'b1;
    assign prev_last = 1'b1;
  end else begin : gen_last_registered
    always_ff @(posedge gclk) begin
      cur_last  <= cur_last_n;
      prev_last <= prev_last_n;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      eng_step <= cand_step + STEP_W'(1);
      if (!eng_valid) begin
        eng_channel <= {ctx_channel[{eng_next_ctx, 1'b1}], ctx_channel[{eng_next_ctx, 1'b0}]};
        eng_first   <= {ctx_first[{eng_next_ctx, 1'b1}], ctx_first[{eng_next_ctx, 1'b0}]};
        eng_has_b   <= ctx_has_b[eng_next_ctx];
      end
    end
  end

  assign engine_busy = eng_valid || cur_valid || prev_valid;
  assign pair_start  = start && !eng_valid;
  assign pair_second = ctx_has_b[eng_next_ctx];

  // Busy clears with the last covariance write-back of the T pass
  assign busy_clear         = prev_live && prev_off == 3'd7 && prev_kind == 2'd3 && prev_last;
  assign busy_clear_channel = prev_channel;
  assign busy_clear_ab      = prev_ab;

  // Results move to the Kalman engine and the output unit here
  logic hand_a;
  logic hand_b;

  assign hand_a = cur_live && cur_off == 3'd0 && cur_kind == 2'd0 && cur_sub == 1'b0 && !cur_ab;
  assign hand_b = cur_live && cur_off == 3'd0 && cur_kind == 2'd0 && cur_sub == 1'b0 && cur_ab;
  assign hand   = {hand_b, hand_a};

  // ---------------------------------------------------------------------------
  // Kalman accesses, one cycle ahead
  // ---------------------------------------------------------------------------

  logic             cur_live_n;
  logic             prev_live_n;
  logic [3:0]       kal_read1;
  logic [1:0]       kal_read1_col;
  logic [3:0]       kal_write0;
  logic [1:0]       kal_write0_col;
  logic             kal_state_read;
  logic             kal_state_write;
  logic [1:0]       kal_state_index;
  logic             kal_config_read;
  logic             kal_est1_read;

  assign cur_live_n  = cur_valid_n && !cur_empty_n;
  assign prev_live_n = prev_valid_n && !prev_empty_n;

  always_comb begin
    kal_read1       = '0;
    kal_read1_col   = '0;
    kal_write0      = '0;
    kal_write0_col  = '0;
    kal_state_read  = 1'b0;
    kal_state_write = 1'b0;
    kal_state_index = '0;
    kal_config_read = 1'b0;
    kal_est1_read   = 1'b0;

    if (cur_live_n) begin
      if (cur_kind_n != 2'd3) begin
        // M: column i, then the rest of each row
        if (cur_off_n <= 3'd3) begin
          kal_read1     = read_banks(cur_kind_n, cur_sub_n);
          kal_read1_col = m_column(cur_kind_n, cur_off_n[1:0]);
        end
        if (cur_sub_n == 1'b0 && cur_off_n == 3'd0) begin
          kal_est1_read = 1'b1;
        end
        if (cur_sub_n == 1'b0 && cur_kind_n == 2'd0 && cur_off_n <= 3'd2) begin
          kal_config_read = 1'b1;
        end
        if (cur_sub_n == 1'b0 && cur_kind_n == 2'd0 && cur_off_n >= 3'd1 && cur_off_n <= 3'd4) begin
          kal_state_read  = 1'b1;
          kal_state_index = 2'(cur_off_n - 3'd1);
        end
      end else begin
        // T: columns 3, 2, 0, 1, a cycle ahead of the lane issue
        if (cur_off_n >= 3'd2 && cur_off_n <= 3'd5) begin
          kal_read1     = read_banks(cur_kind_n, cur_sub_n);
          kal_read1_col = t_column(2'(cur_off_n - 3'd2));
        end
        if (cur_sub_n == 1'b0 && cur_off_n >= 3'd4) begin
          kal_state_write = 1'b1;
          kal_state_index = cur_off_n[1:0];
        end
      end
    end

    // write-back of each row at pass offsets 12 to 15
    if (prev_live_n && prev_off_n >= 3'd4) begin
      kal_write0     = write_banks(prev_sub_n);
      kal_write0_col = (prev_kind_n == 2'd3) ? t_column(prev_off_n[1:0]) : m_column(prev_kind_n, prev_off_n[1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Front-end requests and port arbitration
  // ---------------------------------------------------------------------------

  logic        st_end;
  logic        st_want;
  logic        st_write;
  logic        st_job;
  logic [1:0]  st_index;
  logic        grant_st;
  logic        grant_pkt;
  logic        grant_cfg_stage;
  logic        grant_est0_wb;
  logic        grant_est0_stage;
  logic        grant_est1_wb;
  logic        grant_est1_stage;
  logic [4:0]  st_step_next;

  // State port: reads A0-A3, B0-B3, then prompt writes A0-A3, B0-B3
  assign st_write = st_step[3];
  assign st_job   = st_step[2];
  assign st_index = st_step[1:0];
  assign st_end   = st_step[4];
  assign st_want  = s_busy && !st_end;

  always_comb begin
    st_step_next = st_step + 5'd1;
    if (st_step_next[2] && !ctx_has_b[st_ctx]) begin
      st_step_next = st_step_next + 5'd4;
    end
  end

  assign grant_st         = st_want && !kal_state_read && !kal_state_write;
  assign grant_pkt        = pkt_pending && !kal_config_read;
  assign grant_cfg_stage  = stg_active && !cfg_reads[2] && !kal_config_read && !pkt_pending;
  assign grant_est0_wb    = wb_full[wb_drain] && est0_writes != 2'd3;
  assign grant_est0_stage = stg_active && est0_reads != 2'd3 && !grant_est0_wb;
  assign grant_est1_wb    = wb_full[wb_drain] && !est1_writes[2] && !kal_est1_read;
  assign grant_est1_stage = stg_active && !est1_reads[2] && !kal_est1_read && !grant_est1_wb;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [3:0]       cov_csb0_n;
  logic [3:0][7:0]  cov_addr0_n;
  logic [3:0]       cov_csb1_n;
  logic [3:0][7:0]  cov_addr1_n;
  logic [3:0]       sp_csb0_n;
  logic [3:0]       sp_web0_n;
  logic [3:0][3:0]  sp_wmask0_n;
  logic [3:0][7:0]  sp_addr0_n;
  logic [3:0][31:0] sp_din0_n;
  logic [15:0]      prompt_word;

  // Prompt bytes of the job in the order of the state words
  always_comb begin
    if (st_job) begin
      prompt_word = st_index[1] ? second_data[47:32] : second_data[63:48];
    end else begin
      prompt_word = st_index[1] ? head_data[47:32] : head_data[63:48];
    end
  end

  always_comb begin
    cov_csb0_n  = '1;
    cov_addr0_n = cov_addr0;
    cov_csb1_n  = '1;
    cov_addr1_n = cov_addr1;
    sp_csb0_n   = '1;
    sp_web0_n   = '1;
    sp_wmask0_n = sp_wmask0;
    sp_addr0_n  = sp_addr0;
    sp_din0_n   = sp_din0;

    if (!sweep_done) begin
      // every word of every bank once
      for (int b = 0; b < 4; b++) begin
        cov_csb0_n[b]  = 1'b0;
        cov_addr0_n[b] = sweep_count[7:0];
        sp_csb0_n[b]   = 1'b0;
        sp_web0_n[b]   = 1'b0;
        sp_wmask0_n[b] = 4'hF;
        sp_addr0_n[b]  = sweep_count[7:0];
      end
      sp_din0_n[STATE]  = '0;
      sp_din0_n[CONFIG] = config_default(sweep_count[1:0]);
      sp_din0_n[EST0]   = '0;
      sp_din0_n[EST1]   = (sweep_count[1:0] == 2'd3) ? 32'd0 : {8'd0, RINIT_DEFAULT, 18'h10000};
    end else begin
      // covariance banks
      for (int b = 0; b < 4; b++) begin
        if (kal_read1[b]) begin
          cov_csb1_n[b]  = 1'b0;
          cov_addr1_n[b] = {cur_channel_n, kal_read1_col};
        end
        if (kal_write0[b]) begin
          cov_csb0_n[b]  = 1'b0;
          cov_addr0_n[b] = {prev_channel_n, kal_write0_col};
        end
      end

      // state
      if (kal_state_read || kal_state_write) begin
        sp_csb0_n[STATE]   = 1'b0;
        sp_web0_n[STATE]   = !kal_state_write;
        sp_wmask0_n[STATE] = 4'b0111;
        sp_addr0_n[STATE]  = {cur_channel_n, kal_state_index};
        sp_din0_n[STATE]   = {8'd0, kal_x[kal_state_index]};
      end else if (grant_st) begin
        sp_csb0_n[STATE]   = 1'b0;
        sp_web0_n[STATE]   = !st_write;
        sp_wmask0_n[STATE] = 4'b1000;
        sp_addr0_n[STATE]  = {ctx_channel[{st_ctx, st_job}], st_index};
        sp_din0_n[STATE]   = {st_index[0] ? prompt_word[7:0] : prompt_word[15:8], 24'd0};
      end

      // config
      if (kal_config_read) begin
        sp_csb0_n[CONFIG]  = 1'b0;
        sp_addr0_n[CONFIG] = {cur_channel_n, cur_off_n[1:0]};
      end else if (grant_pkt) begin
        sp_csb0_n[CONFIG]   = 1'b0;
        sp_web0_n[CONFIG]   = 1'b0;
        sp_wmask0_n[CONFIG] = 4'hF;
        sp_addr0_n[CONFIG]  = pkt_addr;
        sp_din0_n[CONFIG]   = pkt_value;
      end else if (grant_cfg_stage) begin
        sp_csb0_n[CONFIG]  = 1'b0;
        sp_addr0_n[CONFIG] = {ctx_channel[{es_ctx, es_job}], cfg_reads[1:0]};
      end

      // est0
      if (grant_est0_wb) begin
        sp_csb0_n[EST0]   = 1'b0;
        sp_web0_n[EST0]   = 1'b0;
        sp_wmask0_n[EST0] = 4'hF;
        sp_addr0_n[EST0]  = {wb_channel[wb_drain], est0_writes};
        sp_din0_n[EST0]   = wb_est0[{wb_drain, est0_writes}];
      end else if (grant_est0_stage) begin
        sp_csb0_n[EST0]  = 1'b0;
        sp_addr0_n[EST0] = {ctx_channel[{es_ctx, es_job}], est0_reads};
      end

      // est1
      if (kal_est1_read) begin
        sp_csb0_n[EST1]  = 1'b0;
        sp_addr0_n[EST1] = {cur_channel_n, cur_kind_n};
      end else if (grant_est1_wb) begin
        sp_csb0_n[EST1]   = 1'b0;
        sp_web0_n[EST1]   = 1'b0;
        sp_wmask0_n[EST1] = 4'hF;
        sp_addr0_n[EST1]  = {wb_channel[wb_drain], est1_writes[1:0]};
        sp_din0_n[EST1]   = wb_est1[{wb_drain, est1_writes[1:0]}];
      end else if (grant_est1_stage) begin
        sp_csb0_n[EST1]  = 1'b0;
        sp_addr0_n[EST1] = {ctx_channel[{es_ctx, es_job}], est1_reads[1:0]};
      end
    end
  end

  // Chip selects and write enables reset, so no reset edge cuts a write short
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cov_csb0      <= '1;
      cov_web0      <= '1;
      cov_csb1      <= '1;
      sp_csb0       <= '1;
      sp_web0       <= '1;
      sweep_write_q <= 1'b0;
    end else begin
      cov_csb0      <= cov_csb0_n;
      cov_web0      <= cov_csb0_n;
      cov_csb1      <= cov_csb1_n;
      sp_csb0       <= sp_csb0_n;
      sp_web0       <= sp_web0_n;
      sweep_write_q <= !sweep_done;
    end
  end

  always_ff @(posedge gclk) begin
    cov_addr0 <= cov_addr0_n;
    cov_addr1 <= cov_addr1_n;
    sp_wmask0 <= sp_wmask0_n;
    sp_addr0  <= sp_addr0_n;
    sp_din0   <= sp_din0_n;
  end

  // Covariance write data comes straight from the lane result registers
  for (genvar b = 0; b < 4; b++) begin : gen_cov_din
    logic [7:0] addr;

    assign addr = cov_addr0[b];

    always_comb begin
      if (sweep_write_q) begin
        cov_din0[b] = (addr[1:0] == 2'(b)) ? {8'd0, pinit_default(b), 18'h10000} : 32'd0;
      end else begin
        cov_din0[b] = {8'd0, kal_cov[b]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  assign sweep_done = sweep_count[8];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read return tags
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      st_tag_valid   <= '0;
      cfg_tag_valid  <= '0;
      est0_tag_valid <= '0;
      est1_tag_valid <= '0;
    end else begin
      st_tag_valid   <= {st_tag_valid[1:0], grant_st && !st_write && sweep_done && !kal_state_read && !kal_state_write};
      cfg_tag_valid  <= {cfg_tag_valid[1:0], grant_cfg_stage && sweep_done && !kal_config_read && !grant_pkt};
      est0_tag_valid <= {est0_tag_valid[1:0], grant_est0_stage && sweep_done};
      est1_tag_valid <= {est1_tag_valid[1:0], grant_est1_stage && sweep_done && !kal_est1_read};
    end
  end

  always_ff @(posedge gclk) begin
    st_tag_job     <= {st_tag_job[1:0], st_job};
    st_tag_index   <= {st_tag_index[1:0], st_index};
    cfg_tag_index  <= {cfg_tag_index[1:0], cfg_reads[1:0]};
    est0_tag_index <= {est0_tag_index[1:0], est0_reads};
    est1_tag_index <= {est1_tag_index[1:0], est1_reads[1:0]};
  end

  // ---------------------------------------------------------------------------
  // Pair contexts
  // ---------------------------------------------------------------------------

  // Two pairs can be in the front end at once: the one in the state stage
  // and an older one waiting for the estimator or for the engine.
  function automatic logic [1:0] next_job(input logic ctx, input logic job, input logic [1:0] has_b);
    if (!job && has_b[ctx])
      return {ctx, 1'b1};
    return {!ctx, 1'b0};
  endfunction

  logic       disc_accept;
  logic       est_accept;
  logic       jobs_sent;
  logic [1:0] ctx_free;
  logic [1:0] ctx_alloc;

  assign disc_accept = disc_in_valid && disc_in_ready;
  assign est_accept  = est_in_valid && est_in_ready;

  // A context is free once its last channel has gone to the engine
  always_comb begin
    ctx_free  = '0;
    ctx_alloc = '0;
    if (hand_a && !ctx_has_b[eng_ctx])
      ctx_free[eng_ctx] = 1'b1;
    if (hand_b)
      ctx_free[eng_ctx] = 1'b1;
    if (issue_pair)
      ctx_alloc[alloc_ctx] = 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ctx_valid <= '0;
      ctx_fresh <= '0;
      alloc_ctx <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (ctx_alloc[c]) begin
          ctx_valid[c] <= 1'b1;
          ctx_fresh[c] <= 1'b1;
        end else if (ctx_free[c]) begin
          ctx_valid[c] <= 1'b0;
        end
        if (est_accept && es_ctx == 1'(c) && (es_job || !ctx_has_b[c])) begin
          ctx_fresh[c] <= 1'b0;
        end
      end
      if (issue_pair) begin
        alloc_ctx <= !alloc_ctx;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_pair) begin
      ctx_has_b[alloc_ctx]      <= issue_second;
      ctx_channel[{alloc_ctx, 1'b0}] <= head_channel;
      ctx_channel[{alloc_ctx, 1'b1}] <= second_channel;
      ctx_first[{alloc_ctx, 1'b0}]   <= head_first;
      ctx_first[{alloc_ctx, 1'b1}]   <= second_first && issue_second;
    end
  end

  // ---------------------------------------------------------------------------
  // State stage: previous prompt, new prompt, discriminator jobs
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s_busy <= 1'b0;
    end else if (issue_pair) begin
      s_busy <= 1'b1;
    end else if (release_pair) begin
      s_busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_pair) begin
      st_ctx <= alloc_ctx;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      st_step <= 5'h10;
    end else if (issue_pair) begin
      st_step <= '0;
    end else if (grant_st) begin
      st_step <= st_step_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_pair) begin
      prompt_count <= '0;
    end else if (st_tag_valid[2]) begin
      prompt_count[st_tag_job[2]] <= prompt_count[st_tag_job[2]] + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (st_tag_valid[2]) begin
      prompt[{st_tag_job[2], st_tag_index[2]}] <= sp_rdata0[STATE][31:24];
    end
  end

  // Discriminator jobs, A then B
  assign disc_next = disc_sent[0];
  assign jobs_sent = disc_sent[0] && (disc_sent[1] || !ctx_has_b[st_ctx]);

  assign release_pair = s_busy && jobs_sent && st_end;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      disc_req_q <= 1'b0;
      disc_sent  <= '0;
    end else if (issue_pair) begin
      disc_req_q <= 1'b0;
      disc_sent  <= '0;
    end else if (disc_accept) begin
      disc_req_q            <= 1'b0;
      disc_sent[disc_job_q] <= 1'b1;
    end else if (s_busy && !disc_req_q && !disc_sent[disc_next]
                 && (!disc_next || ctx_has_b[st_ctx]) && prompt_count[disc_next] >= 3'd4) begin
      disc_req_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!disc_req_q) begin
      disc_job_q <= disc_next;
    end
  end

  assign disc_in_valid = disc_req_q;

  always_comb begin
    if (disc_job_q) begin
      {disc_ei, disc_eq, disc_pi, disc_pq, disc_li, disc_lq} = second_data;
    end else begin
      {disc_ei, disc_eq, disc_pi, disc_pq, disc_li, disc_lq} = head_data;
    end
    if (ctx_first[{st_ctx, disc_job_q}]) begin
      disc_pip = '0;
      disc_pqp = '0;
    end else begin
      disc_pip = {prompt[{disc_job_q, 2'd0}], prompt[{disc_job_q, 2'd1}]};
      disc_pqp = {prompt[{disc_job_q, 2'd2}], prompt[{disc_job_q, 2'd3}]};
    end
  end

  // Discriminator results arrive in job order
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      dr_ctx <= 1'b0;
      dr_job <= 1'b0;
    end else if (disc_out_valid) begin
      {dr_ctx, dr_job} <= next_job(dr_ctx, dr_job, ctx_has_b);
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_pair) begin
      {ctx_disc[{alloc_ctx, 1'b1}], ctx_disc[{alloc_ctx, 1'b0}]} <= '0;
    end
    if (disc_out_valid) begin
      ctx_disc[{dr_ctx, dr_job}]  <= 1'b1;
      ctx_z[{dr_ctx, dr_job}]     <= {disc_z0, disc_z1, disc_z2};
      ctx_power[{dr_ctx, dr_job}] <= disc_power;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimator stage: staging words, jobs in order
  // ---------------------------------------------------------------------------

  logic stg_start;

  assign stg_start = !stg_active && !stg_done && ctx_fresh[es_ctx] && (!es_job || ctx_has_b[es_ctx]);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      es_ctx     <= 1'b0;
      es_job     <= 1'b0;
      stg_active <= 1'b0;
      stg_done   <= 1'b0;
    end else if (est_accept) begin
      {es_ctx, es_job} <= next_job(es_ctx, es_job, ctx_has_b);
      stg_done         <= 1'b0;
    end else if (stg_start) begin
      stg_active <= 1'b1;
      cfg_reads  <= '0;
      est0_reads <= '0;
      est1_reads <= '0;
    end else begin
      if (stg_active && cfg_reads[2] && est0_reads == 2'd3 && est1_reads[2]) begin
        stg_active <= 1'b0;
        stg_done   <= 1'b1;
      end
      if (grant_cfg_stage) begin
        cfg_reads <= cfg_reads + 3'd1;
      end
      if (grant_est0_stage) begin
        est0_reads <= est0_reads + 2'd1;
      end
      if (grant_est1_stage) begin
        est1_reads <= est1_reads + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (stg_start) begin
      stg_have <= '0;
    end else begin
      if (cfg_tag_valid[2]) begin
        stg_have[cfg_tag_index[2]] <= 1'b1;
      end
      if (est0_tag_valid[2]) begin
        stg_have[4 + int'(est0_tag_index[2])] <= 1'b1;
      end
      if (est1_tag_valid[2]) begin
        stg_have[7 + int'(est1_tag_index[2])] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (cfg_tag_valid[2]) begin
      stg_cfg[cfg_tag_index[2]] <= sp_rdata0[CONFIG];
    end
    if (est0_tag_valid[2]) begin
      stg_est0[est0_tag_index[2]] <= sp_rdata0[EST0];
    end
    if (est1_tag_valid[2]) begin
      stg_est1[est1_tag_index[2]] <= sp_rdata0[EST1];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      est_req_q <= 1'b0;
    end else if (est_accept) begin
      est_req_q <= 1'b0;
    end else if (stg_done && &stg_have && ctx_disc[{es_ctx, es_job}]
                 && 2'(est_inflight) + 2'(wb_full[0]) + 2'(wb_full[1]) < 2'd2) begin
      est_req_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      est_inflight <= '0;
    end else begin
      est_inflight <= est_inflight + (est_accept ? 2'd1 : 2'd0) - (est_out_valid ? 2'd1 : 2'd0);
    end
  end

  assign est_in_valid = est_req_q;
  assign est_power    = ctx_power[{es_ctx, es_job}];
  assign est_first    = ctx_first[{es_ctx, es_job}];
  assign est_est0     = stg_est0;
  assign est_est1     = stg_est1;
  assign est_cfg      = stg_cfg;

  // ---------------------------------------------------------------------------
  // Estimator results and their write-back, est1 word 0 first
  // ---------------------------------------------------------------------------

  // Results can follow each other closely, so two buffers take them
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      er_ctx  <= 1'b0;
      er_job  <= 1'b0;
      wb_fill <= 1'b0;
    end else if (est_out_valid) begin
      {er_ctx, er_job} <= next_job(er_ctx, er_job, ctx_has_b);
      wb_fill          <= !wb_fill;
    end
  end

  always_ff @(posedge gclk) begin
    if (est_out_valid) begin
      for (int k = 0; k < 4; k++) begin
        wb_est1[{wb_fill, 2'(k)}] <= est_out_est1[k];
      end
      for (int k = 0; k < 3; k++) begin
        wb_est0[{wb_fill, 2'(k)}] <= est_out_est0[k];
      end
      wb_channel[wb_fill]     <= ctx_channel[{er_ctx, er_job}];
      wb_owner[wb_fill]       <= {er_ctx, er_job};
      ctx_cn0[{er_ctx, er_job}]  <= est_cn0;
      ctx_lock[{er_ctx, er_job}] <= est_lock;
      ctx_wend[{er_ctx, er_job}] <= est_window_end;
      ctx_seq[{er_ctx, er_job}]  <= est_sequence;
    end
  end

  logic wb_last;

  assign wb_last = (est0_writes == 2'd3 || (est0_writes == 2'd2 && grant_est0_wb))
                   && (est1_writes[2] || (est1_writes == 3'd3 && grant_est1_wb));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wb_full     <= '0;
      wb_drain    <= 1'b0;
      est0_writes <= '0;
      est1_writes <= '0;
    end else begin
      if (est_out_valid) begin
        wb_full[wb_fill] <= 1'b1;
      end
      if (wb_full[wb_drain] && wb_last) begin
        wb_full[wb_drain] <= 1'b0;
        wb_drain          <= !wb_drain;
        est0_writes       <= '0;
        est1_writes       <= '0;
      end else begin
        if (grant_est0_wb) begin
          est0_writes <= est0_writes + 2'd1;
        end
        if (grant_est1_wb) begin
          est1_writes <= est1_writes + 3'd1;
        end
      end
    end
  end

  // A job is ready for the engine once its R words are being written back
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ctx_ready <= '0;
    end else begin
      if (hand_a) begin
        ctx_ready[{eng_ctx, 1'b0}] <= 1'b0;
      end
      if (hand_b) begin
        ctx_ready[{eng_ctx, 1'b1}] <= 1'b0;
      end
      if (grant_est1_wb && est1_writes == 3'd0) begin
        ctx_ready[wb_owner[wb_drain]] <= 1'b1;
      end
    end
  end

  // Results of the pair in the engine
  assign fe_z          = {ctx_z[{eng_ctx, 1'b1}], ctx_z[{eng_ctx, 1'b0}]};
  assign fe_cn0        = {ctx_cn0[{eng_ctx, 1'b1}], ctx_cn0[{eng_ctx, 1'b0}]};
  assign fe_lock       = {ctx_lock[{eng_ctx, 1'b1}], ctx_lock[{eng_ctx, 1'b0}]};
  assign fe_window_end = {ctx_wend[{eng_ctx, 1'b1}], ctx_wend[{eng_ctx, 1'b0}]};
  assign fe_sequence   = {ctx_seq[{eng_ctx, 1'b1}], ctx_seq[{eng_ctx, 1'b0}]};

  // Channel and start flag of the pass in its first eight cycles
  assign pass_channel = cur_channel;
  assign pass_first   = cur_first;

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pkt_pending <= 1'b0;
    end else if (issue_packet && head_data[35]) begin
      pkt_pending <= 1'b1;
    end else if (grant_pkt && sweep_done) begin
      pkt_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue_packet) begin
      pkt_addr  <= {head_channel, head_data[33:32]};
      pkt_value <= head_data[31:0];
    end
  end

  assign packet_ready = sweep_done && !pkt_pending;
  assign pair_ready   = sweep_done && !s_busy && !ctx_valid[alloc_ctx];

  // ---------------------------------------------------------------------------
  // Reciprocal issue cycles
  // ---------------------------------------------------------------------------

  // The Kalman engine owns offset 3 of every slot; the other cycles alternate
  logic kal_cycle_n;

  assign kal_cycle_n = cur_valid_n && cur_off_n == 3'd3;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      grant_kalman <= 1'b0;
      grant_disc   <= 1'b0;
      grant_est    <= 1'b0;
      turn_est     <= 1'b0;
    end else begin
      grant_kalman <= kal_cycle_n;
      grant_disc   <= !kal_cycle_n && !turn_est;
      grant_est    <= !kal_cycle_n && turn_est;
      if (!kal_cycle_n) begin
        turn_est <= !turn_est;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gate enable
  // ---------------------------------------------------------------------------

  assign active = pending || !sweep_done || s_busy || pkt_pending || engine_busy
                  || ctx_valid != 2'b00 || wb_full != 2'b00 || stg_active
                  || cov_csb0 != 4'hF || cov_csb1 != 4'hF || sp_csb0 != 4'hF
                  || st_tag_valid != 3'b000 || cfg_tag_valid != 3'b000
                  || est0_tag_valid != 3'b000 || est1_tag_valid != 3'b000
                  || est_inflight != 2'd0 || est_req_q || disc_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_q <= 1'b1;
    end else begin
      gate_q <= active;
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

  // No port-1 read and port-0 write of one address in one cycle
  for (genvar b = 0; b < 4; b++) begin : gen_port_check
    assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
      !(!cov_csb0[b] && !cov_csb1[b] && cov_addr0[b] == cov_addr1[b]));
  end

  // Loop of every pass, from the sampling edge of its first read to the
  // loading of its last write-back register, within 14 cycles (LANES = 4)
  logic [5:0] tick;
  logic [5:0] cur_read_tick;
  logic [5:0] prev_read_tick;
  logic       first_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
    end else begin
      tick <= tick + 6'd1;
    end
  end

  assign first_read = cur_live && cov_csb1 != 4'hF
                      && (cur_kind == 2'd3 ? cur_off == 3'd2 : cur_off == 3'd0);

  always_ff @(posedge clk) begin
    if (first_read) begin
      cur_read_tick <= tick;
    end
    if (cur_end) begin
      prev_read_tick <= cur_read_tick;
    end
  end

  if (LANES == 4) begin : gen_loop_check
    assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
      !(prev_live && prev_off == 3'd7 && cov_csb0 != 4'hF) || (6'(tick - prev_read_tick) - 6'd1) <= 6'd14);
  end

  // An estimator result always finds a free write-back buffer
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !(est_out_valid && wb_full[wb_fill]));

endmodule

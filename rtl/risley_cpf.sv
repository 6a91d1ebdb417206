// -----------------------------------------------------------------------------
// risley_cpf.sv  Channel prefilter and discriminator bank
// -----------------------------------------------------------------------------

module risley_cpf
  import cpf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_nav,
  input  logic        rst_core_n,
  input  logic        rst_nav_n,
  input  logic        cor_valid,
  output logic        cor_ready,
  input  logic        cor_config,
  input  logic [5:0]  cor_channel,
  input  logic [95:0] cor_data,
  output logic        side_valid,
  output logic [5:0]  side_channel,
  output logic [7:0]  side_cn0,
  output logic [1:0]  side_lock,
  output logic        nav_valid,
  input  logic        nav_ready,
  output logic [63:0] nav_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic nav_rst_n;

  cpf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cpf_reset_sync u_nav_reset (
    .clk       (clk_nav),
    .rst_in_n  (rst_nav_n),
    .test_mode (test_mode),
    .rst_out_n (nav_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Signals between units
  // ---------------------------------------------------------------------------

  // ingest and scheduler
  logic              sweep_done;
  logic              pair_ready;
  logic              packet_ready;
  logic              release_pair;
  logic              busy_clear;
  logic [5:0]        busy_clear_channel;
  logic              busy_clear_ab;
  logic              issue_pair;
  logic              issue_second;
  logic              issue_packet;
  logic [5:0]        head_channel;
  logic [5:0]        second_channel;
  logic              head_first;
  logic              second_first;
  logic [95:0]       head_data;
  logic [95:0]       second_data;
  logic              pending;
  logic              pair_room;
  logic              pair_start;
  logic              pair_second;

  // discriminator
  logic              disc_in_valid;
  logic              disc_in_ready;
  logic [15:0]       disc_ei;
  logic [15:0]       disc_eq;
  logic [15:0]       disc_pi;
  logic [15:0]       disc_pq;
  logic [15:0]       disc_li;
  logic [15:0]       disc_lq;
  logic [15:0]       disc_pip;
  logic [15:0]       disc_pqp;
  logic              disc_out_valid;
  logic [15:0]       disc_z0;
  logic [15:0]       disc_z1;
  logic [15:0]       disc_z2;
  logic [31:0]       disc_power;

  // estimator
  logic              est_in_valid;
  logic              est_in_ready;
  logic [31:0]       est_power;
  logic              est_first;
  logic [2:0][31:0]  est_est0;
  logic [3:0][31:0]  est_est1;
  logic [3:0][31:0]  est_cfg;
  logic              est_out_valid;
  logic [2:0][31:0]  est_out_est0;
  logic [3:0][31:0]  est_out_est1;
  logic [7:0]        est_cn0;
  logic [1:0]        est_lock;
  logic              est_window_end;
  logic [7:0]        est_sequence;

  // reciprocal
  logic              grant_kalman;
  logic              grant_disc;
  logic              grant_est;
  logic              kal_recip_valid;
  cpf_float_t        kal_recip_x;
  logic [7:0]        kal_recip_tag;
  logic              disc_recip_valid;
  cpf_float_t        disc_recip_x;
  logic [7:0]        disc_recip_tag;
  logic              est_recip_valid;
  cpf_float_t        est_recip_x;
  logic [7:0]        est_recip_tag;
  logic              recip_in_valid;
  cpf_float_t        recip_in_x;
  logic [7:0]        recip_in_tag;
  logic              recip_out_valid;
  cpf_float_t        recip_out_y;
  logic [7:0]        recip_out_tag;
  logic              recip_early_valid;
  cpf_float_t        recip_early_y;
  logic [7:0]        recip_early_tag;

  // passes
  logic              cur_live;
  logic [2:0]        cur_off;
  logic [1:0]        cur_kind;
  logic              cur_ab;
  logic              cur_sub;
  logic              cur_first;
  logic              prev_live;
  logic [2:0]        prev_off;
  logic [1:0]        prev_kind;
  logic              prev_ab;
  logic              prev_sub;
  logic              engine_busy;
  logic [1:0]        hand;
  logic [1:0][47:0]  fe_z;
  logic [5:0]        pass_channel;
  logic              pass_first;
  logic [1:0][7:0]   fe_cn0;
  logic [1:0][1:0]   fe_lock;
  logic [1:0]        fe_window_end;
  logic [1:0][7:0]   fe_sequence;
  logic [3:0][23:0]  kal_x;
  logic [3:0][23:0]  kal_cov;
  logic              result_valid;
  logic              result_ab;
  logic [1:0]        result_kind;
  logic [15:0]       result_res;
  logic [15:0]       result_var;

  // banks
  logic [3:0]        cov_csb0;
  logic [3:0]        cov_web0;
  logic [3:0][7:0]   cov_addr0;
  logic [3:0][31:0]  cov_din0;
  logic [3:0]        cov_csb1;
  logic [3:0][7:0]   cov_addr1;
  logic [3:0][31:0]  cov_rdata;
  logic [3:0]        sp_csb0;
  logic [3:0]        sp_web0;
  logic [3:0][3:0]   sp_wmask0;
  logic [3:0][7:0]   sp_addr0;
  logic [3:0][31:0]  sp_din0;
  logic [3:0][31:0]  sp_rdata0;

  // output FIFO
  logic              fifo_w_en;
  logic [127:0]      fifo_w_data;
  logic              beat_valid;
  logic [5:0]        beat_channel;
  logic [7:0]        beat_cn0;
  logic [1:0]        beat_lock;
  logic [2:0]        fifo_w_free;
  logic              fifo_peer_reset;

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------

  cpf_ingest u_ingest (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cor_valid          (cor_valid),
    .cor_ready          (cor_ready),
    .cor_config         (cor_config),
    .cor_channel        (cor_channel),
    .cor_data           (cor_data),
    .sweep_done         (sweep_done),
    .pair_ready         (pair_ready),
    .packet_ready       (packet_ready),
    .release_pair       (release_pair),
    .busy_clear         (busy_clear),
    .busy_clear_channel (busy_clear_channel),
    .issue_pair         (issue_pair),
    .issue_second       (issue_second),
    .issue_packet       (issue_packet),
    .head_channel       (head_channel),
    .second_channel     (second_channel),
    .head_first         (head_first),
    .second_first       (second_first),
    .head_data          (head_data),
    .second_data        (second_data),
    .pending            (pending)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  cpf_scheduler #(.LANES(LANES)) u_scheduler (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done),
    .pair_ready         (pair_ready),
    .packet_ready       (packet_ready),
    .release_pair       (release_pair),
    .busy_clear         (busy_clear),
    .busy_clear_channel (busy_clear_channel),
    .busy_clear_ab      (busy_clear_ab),
    .issue_pair         (issue_pair),
    .issue_second       (issue_second),
    .issue_packet       (issue_packet),
    .head_channel       (head_channel),
    .second_channel     (second_channel),
    .head_first         (head_first),
    .second_first       (second_first),
    .head_data          (head_data),
    .second_data        (second_data),
    .pending            (pending),
    .pair_room          (pair_room),
    .pair_start         (pair_start),
    .pair_second        (pair_second),
    .disc_in_valid      (disc_in_valid),
    .disc_in_ready      (disc_in_ready),
    .disc_ei            (disc_ei),
    .disc_eq            (disc_eq),
    .disc_pi            (disc_pi),
    .disc_pq            (disc_pq),
    .disc_li            (disc_li),
    .disc_lq            (disc_lq),
    .disc_pip           (disc_pip),
    .disc_pqp           (disc_pqp),
    .disc_out_valid     (disc_out_valid),
    .disc_z0            (disc_z0),
    .disc_z1            (disc_z1),
    .disc_z2            (disc_z2),
    .disc_power         (disc_power),
    .est_in_valid       (est_in_valid),
    .est_in_ready       (est_in_ready),
    .est_power          (est_power),
    .est_first          (est_first),
    .est_est0           (est_est0),
    .est_est1           (est_est1),
    .est_cfg            (est_cfg),
    .est_out_valid      (est_out_valid),
    .est_out_est0       (est_out_est0),
    .est_out_est1       (est_out_est1),
    .est_cn0            (est_cn0),
    .est_lock           (est_lock),
    .est_window_end     (est_window_end),
    .est_sequence       (est_sequence),
    .grant_kalman       (grant_kalman),
    .grant_disc         (grant_disc),
    .grant_est          (grant_est),
    .cur_live           (cur_live),
    .cur_off            (cur_off),
    .cur_kind           (cur_kind),
    .cur_ab             (cur_ab),
    .cur_sub            (cur_sub),
    .cur_first          (cur_first),
    .prev_live          (prev_live),
    .prev_off           (prev_off),
    .prev_kind          (prev_kind),
    .prev_ab            (prev_ab),
    .prev_sub           (prev_sub),
    .engine_busy        (engine_busy),
    .hand               (hand),
    .fe_z               (fe_z),
    .pass_channel       (pass_channel),
    .pass_first         (pass_first),
    .fe_cn0             (fe_cn0),
    .fe_lock            (fe_lock),
    .fe_window_end      (fe_window_end),
    .fe_sequence        (fe_sequence),
    .kal_x              (kal_x),
    .kal_cov            (kal_cov),
    .cov_csb0           (cov_csb0),
    .cov_web0           (cov_web0),
    .cov_addr0          (cov_addr0),
    .cov_din0           (cov_din0),
    .cov_csb1           (cov_csb1),
    .cov_addr1          (cov_addr1),
    .sp_csb0            (sp_csb0),
    .sp_web0            (sp_web0),
    .sp_wmask0          (sp_wmask0),
    .sp_addr0           (sp_addr0),
    .sp_din0            (sp_din0),
    .sp_rdata0          (sp_rdata0)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  cpf_discriminator u_discriminator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (disc_in_valid),
    .in_ready        (disc_in_ready),
    .in_ei           (disc_ei),
    .in_eq           (disc_eq),
    .in_pi           (disc_pi),
    .in_pq           (disc_pq),
    .in_li           (disc_li),
    .in_lq           (disc_lq),
    .in_pip          (disc_pip),
    .in_pqp          (disc_pqp),
    .out_valid       (disc_out_valid),
    .out_z0          (disc_z0),
    .out_z1          (disc_z1),
    .out_z2          (disc_z2),
    .out_power       (disc_power),
    .recip_grant     (grant_disc),
    .recip_req_valid (disc_recip_valid),
    .recip_req_x     (disc_recip_x),
    .recip_req_tag   (disc_recip_tag),
    .recip_rsp_valid (recip_out_valid),
    .recip_rsp_y     (recip_out_y),
    .recip_rsp_tag   (recip_out_tag)
  );

  cpf_estimator u_estimator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (est_in_valid),
    .in_ready        (est_in_ready),
    .in_power        (est_power),
    .in_first        (est_first),
    .in_est0_w0      (est_est0[0]),
    .in_est0_w1      (est_est0[1]),
    .in_est0_w2      (est_est0[2]),
    .in_est1_w0      (est_est1[0]),
    .in_est1_w1      (est_est1[1]),
    .in_est1_w2      (est_est1[2]),
    .in_est1_w3      (est_est1[3]),
    .in_cfg_w0       (est_cfg[0]),
    .in_cfg_w1       (est_cfg[1]),
    .in_cfg_w2       (est_cfg[2]),
    .in_cfg_w3       (est_cfg[3]),
    .out_valid       (est_out_valid),
    .out_est0_w0     (est_out_est0[0]),
    .out_est0_w1     (est_out_est0[1]),
    .out_est0_w2     (est_out_est0[2]),
    .out_est1_w0     (est_out_est1[0]),
    .out_est1_w1     (est_out_est1[1]),
    .out_est1_w2     (est_out_est1[2]),
    .out_est1_w3     (est_out_est1[3]),
    .out_r0          (),
    .out_r1          (),
    .out_r2          (),
    .out_cn0         (est_cn0),
    .out_lock        (est_lock),
    .out_window_end  (est_window_end),
    .out_sequence    (est_sequence),
    .recip_grant     (grant_est),
    .recip_req_valid (est_recip_valid),
    .recip_req_x     (est_recip_x),
    .recip_req_tag   (est_recip_tag),
    .recip_rsp_valid (recip_out_valid),
    .recip_rsp_y     (recip_out_y),
    .recip_rsp_tag   (recip_out_tag)
  );

  // ---------------------------------------------------------------------------
  // Reciprocal, shared in fixed issue cycles
  // ---------------------------------------------------------------------------

  always_comb begin
    if (grant_kalman) begin
      recip_in_valid = kal_recip_valid;
      recip_in_x     = kal_recip_x;
      recip_in_tag   = kal_recip_tag;
    end else if (grant_disc) begin
      recip_in_valid = disc_recip_valid;
      recip_in_x     = disc_recip_x;
      recip_in_tag   = disc_recip_tag;
    end else begin
      recip_in_valid = est_recip_valid && grant_est;
      recip_in_x     = est_recip_x;
      recip_in_tag   = est_recip_tag;
    end
  end

  cpf_reciprocal #(.TAG_W(8)) u_reciprocal (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (recip_in_valid),
    .in_x        (recip_in_x),
    .in_tag      (recip_in_tag),
    .out_valid   (recip_out_valid),
    .out_y       (recip_out_y),
    .out_tag     (recip_out_tag),
    .early_valid (recip_early_valid),
    .early_y     (recip_early_y),
    .early_tag   (recip_early_tag)
  );

  // ---------------------------------------------------------------------------
  // Kalman engine
  // ---------------------------------------------------------------------------

  cpf_kalman #(.LANES(LANES)) u_kalman (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cur_live          (cur_live),
    .cur_off           (cur_off),
    .cur_kind          (cur_kind),
    .cur_ab            (cur_ab),
    .cur_sub           (cur_sub),
    .cur_first         (cur_first),
    .prev_live         (prev_live),
    .prev_off          (prev_off),
    .prev_kind         (prev_kind),
    .prev_ab           (prev_ab),
    .prev_sub          (prev_sub),
    .engine_busy       (engine_busy),
    .fe_z              (fe_z),
    .cov_rdata         (cov_rdata),
    .state_rdata       (sp_rdata0[0]),
    .config_rdata      (sp_rdata0[1]),
    .est1_rdata        (sp_rdata0[3]),
    .recip_grant       (grant_kalman),
    .recip_req_valid   (kal_recip_valid),
    .recip_req_x       (kal_recip_x),
    .recip_req_tag     (kal_recip_tag),
    .recip_early_valid (recip_early_valid),
    .recip_early_y     (recip_early_y),
    .recip_early_tag   (recip_early_tag),
    .cov_wdata         (kal_cov),
    .x_wdata           (kal_x),
    .result_valid      (result_valid),
    .result_ab         (result_ab),
    .result_kind       (result_kind),
    .result_res        (result_res),
    .result_var        (result_var)
  );

  // ---------------------------------------------------------------------------
  // Output and sideband
  // ---------------------------------------------------------------------------

  cpf_output u_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pair_start    (pair_start),
    .pair_second   (pair_second),
    .pair_room     (pair_room),
    .engine_busy   (engine_busy),
    .hand          (hand),
    .pass_channel  (pass_channel),
    .pass_first    (pass_first),
    .fe_cn0        (fe_cn0),
    .fe_lock       (fe_lock),
    .fe_window_end (fe_window_end),
    .fe_sequence   (fe_sequence),
    .done          (busy_clear),
    .done_ab       (busy_clear_ab),
    .result_valid  (result_valid),
    .result_ab     (result_ab),
    .result_kind   (result_kind),
    .result_res    (result_res),
    .result_var    (result_var),
    .w_free        (fifo_w_free),
    .w_peer_reset  (fifo_peer_reset),
    .w_en          (fifo_w_en),
    .w_data        (fifo_w_data),
    .beat_valid    (beat_valid),
    .beat_channel  (beat_channel),
    .beat_cn0      (beat_cn0),
    .beat_lock     (beat_lock)
  );

  cpf_async_fifo u_fifo (
    .wclk         (clk_core),
    .wrst_n       (core_rst_n),
    .w_en         (fifo_w_en),
    .w_data       (fifo_w_data),
    .w_free       (fifo_w_free),
    .w_peer_reset (fifo_peer_reset),
    .rclk         (clk_nav),
    .rrst_n       (nav_rst_n),
    .nav_valid    (nav_valid),
    .nav_ready    (nav_ready),
    .nav_data     (nav_data),
    .scan_en      (scan_en)
  );

  cpf_sideband u_sideband (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (beat_valid),
    .in_channel   (beat_channel),
    .in_cn0       (beat_cn0),
    .in_lock      (beat_lock),
    .side_valid   (side_valid),
    .side_channel (side_channel),
    .side_cn0     (side_cn0),
    .side_lock    (side_lock)
  );

  // ---------------------------------------------------------------------------
  // Channel memories
  // ---------------------------------------------------------------------------

  cpf_sram_bank #(.DUAL(1'b1)) u_bank_cov0 (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (cov_csb0[0]), .web0 (cov_web0[0]), .wmask0 (4'hF), .addr0 (cov_addr0[0]), .din0 (cov_din0[0]),
    .rdata0 (), .csb1 (cov_csb1[0]), .addr1 (cov_addr1[0]), .rdata1 (cov_rdata[0])
  );

  cpf_sram_bank #(.DUAL(1'b1)) u_bank_cov1 (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (cov_csb0[1]), .web0 (cov_web0[1]), .wmask0 (4'hF), .addr0 (cov_addr0[1]), .din0 (cov_din0[1]),
    .rdata0 (), .csb1 (cov_csb1[1]), .addr1 (cov_addr1[1]), .rdata1 (cov_rdata[1])
  );

  cpf_sram_bank #(.DUAL(1'b1)) u_bank_cov2 (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (cov_csb0[2]), .web0 (cov_web0[2]), .wmask0 (4'hF), .addr0 (cov_addr0[2]), .din0 (cov_din0[2]),
    .rdata0 (), .csb1 (cov_csb1[2]), .addr1 (cov_addr1[2]), .rdata1 (cov_rdata[2])
  );

  cpf_sram_bank #(.DUAL(1'b1)) u_bank_cov3 (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (cov_csb0[3]), .web0 (cov_web0[3]), .wmask0 (4'hF), .addr0 (cov_addr0[3]), .din0 (cov_din0[3]),
    .rdata0 (), .csb1 (cov_csb1[3]), .addr1 (cov_addr1[3]), .rdata1 (cov_rdata[3])
  );

  cpf_sram_bank #(.DUAL(1'b0)) u_bank_state (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (sp_csb0[0]), .web0 (sp_web0[0]), .wmask0 (sp_wmask0[0]), .addr0 (sp_addr0[0]), .din0 (sp_din0[0]),
    .rdata0 (sp_rdata0[0]), .csb1 (1'b1), .addr1 (8'd0), .rdata1 ()
  );

  cpf_sram_bank #(.DUAL(1'b0)) u_bank_config (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (sp_csb0[1]), .web0 (sp_web0[1]), .wmask0 (sp_wmask0[1]), .addr0 (sp_addr0[1]), .din0 (sp_din0[1]),
    .rdata0 (sp_rdata0[1]), .csb1 (1'b1), .addr1 (8'd0), .rdata1 ()
  );

  cpf_sram_bank #(.DUAL(1'b0)) u_bank_est0 (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (sp_csb0[2]), .web0 (sp_web0[2]), .wmask0 (sp_wmask0[2]), .addr0 (sp_addr0[2]), .din0 (sp_din0[2]),
    .rdata0 (sp_rdata0[2]), .csb1 (1'b1), .addr1 (8'd0), .rdata1 ()
  );

  cpf_sram_bank #(.DUAL(1'b0)) u_bank_est1 (
    .clk (clk_core), .rst_n (core_rst_n), .scan_en (scan_en),
    .csb0 (sp_csb0[3]), .web0 (sp_web0[3]), .wmask0 (sp_wmask0[3]), .addr0 (sp_addr0[3]), .din0 (sp_din0[3]),
    .rdata0 (sp_rdata0[3]), .csb1 (1'b1), .addr1 (8'd0), .rdata1 ()
  );

endmodule

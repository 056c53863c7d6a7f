module rsmp
  import rsmp_pkg::*;
#(
  parameter int COEF_W = 10,
  localparam int SCAN_CHAINS = 8
) (
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_W-1:0]    reg_addr,
  input  logic [REG_DATA_W-1:0]    reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_W-1:0]    reg_rdata,
  input  logic                     clkstop_core_req,
  output logic                     clkstop_core_ack,
  input  logic                     clkstop_ing_req,
  output logic                     clkstop_ing_ack,
  input  logic                     core_clk,
  input  logic                     ing_clk,
  input  logic                     cfg_clk,
  input  logic                     core_rst_n,
  input  logic                     ing_rst_n,
  input  logic                     cfg_rst_n,
  input  logic [TRJ_W-1:0]         trj_data,
  input  logic                     trj_valid,
  output logic                     trj_ready,
  input  logic [BEAT_W-1:0]        ing_tdata,
  input  logic                     ing_tvalid,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  output logic [BEAT_W-1:0]        egr_tdata,
  output logic [LANES-1:0]         egr_tuser,
  output logic                     egr_tvalid
);

  localparam int CORE_EVENTS = 3;
  localparam int ING_EVENTS = 2;
  localparam int CORE_CFG_W = 2 * PHASE_W + INDEX_W;
  localparam int WINDOW_TAPS = 4;
  localparam int WINDOW_W = WINDOW_TAPS * SAMPLE_W;

  // clocks
  logic core_gclk;
  logic core_fclk;
  logic ing_gclk;
  logic ing_fclk;
  logic core_gate_en;
  logic ing_gate_en;
  logic core_gate_open;
  logic ing_gate_open;
  logic ing_gate_hold;
  logic ing_catch_en;

  // resets, each named after its source and the domain it is synchronized to
  logic core_rst_core_n;
  logic ing_rst_ing_n;
  logic cfg_rst_cfg_n;
  logic core_rst_ing_n;
  logic ing_rst_core_n;
  logic core_rst_cfg_n;
  logic ing_rst_cfg_n;
  logic core_channel_rst_n;
  logic ing_channel_rst_n;
  logic status_rst_n;

  // configuration
  logic [IDLE_W-1:0]  reg_idle_cycles;
  logic [PHASE_W-1:0] reg_doppler_offset;
  logic [PHASE_W-1:0] reg_doppler_ratio;
  logic [INDEX_W-1:0] reg_resume_lag;
  logic               mark_core;
  logic               mark_ing;
  logic               busy_core;
  logic               busy_ing;
  logic [IDLE_W-1:0]  ing_idle_cycles;
  logic [PHASE_W-1:0] core_doppler_offset;
  logic [PHASE_W-1:0] core_doppler_ratio;
  logic [INDEX_W-1:0] core_resume_lag;
  logic               core_cfg_hold;

  // status and restart
  logic [CORE_EVENTS-1:0] core_event;
  logic [CORE_EVENTS-1:0] core_event_cfg;
  logic [ING_EVENTS-1:0]  ing_event;
  logic [ING_EVENTS-1:0]  ing_event_cfg;
  logic                   ev_underrun;
  logic                   ev_overrun;
  logic                   ev_seg_underflow;
  logic                   ev_fifo_ovf;
  logic                   ev_ing_drop;
  logic                   warmup_done;
  logic                   restart_cmd_req;
  logic                   restart_cmd_ack;
  logic                   restart_ing_req;
  logic                   restart_ing_ack;
  logic                   clear;
  logic                   quiesce;
  logic                   ev_underrun_core;
  logic                   ev_overrun_core;
  logic                   ev_seg_underflow_core;
  logic                   fifo_ovf;
  logic                   ing_drop;

  // fifo to history
  logic [WORD_W-1:0] fifo_data;
  logic              fifo_empty;
  logic              fifo_pop;

  // core datapath
  logic [INDEX_W-1:0]                     write_count;
  logic [INDEX_W-1:0]                     fill_count;
  logic [INDEX_W-1:0]                     window_base;
  logic                                   read_beat;
  logic [BANKS-1:0]                       read_enable;
  logic [BANK_ADDR_W-1:0]                 read_word;
  logic [BANK_ADDR_W-1:0]                 read_word_next;
  logic [2:0]                             read_phase;
  logic                                   read_issue;
  logic [BANKS-1:0][SAMPLE_W-1:0]         bank_data;
  logic [LANES-1:0][2:0]                  traj_select;
  logic [LANES-1:0][COEF_W-1:0]           traj_mu;
  logic [LANES-1:0][PHASE_W-1:0]          traj_theta;
  logic [LANES-1:0]                       traj_valid;
  logic [LANES-1:0][WINDOW_W-1:0]         lane_window;
  logic [LANES-1:0][COEF_W-1:0]           lane_mu;
  logic [LANES-1:0][PHASE_W-1:0]          lane_theta;
  logic [LANES-1:0]                       lane_valid;
  logic [LANES-1:0][SAMPLE_W-1:0]         lane_sample;

  // root clock gates and their free-running twins
  rsmp_clkgate u_cg_core (
    .clk        (core_clk),
    .gate       (core_gate_en),
    .test_enable(test_mode),
    .gclk       (core_gclk)
  );

  rsmp_clkgate u_cg_core_on (
    .clk        (core_clk),
    .gate       (1'b1),
    .test_enable(test_mode),
    .gclk       (core_fclk)
  );

  // the ingest gate also pulses once for a beat caught while it is closed
  rsmp_clkgate u_cg_ing (
    .clk        (ing_clk),
    .gate       (ing_gate_en || ing_gate_hold),
    .test_enable(test_mode),
    .gclk       (ing_gclk)
  );

  rsmp_clkgate u_cg_ing_on (
    .clk        (ing_clk),
    .gate       (1'b1),
    .test_enable(test_mode),
    .gclk       (ing_fclk)
  );

  // the gated clock pulses at the next edge
  assign core_gate_open = core_gate_en || test_mode;
  assign ing_gate_open = ing_gate_en || test_mode;

  // reset synchronizers
  rsmp_rst_sync #(
    .FOREIGN(1'b0)
  ) u_rst_sync_core (
    .clk      (core_fclk),
    .own_rst_n(core_rst_n),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_core_n)
  );

  rsmp_rst_sync #(
    .FOREIGN(1'b0)
  ) u_rst_sync_ing (
    .clk      (ing_fclk),
    .own_rst_n(ing_rst_n),
    .rst_in_n (ing_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ing_rst_ing_n)
  );

  rsmp_rst_sync #(
    .FOREIGN(1'b0)
  ) u_rst_sync_cfg (
    .clk      (cfg_clk),
    .own_rst_n(cfg_rst_n),
    .rst_in_n (cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_cfg_n)
  );

  rsmp_rst_sync #(
    .FOREIGN(1'b1)
  ) u_rst_sync_core_ing (
    .clk      (ing_fclk),
    .own_rst_n(ing_rst_n),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_ing_n)
  );

  rsmp_rst_sync #(
    .FOREIGN(1'b1)
  ) u_rst_sync_ing_core (
    .clk      (core_fclk),
    .own_rst_n(core_rst_n),
    .rst_in_n (ing_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ing_rst_core_n)
  );

  rsmp_rst_sync #(
    .FOREIGN(1'b1)
  ) u_rst_sync_core_cfg (
    .clk      (cfg_clk),
    .own_rst_n(cfg_rst_n),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_cfg_n)
  );

  rsmp_rst_sync #(
    .FOREIGN(1'b1)
  ) u_rst_sync_ing_cfg (
    .clk      (cfg_clk),
    .own_rst_n(cfg_rst_n),
    .rst_in_n (ing_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ing_rst_cfg_n)
  );

  // Either reset restarts the channel, so each side's channel logic takes both. Another domain's
  // reset arrives through a synchronizer on this domain's clock, asserted and released at its
  // edges, so the channel clear that it sets changes only at those edges, also in the registers
  // that it does not reset.
  assign core_channel_rst_n = core_rst_core_n && ing_rst_core_n;
  assign ing_channel_rst_n = ing_rst_ing_n && core_rst_ing_n;
  assign status_rst_n = cfg_rst_cfg_n && core_rst_cfg_n && ing_rst_cfg_n;

  // clock stop
  rsmp_clkctl #(
    .INGEST(1'b0)
  ) u_clkctl_core (
    .clk        (core_fclk),
    .rst_n      (core_rst_core_n),
    .stop_req   (clkstop_core_req),
    .stop_ack   (clkstop_core_ack),
    .gate_en    (core_gate_en),
    .quiesce    (quiesce),
    .trj_ready  (trj_ready),
    .tvalid     (1'b0),
    .idle_cycles('0),
    .catch_en   ()
  );

  rsmp_clkctl #(
    .INGEST(1'b1)
  ) u_clkctl_ing (
    .clk        (ing_fclk),
    .rst_n      (ing_rst_ing_n),
    .stop_req   (clkstop_ing_req),
    .stop_ack   (clkstop_ing_ack),
    .gate_en    (ing_gate_en),
    .quiesce    (),
    .trj_ready  (1'b0),
    .tvalid     (ing_tvalid),
    .idle_cycles(ing_idle_cycles),
    .catch_en   (ing_catch_en)
  );

  // register file and its crossings
  rsmp_regs u_regs (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_cfg_n),
    .status_rst_n    (status_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .idle_cycles     (reg_idle_cycles),
    .doppler_offset  (reg_doppler_offset),
    .doppler_ratio   (reg_doppler_ratio),
    .resume_lag      (reg_resume_lag),
    .mark_core       (mark_core),
    .mark_ing        (mark_ing),
    .cfg_busy        (busy_core || busy_ing),
    .ev_underrun     (ev_underrun),
    .ev_overrun      (ev_overrun),
    .ev_fifo_ovf     (ev_fifo_ovf),
    .ev_ing_drop     (ev_ing_drop),
    .ev_seg_underflow(ev_seg_underflow),
    .warmup_done     (warmup_done),
    .restart_req     (restart_cmd_req),
    .restart_ack     (restart_cmd_ack)
  );

  rsmp_cfg_cdc #(
    .WIDTH      (CORE_CFG_W),
    .RESET_VALUE({PHASE_W'(0), PHASE_W'(0), INDEX_W'(RESUME_DEFAULT)})
  ) u_cfg_cdc_core (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_cfg_n),
    .cfg_data  ({reg_doppler_offset, reg_doppler_ratio, reg_resume_lag}),
    .cfg_mark  (mark_core),
    .cfg_busy  (busy_core),
    .dst_clk   (core_fclk),
    .dst_rst_n (core_rst_core_n),
    .dst_shadow({core_doppler_offset, core_doppler_ratio, core_resume_lag}),
    .dst_reload(core_cfg_hold)
  );

  rsmp_cfg_cdc #(
    .WIDTH      (IDLE_W),
    .RESET_VALUE(IDLE_W'(IDLE_DEFAULT))
  ) u_cfg_cdc_ing (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_cfg_n),
    .cfg_data  (reg_idle_cycles),
    .cfg_mark  (mark_ing),
    .cfg_busy  (busy_ing),
    .dst_clk   (ing_fclk),
    .dst_rst_n (ing_rst_ing_n),
    .dst_shadow(ing_idle_cycles),
    .dst_reload()
  );

  // sticky events, counted at free-running edges on which the gated clock also pulses
  assign core_event = {ev_seg_underflow_core, ev_overrun_core, ev_underrun_core} & {CORE_EVENTS{core_gate_open}};
  assign ing_event = {ing_drop, fifo_ovf};

  rsmp_event_cdc #(
    .WIDTH(CORE_EVENTS)
  ) u_status_core (
    .src_clk  (core_fclk),
    .src_rst_n(core_channel_rst_n),
    .src_event(core_event),
    .dst_clk  (cfg_clk),
    .dst_event(core_event_cfg)
  );

  rsmp_event_cdc #(
    .WIDTH(ING_EVENTS)
  ) u_status_ing (
    .src_clk  (ing_fclk),
    .src_rst_n(ing_channel_rst_n),
    .src_event(ing_event),
    .dst_clk  (cfg_clk),
    .dst_event(ing_event_cfg)
  );

  assign {ev_seg_underflow, ev_overrun, ev_underrun} = core_event_cfg;
  assign {ev_ing_drop, ev_fifo_ovf} = ing_event_cfg;

  // restart
  rsmp_restart u_restart (
    .clk    (core_gclk),
    .rst_n  (core_channel_rst_n),
    .cmd_req(restart_cmd_req),
    .cmd_ack(restart_cmd_ack),
    .ing_req(restart_ing_req),
    .ing_ack(restart_ing_ack),
    .clear  (clear)
  );

  // ingest and fifo
  rsmp_ingest u_ingest (
    .clk        (ing_gclk),
    .clk_free   (ing_fclk),
    .rst_n      (ing_channel_rst_n),
    .gate_open  (ing_gate_open),
    .catch_en   (ing_catch_en),
    .gate_hold  (ing_gate_hold),
    .ing_tdata  (ing_tdata),
    .ing_tvalid (ing_tvalid),
    .restart_req(restart_ing_req),
    .restart_ack(restart_ing_ack),
    .rd_clk     (core_gclk),
    .rd_rst_n   (core_channel_rst_n),
    .rd_clear   (clear),
    .fifo_pop   (fifo_pop),
    .fifo_data  (fifo_data),
    .fifo_empty (fifo_empty),
    .ev_fifo_ovf(fifo_ovf),
    .ev_ing_drop(ing_drop)
  );

  // trajectory
  rsmp_traj #(
    .COEF_W(COEF_W)
  ) u_traj (
    .clk               (core_gclk),
    .rst_n             (core_rst_core_n),
    .clear             (clear),
    .cfg_hold          (core_cfg_hold),
    .quiesce           (quiesce),
    .trj_data          (trj_data),
    .trj_valid         (trj_valid),
    .trj_ready         (trj_ready),
    .cfg_doppler_offset(core_doppler_offset),
    .cfg_doppler_ratio (core_doppler_ratio),
    .cfg_resume_lag    (core_resume_lag),
    .ev_underrun       (ev_underrun_core),
    .ev_seg_underflow  (ev_seg_underflow_core),
    .warmup_done       (warmup_done),
    .write_count       (write_count),
    .fill_count        (fill_count),
    .window_base       (window_base),
    .read_beat         (read_beat),
    .read_enable       (read_enable),
    .read_word         (read_word),
    .read_word_next    (read_word_next),
    .read_phase        (read_phase),
    .lane_select       (traj_select),
    .lane_mu           (traj_mu),
    .lane_theta        (traj_theta),
    .lane_valid        (traj_valid)
  );

  // history
  rsmp_history u_history (
    .clk           (core_gclk),
    .rst_n         (core_rst_core_n),
    .clear         (clear),
    .fifo_data     (fifo_data),
    .fifo_empty    (fifo_empty),
    .fifo_pop      (fifo_pop),
    .ev_overrun    (ev_overrun_core),
    .window_base   (window_base),
    .write_count   (write_count),
    .fill_count    (fill_count),
    .read_beat     (read_beat),
    .read_enable   (read_enable),
    .read_word     (read_word),
    .read_word_next(read_word_next),
    .read_phase    (read_phase),
    .read_issue    (read_issue),
    .bank_data     (bank_data)
  );

  // window crossbar
  rsmp_xbar #(
    .COEF_W(COEF_W)
  ) u_xbar (
    .clk        (core_gclk),
    .rst_n      (core_rst_core_n),
    .clear      (clear),
    .bank_data  (bank_data),
    .select_in  (traj_select),
    .mu_in      (traj_mu),
    .theta_in   (traj_theta),
    .valid_in   (traj_valid),
    .lane_window(lane_window),
    .lane_mu    (lane_mu),
    .lane_theta (lane_theta),
    .lane_valid (lane_valid)
  );

  // lanes, lane 0 northmost
  rsmp_lane #(
    .COEF_W(COEF_W)
  ) u_lane0 (
    .clk       (core_gclk),
    .window    (lane_window[0]),
    .mu        (lane_mu[0]),
    .theta     (lane_theta[0]),
    .sample_out(lane_sample[0])
  );

  rsmp_lane #(
    .COEF_W(COEF_W)
  ) u_lane1 (
    .clk       (core_gclk),
    .window    (lane_window[1]),
    .mu        (lane_mu[1]),
    .theta     (lane_theta[1]),
    .sample_out(lane_sample[1])
  );

  rsmp_lane #(
    .COEF_W(COEF_W)
  ) u_lane2 (
    .clk       (core_gclk),
    .window    (lane_window[2]),
    .mu        (lane_mu[2]),
    .theta     (lane_theta[2]),
    .sample_out(lane_sample[2])
  );

  rsmp_lane #(
    .COEF_W(COEF_W)
  ) u_lane3 (
    .clk       (core_gclk),
    .window    (lane_window[3]),
    .mu        (lane_mu[3]),
    .theta     (lane_theta[3]),
    .sample_out(lane_sample[3])
  );

  // egress
  rsmp_egress u_egress (
    .clk        (core_gclk),
    .clk_free   (core_fclk),
    .rst_n      (core_rst_core_n),
    .clear      (clear),
    .gate_open  (core_gate_open),
    .lane_sample(lane_sample),
    .lane_valid (lane_valid),
    .read_issue (read_issue),
    .egr_tdata  (egr_tdata),
    .egr_tuser  (egr_tuser),
    .egr_tvalid (egr_tvalid)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule

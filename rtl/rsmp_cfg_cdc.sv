module rsmp_cfg_cdc
  import rsmp_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // register file side
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic [WIDTH-1:0] cfg_data,
  input  logic             cfg_mark,
  output logic             cfg_busy,

  // destination side, on the destination's free-running branch
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_shadow,
  output logic             dst_reload
);

  logic             pending_q;
  logic             req_q;
  logic [WIDTH-1:0] hold_q;
  logic             hold_reload_q;
  logic             ack_cfg;
  logic             reload_cfg;
  logic             send;
  logic             req_dst;
  logic             ack_q;
  logic             armed_q;
  logic             reload_q;
  logic             reload_request_q;
  logic [WIDTH-1:0] shadow_q;

  // register file side: a write marks the copy pending, and the copy carries every field
  assign send = !req_q && !ack_cfg && (pending_q || reload_cfg);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      pending_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      if (cfg_mark) begin
        pending_q <= 1'b1;
      end else if (send) begin
        pending_q <= 1'b0;
      end

      if (send) begin
        req_q <= 1'b1;
      end else if (ack_cfg) begin
        req_q <= 1'b0;
      end
    end
  end

  // held, not reset: a cfg reset must not change what a copy in flight carries. a copy that is
  // sent after the reload request has been seen is marked as the reload.
  always_ff @(posedge cfg_clk) begin
    if (send) begin
      hold_q <= cfg_data;
      hold_reload_q <= reload_cfg;
    end
  end

  rsmp_sync u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (ack_q),
    .q    (ack_cfg)
  );

  rsmp_sync u_reload_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (reload_request_q),
    .q    (reload_cfg)
  );

  assign cfg_busy = pending_q || req_q || ack_cfg || reload_cfg;

  // destination: hold_q is stable from the request until the acknowledge falls. the request is
  // sampled through a reset too, so that a copy already in flight at the release is recognised.
  rsmp_sync u_req_sync (
    .clk  (dst_clk),
    .rst_n(1'b1),
    .d    (req_q),
    .q    (req_dst)
  );

  // reload after a reset: armed_q rises once the request has been seen low, so no copy sent
  // before the reset can end the hold; only a copy marked as the reload ends it
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack_q <= 1'b0;
      armed_q <= 1'b0;
      reload_q <= 1'b1;
      reload_request_q <= 1'b0;
      shadow_q <= RESET_VALUE;
    end else begin
      ack_q <= req_dst;
      reload_request_q <= reload_q && armed_q;
      if (!req_dst) begin
        armed_q <= 1'b1;
      end
      if (req_dst && !ack_q) begin
        shadow_q <= hold_q;
        if (armed_q && hold_reload_q) begin
          reload_q <= 1'b0;
        end
      end
    end
  end

  // the request to cfg_clk leaves from a register of its own: a synchronizer takes one flop's output
  assign dst_shadow = shadow_q;
  assign dst_reload = reload_q;

endmodule

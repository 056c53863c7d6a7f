`timescale 1ns/1ps

module rsmp_reset_edges (
  input logic core_clk,
  input logic ing_clk,
  input logic cfg_clk,
  input logic core_rst_n,
  input logic ing_rst_n,
  input logic cfg_rst_n,
  input logic test_mode,
  input logic core_channel_rst_n,
  input logic restart_clear,
  input logic ing_channel_rst_n,
  input logic status_rst_n,
  input logic core_stop_in_reset,
  input logic ing_stop_in_reset
);

  // a change is judged a moment after it, once every edge of its time step has been recorded
  localparam realtime SETTLE_NS = 0.001;

  realtime core_edge_ns = -1.0;
  realtime ing_edge_ns = -1.0;
  realtime cfg_edge_ns = -1.0;
  int changes = 0;

  always @(posedge core_clk) core_edge_ns = $realtime;
  always @(posedge ing_clk) ing_edge_ns = $realtime;
  always @(posedge cfg_clk) cfg_edge_ns = $realtime;

  function automatic realtime last_edge(input string clock);
    case (clock)
      "core_clk": return core_edge_ns;
      "ing_clk": return ing_edge_ns;
      default: return cfg_edge_ns;
    endcase
  endfunction

  task automatic judge(input string level, input string clock, input logic value);
    realtime changed_ns;
    changed_ns = $realtime;
    changes++;
    #(SETTLE_NS);
    // values settle from their initial state before the clock's first edge
    if (last_edge(clock) >= 0.0 && last_edge(clock) != changed_ns) begin
      $error("reset edges: %s went %0d at %0.3f ns, between rising edges of %s (last at %0.3f ns)", level, value,
             changed_ns, clock, last_edge(clock));
    end
  endtask

  // another domain's reset, as a domain's logic sees it, moves only at that domain's edges
  always @(core_channel_rst_n) begin
    if (!test_mode && core_rst_n) fork judge("core_channel_rst_n", "core_clk", core_channel_rst_n); join_none
  end

  always @(restart_clear) begin
    if (!test_mode && core_rst_n) fork judge("u_restart.clear", "core_clk", restart_clear); join_none
  end

  always @(ing_channel_rst_n) begin
    if (!test_mode && ing_rst_n) fork judge("ing_channel_rst_n", "ing_clk", ing_channel_rst_n); join_none
  end

  always @(status_rst_n) begin
    if (!test_mode && cfg_rst_n) fork judge("status_rst_n", "cfg_clk", status_rst_n); join_none
  end

  // the stop controllers take their reset level on D pins, so every change counts
  always @(core_stop_in_reset) begin
    if (!test_mode) fork judge("u_clkctl_core.in_reset", "core_clk", core_stop_in_reset); join_none
  end

  always @(ing_stop_in_reset) begin
    if (!test_mode) fork judge("u_clkctl_ing.in_reset", "ing_clk", ing_stop_in_reset); join_none
  end

  final $display("reset edges: %0d changes judged", changes);

endmodule

// sign-off's bench may not reach inside the design, so tb/reset_edges.sh binds this beside it
bind rsmp rsmp_reset_edges u_reset_edges (
  .core_clk          (core_clk),
  .ing_clk           (ing_clk),
  .cfg_clk           (cfg_clk),
  .core_rst_n        (core_rst_n),
  .ing_rst_n         (ing_rst_n),
  .cfg_rst_n         (cfg_rst_n),
  .test_mode         (test_mode),
  .core_channel_rst_n(core_channel_rst_n),
  .restart_clear     (u_restart.clear),
  .ing_channel_rst_n (ing_channel_rst_n),
  .status_rst_n      (status_rst_n),
  .core_stop_in_reset(u_clkctl_core.in_reset),
  .ing_stop_in_reset (u_clkctl_ing.in_reset)
);

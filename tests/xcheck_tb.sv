`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 12.5;
  localparam real ING_PERIOD_NS = 10.0;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam real RESET_NS = 400.0;
  localparam real RUN_NS = 2000.0;
  localparam int REPORT_LIMIT = 10;
  // the resets of one pulse are released a few ns apart, in no relation to the clocks
  localparam real RELEASE_STEP_NS = 3.0;

  logic core_clk = 1'b0;
  logic ing_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ing_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        clkstop_core_ack;
  logic        clkstop_ing_ack;
  logic        trj_ready;
  logic [7:0]  scan_out;
  logic [95:0] egr_tdata;
  logic [3:0]  egr_tuser;
  logic        egr_tvalid;

  rsmp dut (
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'h0),
    .reg_wdata       (32'h0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clkstop_core_req(1'b0),
    .clkstop_core_ack(clkstop_core_ack),
    .clkstop_ing_req (1'b0),
    .clkstop_ing_ack (clkstop_ing_ack),
    .core_clk        (core_clk),
    .ing_clk         (ing_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .ing_rst_n       (ing_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .trj_data        (64'h0),
    .trj_valid       (1'b0),
    .trj_ready       (trj_ready),
    .ing_tdata       (96'h0),
    .ing_tvalid      (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h0),
    .scan_out        (scan_out),
    .egr_tdata       (egr_tdata),
    .egr_tuser       (egr_tuser),
    .egr_tvalid      (egr_tvalid)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(ING_PERIOD_NS / 2.0) ing_clk = ~ing_clk;
  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  // checked from the end of the first reset on, at every falling clock edge
  bit checking = 1'b0;
  int unknowns = 0;
  string phase = "power-up";

  wire [48:0] control_outputs = {trj_ready, reg_ack, reg_rdata, clkstop_core_ack, clkstop_ing_ack, egr_tvalid,
                                 egr_tuser, scan_out};

  function void report(input string clock_name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("X at %0.1f ns (%s, %s): trj_ready %b reg_ack %b reg_rdata %h clkstop_core_ack %b clkstop_ing_ack %b egr_tvalid %b egr_tuser %b scan_out %b",
               $realtime, phase, clock_name, trj_ready, reg_ack, reg_rdata, clkstop_core_ack, clkstop_ing_ack, egr_tvalid,
               egr_tuser, scan_out);
    end
  endfunction

  always @(negedge core_clk) if (checking && $isunknown(control_outputs)) report("core_clk");
  always @(negedge ing_clk) if (checking && $isunknown(control_outputs)) report("ing_clk");
  always @(negedge cfg_clk) if (checking && $isunknown(control_outputs)) report("cfg_clk");

  task automatic pulse_resets(input bit core, input bit ing, input bit cfg, input string name);
    phase = name;
    if (core) core_rst_n = 1'b0;
    if (ing) ing_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    #(RESET_NS);
    if (core) core_rst_n = 1'b1;
    #(RELEASE_STEP_NS);
    if (ing) ing_rst_n = 1'b1;
    #(RELEASE_STEP_NS);
    if (cfg) cfg_rst_n = 1'b1;
    #(RUN_NS);
    $display("checked after %s", name);
  endtask

  initial begin
    // every flop starts unknown; the first reset must make every control output known
    #(RESET_NS);
    core_rst_n = 1'b1;
    ing_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    #(RUN_NS);
    $display("checked after the power-up reset");
    pulse_resets(1'b1, 1'b0, 1'b0, "the core reset");
    pulse_resets(1'b0, 1'b1, 1'b0, "the ing reset");
    pulse_resets(1'b0, 1'b0, 1'b1, "the cfg reset");
    pulse_resets(1'b1, 1'b1, 1'b1, "all three resets");
    if (unknowns == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d samples with an unknown control output", unknowns);
    $fatal(1);
  end

endmodule

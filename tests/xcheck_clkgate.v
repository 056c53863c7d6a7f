`timescale 1ns/1ps

// behavioural integrated clock gate for the four-state check: the enable is latched while CLK is low
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_q;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule

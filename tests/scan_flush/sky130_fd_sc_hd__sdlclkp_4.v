`timescale 1ns/1ps

// behavioural model of the scan clock gate, which yosys read_liberty leaves out.
// checked against the cell's liberty view (sky130_fd_sc_hd__tt_025C_1v80):
//   statetable ("CLK GATE SCE", "M0"): L L L : L, L L H : H, L H L : H, L H H : H, H - - : N
//   so M0 follows GATE | SCE while CLK is low and holds while CLK is high;
//   pin GCLK state_function "(CLK*M0)", as assigned below.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_held;

  // transparent while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_held = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule

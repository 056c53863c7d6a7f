module rsmp_clkgate
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic gate,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK (clk),
    .GATE(gate),
    .SCE (test_enable),
    .GCLK(gclk)
  );

endmodule

module rsmp_rst_sync
  import rsmp_pkg::*;
#(
  // 0: the domain's own reset, asserted at once and released after two edges of clk.
  // 1: another domain's reset, asserted and released after two edges of clk, so that the
  //    registers that take it see it change only at an edge of clk.
  parameter bit FOREIGN = 1'b0
) (
  input  logic clk,
  // the domain's own reset port: clears the stages in both kinds
  input  logic own_rst_n,
  // the reset to pass: own_rst_n itself, or another domain's reset port
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;
  logic d;

  // a foreign reset enters as data, so its assertion waits for the edges of clk
  assign d = FOREIGN ? rst_in_n : 1'b1;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  // shift mode times recovery and removal from the port
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule

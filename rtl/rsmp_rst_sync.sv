module rsmp_rst_sync
  import rsmp_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // asserted at once, released after two edges of clk
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // shift mode times recovery and removal from the port
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule

module rsmp_lane
  import rsmp_pkg::*;
#(
  parameter int COEF_W = 12,
  localparam int WINDOW_SAMPLES = 4,
  localparam int WINDOW_W = WINDOW_SAMPLES * SAMPLE_W
) (
  input  logic                 clk,
  input  logic [WINDOW_W-1:0]  window,
  input  logic [COEF_W-1:0]    mu,
  input  logic [PHASE_W-1:0]   theta,
  output logic [SAMPLE_W-1:0]  sample_out
);

  // window samples M-1, M, M+1, M+2, each with I above Q
  logic signed [COMPONENT_W-1:0] in_phase [WINDOW_SAMPLES];
  logic signed [COMPONENT_W-1:0] quadrature [WINDOW_SAMPLES];

  for (genvar j = 0; j < WINDOW_SAMPLES; j++) begin : g_sample
    assign in_phase[j] = window[j * SAMPLE_W + COMPONENT_W +: COMPONENT_W];
    assign quadrature[j] = window[j * SAMPLE_W +: COMPONENT_W];
  end

  // mu for the two products of the interpolators, shared by I and Q
  logic [COEF_W-1:0] mu_s1;
  logic [COEF_W-1:0] mu_s2;
  logic [COEF_W-1:0] mu_s3;

  always_ff @(posedge clk) begin
    mu_s1 <= mu;
    mu_s2 <= mu_s1;
    mu_s3 <= mu_s2;
  end

  logic signed [COMPONENT_W+1:0] y2_i;
  logic signed [COMPONENT_W+1:0] y2_q;
  logic signed [COEF_W:0] vector_x;
  logic signed [COEF_W:0] vector_y;
  logic [1:0] quadrant;

  rsmp_farrow #(
    .COEF_W(COEF_W)
  ) u_farrow_i (
    .clk(clk),
    .xm1(in_phase[0]),
    .x0(in_phase[1]),
    .x1(in_phase[2]),
    .x2(in_phase[3]),
    .mu_first(mu_s1),
    .mu_second(mu_s3),
    .y2(y2_i)
  );

  rsmp_farrow #(
    .COEF_W(COEF_W)
  ) u_farrow_q (
    .clk(clk),
    .xm1(quadrature[0]),
    .x0(quadrature[1]),
    .x1(quadrature[2]),
    .x2(quadrature[3]),
    .mu_first(mu_s1),
    .mu_second(mu_s3),
    .y2(y2_q)
  );

  rsmp_cordic #(
    .COEF_W(COEF_W)
  ) u_cordic (
    .clk(clk),
    .theta(theta),
    .vector_x(vector_x),
    .vector_y(vector_y),
    .quadrant(quadrant)
  );

  rsmp_rotator #(
    .COEF_W(COEF_W)
  ) u_rotator (
    .clk(clk),
    .y2_i(y2_i),
    .y2_q(y2_q),
    .vector_x(vector_x),
    .vector_y(vector_y),
    .quadrant(quadrant),
    .sample_out(sample_out)
  );

endmodule

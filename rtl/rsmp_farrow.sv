module rsmp_farrow
  import rsmp_pkg::*;
#(
  parameter int COEF_W = 12
) (
  input  logic                             clk,
  input  logic signed [COMPONENT_W-1:0]    xm1,
  input  logic signed [COMPONENT_W-1:0]    x0,
  input  logic signed [COMPONENT_W-1:0]    x1,
  input  logic signed [COMPONENT_W-1:0]    x2,
  input  logic [COEF_W-1:0]                mu_first,
  input  logic [COEF_W-1:0]                mu_second,
  output logic signed [COMPONENT_W+1:0]    y2
);

  // widths, with samples in [-2^11, 2^11 - 1] and mu = MU / 2^COEF_W in [0, 1)
  // |C2| <= 4 * 2^11 - 2
  localparam int C2_W = COMPONENT_W + 2;
  // |C1| <= 6 * 2^11 - 3
  localparam int C1_W = COMPONENT_W + 3;
  // C2 * mu + C1 - 1 < T1 + C1 <= C2 * mu + C1, and C2 * mu + C1 spans +-4095 * (3 - mu), so |T1 + C1| <= 12285
  localparam int SUM_W = COMPONENT_W + 3;
  // Y2 lies within 2 * X0 + C1 * mu + C2 * mu^2 - 2 and that form, whose extremes are
  // 4094 + 8190 * mu * (1 - mu) and -4096 - 8190 * mu * (1 - mu), so Y2 is in [-6145, 6141]
  localparam int Y2_W = COMPONENT_W + 2;

  // mu splits into two partial products per multiply
  localparam int LOW_W = COEF_W / 2;
  localparam int HIGH_W = COEF_W - LOW_W;

  // coefficients
  logic signed [C2_W-1:0] c2_next;
  logic signed [C1_W-1:0] c1_next;
  logic signed [C2_W-1:0] c2_s1;
  logic signed [C1_W-1:0] c1_s1;
  logic signed [COMPONENT_W-1:0] x0_s1;

  assign c2_next = C2_W'(xm1) + C2_W'(x2) - C2_W'(x0) - C2_W'(x1);
  assign c1_next = (C1_W'(x1) <<< 1) + C1_W'(x1) - C1_W'(xm1) - C1_W'(x0) - C1_W'(x2);

  always_ff @(posedge clk) begin
    c2_s1 <= c2_next;
    c1_s1 <= c1_next;
    x0_s1 <= x0;
  end

  // first product, C2 * MU, with mu_first one edge behind the window
  logic signed [C2_W+LOW_W-1:0] first_low;
  logic signed [C2_W+HIGH_W-1:0] first_high;
  logic signed [C2_W-1:0] first_low_s2;
  logic signed [C2_W+HIGH_W-1:0] first_high_s2;
  logic signed [C1_W-1:0] c1_s2;
  logic signed [COMPONENT_W-1:0] x0_s2;

  assign first_low = c2_s1 * signed'({1'b0, mu_first[LOW_W-1:0]});
  assign first_high = c2_s1 * signed'({1'b0, mu_first[COEF_W-1:LOW_W]});

  // the low bits of the low partial only feed the floor, so they are dropped here
  always_ff @(posedge clk) begin
    first_low_s2 <= C2_W'(first_low >>> LOW_W);
    first_high_s2 <= first_high;
    c1_s2 <= c1_s1;
    x0_s2 <= x0_s1;
  end

  // T1 + C1 = (C2 * MU_high + floor(C2 * MU_low / 2^LOW_W) + C1 * 2^HIGH_W) >>> HIGH_W
  logic signed [SUM_W+HIGH_W-1:0] horner_sum;
  logic signed [SUM_W-1:0] horner_s3;
  logic signed [COMPONENT_W-1:0] x0_s3;

  assign horner_sum = (SUM_W + HIGH_W)'(first_high_s2) + (SUM_W + HIGH_W)'(first_low_s2) + ((SUM_W + HIGH_W)'(c1_s2) <<< HIGH_W);

  always_ff @(posedge clk) begin
    horner_s3 <= SUM_W'(horner_sum >>> HIGH_W);
    x0_s3 <= x0_s2;
  end

  // second product, (T1 + C1) * MU, with mu_second three edges behind the window. Y2 fits Y2_W bits,
  // so the high partial is kept modulo 2^(Y2_W + HIGH_W).
  logic signed [SUM_W+LOW_W-1:0] second_low;
  logic signed [Y2_W+HIGH_W-1:0] second_high;
  logic signed [SUM_W-1:0] second_low_s4;
  logic signed [Y2_W+HIGH_W-1:0] second_high_s4;
  logic signed [COMPONENT_W-1:0] x0_s4;

  assign second_low = horner_s3 * signed'({1'b0, mu_second[LOW_W-1:0]});
  assign second_high = horner_s3 * signed'({1'b0, mu_second[COEF_W-1:LOW_W]});

  always_ff @(posedge clk) begin
    second_low_s4 <= SUM_W'(second_low >>> LOW_W);
    second_high_s4 <= second_high;
    x0_s4 <= x0_s3;
  end

  logic signed [Y2_W+HIGH_W-1:0] output_sum;

  // Y2 = T2 + 2 * X0
  assign output_sum = second_high_s4 + (Y2_W + HIGH_W)'(second_low_s4) + ((Y2_W + HIGH_W)'(x0_s4) <<< (HIGH_W + 1));

  always_ff @(posedge clk) begin
    y2 <= Y2_W'(output_sum >>> HIGH_W);
  end

endmodule

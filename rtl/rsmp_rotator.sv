module rsmp_rotator
  import rsmp_pkg::*;
#(
  parameter int COEF_W = 12
) (
  input  logic                          clk,
  input  logic signed [COMPONENT_W+1:0] y2_i,
  input  logic signed [COMPONENT_W+1:0] y2_q,
  input  logic signed [COEF_W:0]        vector_x,
  input  logic signed [COEF_W:0]        vector_y,
  input  logic [1:0]                    quadrant,
  output logic [SAMPLE_W-1:0]           sample_out
);

  // y2 is twice the interpolated value, |y2| <= 6145 (see the interpolator)
  localparam int Y2_W = COMPONENT_W + 2;
  localparam int VECTOR_W = COEF_W + 1;

  // y2 splits into a signed upper part and an unsigned lower part
  localparam int LOW_W = Y2_W / 2;
  localparam int HIGH_W = Y2_W - LOW_W;

  // |upper| <= 49 and lower <= 2^LOW_W - 1, against |x|, |y| <= 2^COEF_W
  localparam int PARTIAL_W = VECTOR_W + LOW_W;

  // |D|, |S| <= 6145 * (|x| + |y|), and |x|, |y| < 2^(COEF_W-1) + 2 * COEF_W (see the CORDIC),
  // so with the rounding term they stay below 2^(COEF_W + 13)
  localparam int PRODUCT_W = COEF_W + 14;
  localparam int ROUNDED_W = PRODUCT_W - COEF_W;

  localparam logic signed [PRODUCT_W-1:0] HALF = PRODUCT_W'(1) <<< (COEF_W - 1);
  localparam logic signed [COMPONENT_W-1:0] SAMPLE_MAX = {1'b0, {(COMPONENT_W - 1){1'b1}}};
  localparam logic signed [COMPONENT_W-1:0] SAMPLE_MIN = {1'b1, {(COMPONENT_W - 1){1'b0}}};

  // partial products with the first-octant vector; the quadrant turn is applied after the sums
  logic signed [HIGH_W-1:0] i_high;
  logic signed [HIGH_W-1:0] q_high;
  logic signed [LOW_W:0] i_low;
  logic signed [LOW_W:0] q_low;

  assign i_high = y2_i[Y2_W-1:LOW_W];
  assign q_high = y2_q[Y2_W-1:LOW_W];
  assign i_low = signed'({1'b0, y2_i[LOW_W-1:0]});
  assign q_low = signed'({1'b0, y2_q[LOW_W-1:0]});

  logic signed [PARTIAL_W-1:0] i_x_high;
  logic signed [PARTIAL_W-1:0] i_x_low;
  logic signed [PARTIAL_W-1:0] i_y_high;
  logic signed [PARTIAL_W-1:0] i_y_low;
  logic signed [PARTIAL_W-1:0] q_x_high;
  logic signed [PARTIAL_W-1:0] q_x_low;
  logic signed [PARTIAL_W-1:0] q_y_high;
  logic signed [PARTIAL_W-1:0] q_y_low;
  logic [1:0] quadrant_s6;

  always_ff @(posedge clk) begin
    i_x_high <= i_high * vector_x;
    i_x_low <= i_low * vector_x;
    i_y_high <= i_high * vector_y;
    i_y_low <= i_low * vector_y;
    q_x_high <= q_high * vector_x;
    q_x_low <= q_low * vector_x;
    q_y_high <= q_high * vector_y;
    q_y_low <= q_low * vector_y;
    quadrant_s6 <= quadrant;
  end

  // D = Y2_I * x - Y2_Q * y and S = Y2_I * y + Y2_Q * x, each rounded at bit COEF_W. A tie flags
  // D + HALF as a multiple of 2^COEF_W: there -D rounds to one above the negated rounded D.
  logic signed [PRODUCT_W-1:0] difference_sum;
  logic signed [PRODUCT_W-1:0] total_sum;
  logic signed [ROUNDED_W-1:0] difference_s7;
  logic signed [ROUNDED_W-1:0] total_s7;
  logic difference_tie_s7;
  logic total_tie_s7;
  logic [1:0] quadrant_s7;

  assign difference_sum = ((PRODUCT_W'(i_x_high) - PRODUCT_W'(q_y_high)) <<< LOW_W) + PRODUCT_W'(i_x_low) - PRODUCT_W'(q_y_low) + HALF;
  assign total_sum = ((PRODUCT_W'(i_y_high) + PRODUCT_W'(q_x_high)) <<< LOW_W) + PRODUCT_W'(i_y_low) + PRODUCT_W'(q_x_low) + HALF;

  always_ff @(posedge clk) begin
    difference_s7 <= ROUNDED_W'(difference_sum >>> COEF_W);
    total_s7 <= ROUNDED_W'(total_sum >>> COEF_W);
    difference_tie_s7 <= difference_sum[COEF_W-1:0] == '0;
    total_tie_s7 <= total_sum[COEF_W-1:0] == '0;
    quadrant_s7 <= quadrant_s6;
  end

  // quadrant turn: RI is D, -S, -D, S and RQ is S, D, -S, -D for quadrants 0 to 3
  logic signed [ROUNDED_W:0] real_rotated;
  logic signed [ROUNDED_W:0] imaginary_rotated;

  always_comb begin
    case (quadrant_s7)
      2'd0: begin
        real_rotated = (ROUNDED_W + 1)'(difference_s7);
        imaginary_rotated = (ROUNDED_W + 1)'(total_s7);
      end
      2'd1: begin
        real_rotated = (ROUNDED_W + 1)'(total_tie_s7) - (ROUNDED_W + 1)'(total_s7);
        imaginary_rotated = (ROUNDED_W + 1)'(difference_s7);
      end
      2'd2: begin
        real_rotated = (ROUNDED_W + 1)'(difference_tie_s7) - (ROUNDED_W + 1)'(difference_s7);
        imaginary_rotated = (ROUNDED_W + 1)'(total_tie_s7) - (ROUNDED_W + 1)'(total_s7);
      end
      default: begin
        real_rotated = (ROUNDED_W + 1)'(total_s7);
        imaginary_rotated = (ROUNDED_W + 1)'(difference_tie_s7) - (ROUNDED_W + 1)'(difference_s7);
      end
    endcase
  end

  // saturate to 12 bits
  logic signed [COMPONENT_W-1:0] real_out;
  logic signed [COMPONENT_W-1:0] imaginary_out;

  always_comb begin
    if (real_rotated > (ROUNDED_W + 1)'(SAMPLE_MAX)) begin
      real_out = SAMPLE_MAX;
    end else if (real_rotated < (ROUNDED_W + 1)'(SAMPLE_MIN)) begin
      real_out = SAMPLE_MIN;
    end else begin
      real_out = real_rotated[COMPONENT_W-1:0];
    end
  end

  always_comb begin
    if (imaginary_rotated > (ROUNDED_W + 1)'(SAMPLE_MAX)) begin
      imaginary_out = SAMPLE_MAX;
    end else if (imaginary_rotated < (ROUNDED_W + 1)'(SAMPLE_MIN)) begin
      imaginary_out = SAMPLE_MIN;
    end else begin
      imaginary_out = imaginary_rotated[COMPONENT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    sample_out <= {real_out, imaginary_out};
  end

endmodule

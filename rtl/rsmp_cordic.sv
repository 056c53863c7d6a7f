module rsmp_cordic
  import rsmp_pkg::*;
#(
  parameter int COEF_W = 12
) (
  input  logic                     clk,
  input  logic [PHASE_W-1:0]       theta,
  output logic signed [COEF_W:0]   vector_x,
  output logic signed [COEF_W:0]   vector_y,
  output logic [1:0]               quadrant
);

  // z0 is theta[29:28-COEF_W] read as signed: +-1/8 turn in units of 2^-(COEF_W+4) turn
  localparam int ANGLE_W = COEF_W + 2;

  // |(x, y)| stays below KG * 1.6468 * (2^(COEF_W-1) - 6) plus at most 1.65 per iteration of floor
  // error. An exhaustive sweep of z0 puts the final vector inside COEF_W bits for COEF_W 10 to 14; the
  // iterations and the outputs keep one more bit so that no intermediate value can wrap.
  localparam int VECTOR_W = COEF_W + 1;
  localparam int GAIN_MARGIN = 6;

  // five register stages, matching the interpolator; the first takes iterations 0 to 3 from a table
  localparam int STAGES = 5;
  localparam int START_ITERATIONS = 4;
  localparam int START_ENTRIES = 1 << (START_ITERATIONS - 1);

  // atan(2^-i) / (2 pi) in units of 2^-32 turn, rounded, and the CORDIC gain in units of 2^-32
  function automatic logic [31:0] atan32(int i);
    case (i)
      0: return 32'd536870912;
      1: return 32'd316933406;
      2: return 32'd167458907;
      3: return 32'd85004756;
      4: return 32'd42667331;
      5: return 32'd21354465;
      6: return 32'd10679838;
      7: return 32'd5340245;
      8: return 32'd2670163;
      9: return 32'd1335087;
      10: return 32'd667544;
      11: return 32'd333772;
      12: return 32'd166886;
      default: return 32'd83443;
    endcase
  endfunction

  localparam logic [31:0] KG = 32'd2608131496;

  function automatic longint atan_step(int i);
    return (longint'(atan32(i)) + (longint'(1) << (27 - COEF_W))) >> (28 - COEF_W);
  endfunction

  localparam longint XK = (longint'(KG) * ((longint'(1) << (COEF_W - 1)) - GAIN_MARGIN)) >> 32;

  // z bounds: z entering iteration i lies in [-low, high]. From [-low, high], a step by AT
  // gives [-AT, high - AT] for z >= 0 and [AT - low, AT - 1] for z < 0.
  function automatic longint angle_low(int i);
    longint low = longint'(1) << (COEF_W + 1);
    for (int k = 0; k < i; k++) begin
      low = (atan_step(k) > low - atan_step(k)) ? atan_step(k) : low - atan_step(k);
    end
    return low;
  endfunction

  function automatic longint angle_high(int i);
    longint high = (longint'(1) << (COEF_W + 1)) - 1;
    for (int k = 0; k < i; k++) begin
      high = (atan_step(k) - 1 > high - atan_step(k)) ? atan_step(k) - 1 : high - atan_step(k);
    end
    return high;
  endfunction

  function automatic int angle_width(int i);
    int width = 1;
    while ((longint'(1) << (width - 1)) < angle_low(i) || (longint'(1) << (width - 1)) - 1 < angle_high(i)) begin
      width++;
    end
    return width;
  endfunction

  // start table. AT_0 is exactly 2^(COEF_W+1), the bound of |z0|, so iteration 1 always turns
  // against iteration 0. An entry's index holds the directions of iterations 0, 2 and 3 in bits
  // 0, 1 and 2 (1: z >= 0, turn up).
  function automatic bit start_direction(int entry, int i);
    if (i == 0) begin
      return entry[0];
    end
    if (i == 1) begin
      return !entry[0];
    end
    return entry[i - 1];
  endfunction

  // offset from z0 to z after the first m iterations
  function automatic longint start_angle(int entry, int m);
    longint offset = 0;
    for (int i = 0; i < m; i++) begin
      offset = start_direction(entry, i) ? offset - atan_step(i) : offset + atan_step(i);
    end
    return offset;
  endfunction

  function automatic longint start_vector(int entry, bit y_side);
    longint x = XK;
    longint y = 0;
    longint x_next;
    for (int i = 0; i < START_ITERATIONS; i++) begin
      if (start_direction(entry, i)) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
      end
      x = x_next;
    end
    return y_side ? y : x;
  endfunction

  // stage whose logic holds iteration i, for i from START_ITERATIONS on
  function automatic int stage_of(int i);
    if (i >= COEF_W) begin
      return STAGES;
    end
    return 1 + ((i - START_ITERATIONS) * (STAGES - 1)) / (COEF_W - START_ITERATIONS);
  endfunction

  // quadrant, q = theta[31:30] + theta[29], carried to the rotator
  logic [1:0] quadrant_theta;
  logic [1:0] quadrant_delay [STAGES - 1];

  assign quadrant_theta = theta[31:30] + 2'(theta[29]);

  always_ff @(posedge clk) begin
    quadrant_delay[0] <= quadrant_theta;
    for (int s = 1; s < STAGES - 1; s++) begin
      quadrant_delay[s] <= quadrant_delay[s - 1];
    end
    quadrant <= quadrant_delay[STAGES - 2];
  end

  // first stage: z after 2, 3 and 4 iterations as z0 plus a constant, one candidate per undecided
  // direction, so that no add waits on another
  localparam int START_Z_W = angle_width(START_ITERATIONS);

  logic signed [ANGLE_W-1:0] z0;
  logic up0;
  logic [START_ITERATIONS-1:2] start_up;

  // z0 = sx(theta[29:0], 30) >>> (28 - COEF_W)
  assign z0 = signed'(theta[29:28-COEF_W]);
  assign up0 = !z0[ANGLE_W-1];

  for (genvar m = 2; m <= START_ITERATIONS; m++) begin : g_start_angle
    localparam int CANDIDATES = 1 << (m - 2);
    localparam int WIDTH = angle_width(m);

    logic signed [WIDTH-1:0] candidate [CANDIDATES];
    logic signed [WIDTH-1:0] chosen;

    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
      localparam logic signed [WIDTH-1:0] OFFSET_DOWN = WIDTH'(start_angle(c << 1, m));
      localparam logic signed [WIDTH-1:0] OFFSET_UP = WIDTH'(start_angle((c << 1) | 1, m));

      assign candidate[c] = WIDTH'(z0) + (up0 ? OFFSET_UP : OFFSET_DOWN);
    end

    if (m == 2) begin : g_first
      assign chosen = candidate[0];
    end else begin : g_select
      assign chosen = candidate[start_up[m-1:2]];
    end

    if (m < START_ITERATIONS) begin : g_direction
      assign start_up[m] = !chosen[WIDTH-1];
    end
  end

  logic signed [VECTOR_W-1:0] start_x [START_ENTRIES];
  logic signed [VECTOR_W-1:0] start_y [START_ENTRIES];

  for (genvar e = 0; e < START_ENTRIES; e++) begin : g_start_table
    assign start_x[e] = VECTOR_W'(start_vector(e, 1'b0));
    assign start_y[e] = VECTOR_W'(start_vector(e, 1'b1));
  end

  logic [START_ITERATIONS-2:0] start_entry;
  logic signed [VECTOR_W-1:0] start_x_held;
  logic signed [VECTOR_W-1:0] start_y_held;
  logic signed [START_Z_W-1:0] start_z_held;

  assign start_entry = {start_up, up0};

  always_ff @(posedge clk) begin
    start_x_held <= start_x[start_entry];
    start_y_held <= start_y[start_entry];
    start_z_held <= g_start_angle[START_ITERATIONS].chosen;
  end

  // later iterations, in series within a stage
  for (genvar i = START_ITERATIONS; i < COEF_W; i++) begin : g_iteration
    logic signed [VECTOR_W-1:0] x;
    logic signed [VECTOR_W-1:0] y;
    logic signed [ANGLE_W-1:0] z;
    logic up;
    logic signed [VECTOR_W-1:0] x_next;
    logic signed [VECTOR_W-1:0] y_next;
    logic signed [VECTOR_W-1:0] x_out;
    logic signed [VECTOR_W-1:0] y_out;

    if (i == START_ITERATIONS) begin : g_from_start
      assign x = start_x_held;
      assign y = start_y_held;
      assign z = ANGLE_W'(start_z_held);
    end else begin : g_from_previous
      assign x = g_iteration[i - 1].x_out;
      assign y = g_iteration[i - 1].y_out;
      assign z = g_iteration[i - 1].g_angle.z_out;
    end

    assign up = !z[ANGLE_W-1];

    always_comb begin
      if (up) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
      end
    end

    if (stage_of(i + 1) != stage_of(i)) begin : g_register
      always_ff @(posedge clk) begin
        x_out <= x_next;
        y_out <= y_next;
      end
    end else begin : g_through
      assign x_out = x_next;
      assign y_out = y_next;
    end

    // the last iteration leaves z unused
    if (i < COEF_W - 1) begin : g_angle
      localparam int NEXT_W = angle_width(i + 1);
      localparam logic signed [NEXT_W-1:0] STEP = NEXT_W'(atan_step(i));

      logic signed [NEXT_W-1:0] z_next;
      logic signed [ANGLE_W-1:0] z_out;

      // the new z fits NEXT_W bits, so the sum is taken modulo 2^NEXT_W
      assign z_next = up ? NEXT_W'(z) - STEP : NEXT_W'(z) + STEP;

      if (stage_of(i + 1) != stage_of(i)) begin : g_register
        logic signed [NEXT_W-1:0] z_held;

        always_ff @(posedge clk) begin
          z_held <= z_next;
        end

        assign z_out = ANGLE_W'(z_held);
      end else begin : g_through
        assign z_out = ANGLE_W'(z_next);
      end
    end
  end

  assign vector_x = g_iteration[COEF_W - 1].x_out;
  assign vector_y = g_iteration[COEF_W - 1].y_out;

endmodule

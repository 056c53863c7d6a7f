module rsmp_xbar
  import rsmp_pkg::*;
#(
  parameter int COEF_W = 12,
  localparam int TAPS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   clear,

  input  logic [BANKS-1:0][SAMPLE_W-1:0]         bank_data,
  input  logic [LANES-1:0][2:0]                  select_in,
  input  logic [LANES-1:0][COEF_W-1:0]           mu_in,
  // theta arrives one stage after the other lane fields and skips the gather stage
  input  logic [LANES-1:0][PHASE_W-1:0]          theta_in,
  input  logic [LANES-1:0]                       valid_in,

  output logic [LANES-1:0][TAPS*SAMPLE_W-1:0]    lane_window,
  output logic [LANES-1:0][COEF_W-1:0]           lane_mu,
  output logic [LANES-1:0][PHASE_W-1:0]          lane_theta,
  output logic [LANES-1:0]                       lane_valid
);

  // gather stage
  logic [BANKS-1:0][SAMPLE_W-1:0]   bank_q;
  logic [LANES-1:0][2:0]            select_q;
  logic [LANES-1:0][COEF_W-1:0]     mu_q;
  logic [LANES-1:0]                 valid_q;
  logic [LANES-1:0][TAPS-1:0][SAMPLE_W-1:0] window_next;

  always_ff @(posedge clk) begin
    bank_q <= bank_data;
    select_q <= select_in;
    mu_q <= mu_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      lane_valid <= '0;
    end else if (clear) begin
      valid_q <= '0;
      lane_valid <= '0;
    end else begin
      valid_q <= valid_in;
      lane_valid <= valid_q;
    end
  end

  // select stage: tap j of lane k is sample M_k - 1 + j, held by bank (M_k - 1 + j) mod 8
  for (genvar k = 0; k < LANES; k++) begin : lanes
    for (genvar j = 0; j < TAPS; j++) begin : taps
      assign window_next[k][j] = bank_q[select_q[k] + 3'(j)];
    end
  end

  always_ff @(posedge clk) begin
    lane_window <= window_next;
    lane_mu <= mu_q;
    lane_theta <= theta_in;
  end

endmodule

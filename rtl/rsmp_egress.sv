module rsmp_egress
  import rsmp_pkg::*;
(
  input  logic                           clk,
  input  logic                           clk_free,
  input  logic                           rst_n,
  input  logic                           clear,
  input  logic                           gate_open,

  input  logic [LANES-1:0][SAMPLE_W-1:0] lane_sample,
  input  logic [LANES-1:0]               lane_valid,
  input  logic                           read_issue,

  output logic [BEAT_W-1:0]              egr_tdata,
  output logic [LANES-1:0]               egr_tuser,
  output logic                           egr_tvalid
);

  // read_issue is sampled at the edge at which the banks take the address
  logic [READ_LATENCY-1:0]               beat_delay;
  logic [LANE_LATENCY-1:0][LANES-1:0]    valid_delay;
  logic                                  beat_in;
  logic [LANES-1:0]                      valid_in;
  logic [LANES-1:0][SAMPLE_W-1:0]        sample_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_delay <= '0;
      valid_delay <= '0;
    end else if (clear) begin
      beat_delay <= '0;
      valid_delay <= '0;
    end else begin
      beat_delay <= {beat_delay[READ_LATENCY-2:0], read_issue};
      valid_delay <= {valid_delay[LANE_LATENCY-2:0], lane_valid};
    end
  end

  assign beat_in = beat_delay[READ_LATENCY-1] & ~clear;
  assign valid_in = valid_delay[LANE_LATENCY-1] & {LANES{~clear}};

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_tuser <= '0;
    end else begin
      egr_tuser <= valid_in;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lanes
    assign sample_in[k] = valid_in[k] ? lane_sample[k] : '0;
  end

  always_ff @(posedge clk) begin
    egr_tdata <= sample_in;
  end

  // free-running: drops to 0 in the cycle that the core gate closes
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      egr_tvalid <= 1'b0;
    end else begin
      egr_tvalid <= gate_open & beat_in;
    end
  end

  // a valid sample travels with the data route; its read must have been issued on the bank route
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((valid_in & ~{LANES{beat_in}}) == '0);
    end
  end

endmodule

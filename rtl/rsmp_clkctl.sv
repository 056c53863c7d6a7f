module rsmp_clkctl
  import rsmp_pkg::*;
#(
  // 0: core (quiesce, then wait for trj_ready low); 1: ingest (wait for IDLE_CYCLES idle beats)
  parameter bit INGEST = 1'b0
) (
  // free-running branch and the domain's synchronized reset
  input  logic              clk,
  input  logic              rst_n,

  input  logic              stop_req,
  output logic              stop_ack,
  output logic              gate_en,

  // core quiescence
  output logic              quiesce,
  input  logic              trj_ready,

  // ingest quiescence
  input  logic              tvalid,
  input  logic [IDLE_W-1:0] idle_cycles
);

  logic              req_sync;
  logic              stop_q;
  logic              gate_q;
  logic              ack_q;
  logic              in_reset;
  logic              follow_reset;
  logic              quiet;
  logic              start;
  logic              close;
  logic              reopen;

  // the request is followed through a domain reset, so its synchronizer is never reset
  rsmp_sync u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (stop_req),
    .q    (req_sync)
  );

  // these flops take the domain reset as a level, not as an asynchronous reset: held in reset
  // with the request low they return to run, with the request high they keep their stop
  assign in_reset = !rst_n;
  assign follow_reset = in_reset && !req_sync;

  // a stop asked for during a reset starts when the reset ends
  assign start = req_sync && !in_reset && !stop_q && !ack_q && gate_q;
  assign close = stop_q && gate_q && quiet;
  assign reopen = stop_q && ack_q && !req_sync;

  always_ff @(posedge clk) begin
    if (follow_reset) begin
      stop_q <= 1'b0;
      gate_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      if (start) begin
        stop_q <= 1'b1;
      end else if (reopen) begin
        stop_q <= 1'b0;
      end

      if (close) begin
        gate_q <= 1'b0;
      end else if (reopen) begin
        gate_q <= 1'b1;
      end

      // ack rises after the gate has closed and falls after it has opened
      if (stop_q && !gate_q) begin
        ack_q <= 1'b1;
      end else if (!stop_q && gate_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign stop_ack = ack_q;
  assign gate_en = gate_q;
  assign quiesce = stop_q;

  // quiescence
  generate
    if (INGEST) begin : g_ingest
      logic [IDLE_W-1:0] idle_count_q;

      // consecutive idle ing_clk cycles since the stop started, saturating
      always_ff @(posedge clk) begin
        if (!stop_q || tvalid) begin
          idle_count_q <= '0;
        end else if (idle_count_q != '1) begin
          idle_count_q <= idle_count_q + IDLE_W'(1);
        end
      end

      assign quiet = idle_count_q >= idle_cycles;
    end else begin : g_core
      assign quiet = !trj_ready;
    end
  endgenerate

endmodule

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
  input  logic [IDLE_W-1:0] idle_cycles,

  // ingest: the gate is closed, but a beat that meets it is still taken in
  output logic              catch_en
);

  // Edges with the acknowledge high and the synchronized request still high after which the
  // upstream has certainly seen the acknowledge with the request high. The synchronized request
  // lags the pin by two edges; one more edge covers an upstream that sampled the pin just before
  // the synchronizer's first stage did.
  localparam int CONFIRM_CYCLES = 4;
  localparam int CONFIRM_W = $clog2(CONFIRM_CYCLES + 1);

  logic              req_sync;
  logic              rst_level_n;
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

  // The domain reset is asserted at any phase of clk, and these flops take it as data: it reaches
  // them only through a synchronizer of their own, so that it changes at an edge of clk.
  rsmp_sync u_rst_level_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (rst_level_n)
  );

  // these flops take the domain reset as a level, not as an asynchronous reset: held in reset
  // with the request low they return to run, with the request high they keep their stop
  assign in_reset = !rst_level_n;
  assign follow_reset = in_reset && !req_sync;

  // A stop asked for during a reset starts when the reset ends. A stop whose synchronized request
  // falls before the acknowledge has risen is abandoned: the gate stays or opens again, and the
  // acknowledge never rises, since the upstream may already have resumed.
  assign start = req_sync && !in_reset && !stop_q && !ack_q && gate_q;
  assign close = stop_q && gate_q && quiet && req_sync;
  assign reopen = stop_q && !req_sync;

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

      // ack rises after the gate has closed, only with the request high, and falls after the
      // gate has opened
      if (stop_q && !gate_q && req_sync) begin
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
      logic [IDLE_W-1:0]    idle_count_q;
      logic [CONFIRM_W-1:0] confirm_q;

      // consecutive idle ing_clk cycles since the stop started, saturating
      always_ff @(posedge clk) begin
        if (!stop_q || tvalid) begin
          idle_count_q <= '0;
        end else if (idle_count_q != '1) begin
          idle_count_q <= idle_count_q + IDLE_W'(1);
        end
      end

      assign quiet = idle_count_q >= idle_cycles;

      // A request that falls within the synchronizer's delay before the close is seen only after
      // it: the upstream may then resume at the close. Until the request is seen high for
      // CONFIRM_CYCLES edges after the acknowledge rose, a beat that meets the closed gate is
      // taken in (the ingest unit pulses the gated clock for it); after that, no beat may come.
      always_ff @(posedge clk) begin
        if (!ack_q) begin
          confirm_q <= '0;
        end else if (req_sync && confirm_q != CONFIRM_W'(CONFIRM_CYCLES)) begin
          confirm_q <= confirm_q + CONFIRM_W'(1);
        end
      end

      assign catch_en = stop_q && !gate_q && (confirm_q != CONFIRM_W'(CONFIRM_CYCLES));
    end else begin : g_core
      // a core stop loses nothing: trj_ready is low and the pipeline holds its contents
      assign quiet = !trj_ready;
      assign catch_en = 1'b0;
    end
  endgenerate

endmodule

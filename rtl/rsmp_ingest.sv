module rsmp_ingest
  import rsmp_pkg::*;
(
  // ingest domain: gated and free-running branches, channel reset
  input  logic              clk,
  input  logic              clk_free,
  input  logic              rst_n,
  // the stop controller's gate, and its window in which a beat that meets the closed gate is
  // still taken in
  input  logic              gate_open,
  input  logic              catch_en,
  // pulses the gated clock at the next edge for the beat in the input register
  output logic              gate_hold,

  input  logic [BEAT_W-1:0] ing_tdata,
  input  logic              ing_tvalid,

  // restart command from the core side, four-phase
  input  logic              restart_req,
  output logic              restart_ack,

  // core side of the fifo
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_clear,
  input  logic              fifo_pop,
  output logic [WORD_W-1:0] fifo_data,
  output logic              fifo_empty,

  // status events, one free-running cycle each
  output logic              ev_fifo_ovf,
  output logic              ev_ing_drop
);

  logic              restart_req_sync;
  logic              clear_q;
  logic              ack_q;
  logic              tvalid_q;
  logic [BEAT_W-1:0] tdata_q;
  logic              have_even_q;
  logic [BEAT_W-1:0] even_q;
  logic              fifo_full;
  logic              word_done;
  logic              ovf_q;
  logic              drop_q;
  logic              pulse;

  // restart receiver: the clear acts at one edge at least before the acknowledge
  rsmp_sync u_restart_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (restart_req),
    .q    (restart_req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      clear_q <= restart_req_sync;
      ack_q <= clear_q;
    end
  end

  assign restart_ack = ack_q;

  // Input register, on the free-running branch: it takes every beat, also while the gate is
  // closed. The gated logic behind it takes the beat at the next edge if the gated clock pulses
  // there: with the gate open, or in the stop controller's catch window, which pulses it for
  // this beat alone.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
    end else begin
      tvalid_q <= ing_tvalid && !clear_q;
    end
  end

  always_ff @(posedge clk_free) begin
    tdata_q <= ing_tdata;
  end

  assign gate_hold = tvalid_q && catch_en;

  // the gated clock pulses at the next edge
  assign pulse = gate_open || gate_hold;

  // pair packer: the even beat waits for its odd partner
  assign word_done = tvalid_q && have_even_q && !clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_even_q <= 1'b0;
    end else if (clear_q) begin
      have_even_q <= 1'b0;
    end else if (tvalid_q) begin
      have_even_q <= !have_even_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tvalid_q && !have_even_q) begin
      even_q <= tdata_q;
    end
  end

  rsmp_afifo u_fifo (
    .wr_clk  (clk),
    .wr_rst_n(rst_n),
    .wr_clear(clear_q),
    .wr_en   (word_done),
    .wr_data ({tdata_q, even_q}),
    .wr_full (fifo_full),
    .rd_clk  (rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_clear(rd_clear),
    .rd_pop  (fifo_pop),
    .rd_data (fifo_data),
    .rd_empty(fifo_empty)
  );

  // a pair that finds the fifo full is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_q <= 1'b0;
    end else begin
      ovf_q <= word_done && fifo_full;
    end
  end

  // counted at the free-running edge that ends the gated cycle
  assign ev_fifo_ovf = ovf_q && pulse;

  // a beat in the input register that the gated clock will not take is lost
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= tvalid_q && !pulse;
    end
  end

  assign ev_ing_drop = drop_q;

endmodule

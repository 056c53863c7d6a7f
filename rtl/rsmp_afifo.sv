module rsmp_afifo
  import rsmp_pkg::*;
#(
  parameter int WIDTH = WORD_W,
  parameter int ADDR_W = FIFO_ADDR_W
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // read side, head word shown ahead
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 2 ** ADDR_W;
  localparam int PTR_W = ADDR_W + 1;

  logic [WIDTH-1:0] mem_q [DEPTH];
  logic [PTR_W-1:0] wr_bin_q;
  logic [PTR_W-1:0] wr_gray_q;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_gray_wr;
  logic             wr_accept;
  logic [PTR_W-1:0] rd_bin_q;
  logic [PTR_W-1:0] rd_gray_q;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] wr_gray_rd;

  // write pointer
  assign wr_full = wr_gray_q == {~rd_gray_wr[PTR_W-1 -: 2], rd_gray_wr[PTR_W-3:0]};
  assign wr_accept = wr_en && !wr_full && !wr_clear;
  assign wr_bin_next = wr_bin_q + PTR_W'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (wr_accept) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage
  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      mem_q[wr_bin_q[ADDR_W-1:0]] <= wr_data;
    end
  end

  rsmp_sync #(
    .WIDTH(PTR_W)
  ) u_rd_gray_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray_q),
    .q    (rd_gray_wr)
  );

  // read pointer: shown empty during a clear, while the write pointer returns to zero
  assign rd_empty = rd_clear || rd_gray_q == wr_gray_rd;
  assign rd_bin_next = rd_bin_q + PTR_W'(1);
  assign rd_data = mem_q[rd_bin_q[ADDR_W-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop && !rd_empty) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  rsmp_sync #(
    .WIDTH(PTR_W)
  ) u_wr_gray_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray_q),
    .q    (wr_gray_rd)
  );

endmodule

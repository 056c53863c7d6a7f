module rsmp_event_cdc
  import rsmp_pkg::*;
#(
  parameter int WIDTH = 1
) (
  // source: events valid at each edge of src_clk
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_event,

  // destination: high in each cycle in which new events have been seen
  input  logic             dst_clk,
  output logic [WIDTH-1:0] dst_event
);

  // a count wraps only after 16 source events between two destination samples
  localparam int COUNT_W = 4;

  // each event steps a gray-coded count, which crosses through a synchronizer with no
  // handshake, so events that go on arriving are seen in every destination cycle
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_event
    logic [COUNT_W-1:0] count_q;
    logic [COUNT_W-1:0] count_next;
    logic [COUNT_W-1:0] gray_q;
    logic [COUNT_W-1:0] gray_dst;
    logic [COUNT_W-1:0] seen_q;

    assign count_next = count_q + COUNT_W'(1);

    always_ff @(posedge src_clk or negedge src_rst_n) begin
      if (!src_rst_n) begin
        count_q <= '0;
        gray_q <= '0;
      end else if (src_event[bit_index]) begin
        count_q <= count_next;
        gray_q <= count_next ^ (count_next >> 1);
      end
    end

    // not reset: the destination follows the count through every reset, so no reset makes a
    // count step look like an event
    rsmp_sync #(
      .WIDTH(COUNT_W)
    ) u_count_sync (
      .clk  (dst_clk),
      .rst_n(1'b1),
      .d    (gray_q),
      .q    (gray_dst)
    );

    always_ff @(posedge dst_clk) begin
      seen_q <= gray_dst;
    end

    assign dst_event[bit_index] = gray_dst != seen_q;
  end

endmodule

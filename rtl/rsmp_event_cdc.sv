module rsmp_event_cdc
  import rsmp_pkg::*;
#(
  parameter int WIDTH = 1
) (
  // source: events valid at each edge of src_clk
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clear,
  input  logic [WIDTH-1:0] src_event,

  // destination: one-cycle pulses
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_event
);

  logic [WIDTH-1:0] pending_q;
  logic [WIDTH-1:0] hold_q;
  logic             req_q;
  logic             ack_src;
  logic             send;
  logic             req_dst;
  logic             ack_q;
  logic [WIDTH-1:0] event_q;

  // source: events merge while a transfer is in flight, so none is lost
  assign send = !src_clear && !req_q && !ack_src && (pending_q != '0);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      pending_q <= '0;
      req_q <= 1'b0;
    end else begin
      if (src_clear) begin
        pending_q <= '0;
      end else if (send) begin
        pending_q <= src_event;
      end else begin
        pending_q <= pending_q | src_event;
      end

      if (send) begin
        req_q <= 1'b1;
      end else if (ack_src) begin
        req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (send) begin
      hold_q <= pending_q;
    end
  end

  rsmp_sync u_ack_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (ack_q),
    .q    (ack_src)
  );

  // destination: hold_q is stable from the request until the acknowledge falls
  rsmp_sync u_req_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (req_q),
    .q    (req_dst)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack_q <= 1'b0;
      event_q <= '0;
    end else begin
      ack_q <= req_dst;
      event_q <= (req_dst && !ack_q) ? hold_q : '0;
    end
  end

  assign dst_event = event_q;

endmodule

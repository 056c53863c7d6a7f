module rsmp_restart
  import rsmp_pkg::*;
(
  // gated core clock, so a restart waits while the core clock is stopped
  input  logic clk,
  // core reset or ing reset, each seen on the core's free-running branch
  input  logic rst_n,

  // restart command from the register file, four-phase
  input  logic cmd_req,
  output logic cmd_ack,

  // ingest side clears its packer and fifo write side, four-phase
  output logic ing_req,
  input  logic ing_ack,

  // channel clear for the core side, a level
  output logic clear
);

  typedef enum logic [1:0] {
    AFTER_RESET,
    IDLE,
    ING_CLEAR,
    ING_RELEASE
  } state_t;

  // a clear after a reset lasts at least this many core cycles
  localparam int RESET_CLEAR_CYCLES = 2;

  logic       cmd_req_sync;
  logic       ing_ack_sync;
  state_t     state_q;
  logic       ing_req_q;
  logic       cmd_ack_q;
  logic       clear_q;
  logic [1:0] hold_count_q;

  rsmp_sync u_cmd_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cmd_req),
    .q    (cmd_req_sync)
  );

  rsmp_sync u_ing_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ing_ack),
    .q    (ing_ack_sync)
  );

  // the core side holds its clear through the whole ingest handshake, so it never pops
  // while the write pointer returns to zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= AFTER_RESET;
      ing_req_q <= 1'b0;
      cmd_ack_q <= 1'b0;
      clear_q <= 1'b1;
      hold_count_q <= '0;
    end else begin
      case (state_q)
        AFTER_RESET: begin
          hold_count_q <= hold_count_q + 2'd1;
          if (hold_count_q == 2'(RESET_CLEAR_CYCLES - 1)) begin
            state_q <= IDLE;
            clear_q <= 1'b0;
          end
        end
        IDLE: begin
          if (cmd_req_sync && !cmd_ack_q) begin
            state_q <= ING_CLEAR;
            ing_req_q <= 1'b1;
            clear_q <= 1'b1;
          end else if (!cmd_req_sync) begin
            cmd_ack_q <= 1'b0;
          end
        end
        ING_CLEAR: begin
          if (ing_ack_sync) begin
            state_q <= ING_RELEASE;
            ing_req_q <= 1'b0;
          end
        end
        ING_RELEASE: begin
          if (!ing_ack_sync) begin
            state_q <= IDLE;
            clear_q <= 1'b0;
            cmd_ack_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign cmd_ack = cmd_ack_q;
  assign ing_req = ing_req_q;
  assign clear = clear_q;

endmodule

module rsmp_regs
  import rsmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // cfg reset, or a core or ing reset seen on cfg_clk
  input  logic                  status_rst_n,

  // register port, four-phase
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // fields and their write marks for the configuration crossings
  output logic [IDLE_W-1:0]     idle_cycles,
  output logic [31:0]           doppler_offset,
  output logic [31:0]           doppler_ratio,
  output logic [INDEX_W-1:0]    resume_lag,
  output logic                  mark_core,
  output logic                  mark_ing,
  input  logic                  cfg_busy,

  // status: sticky events as one-cycle pulses on clk, and the live warm-up level from the core
  input  logic                  ev_underrun,
  input  logic                  ev_overrun,
  input  logic                  ev_fifo_ovf,
  input  logic                  ev_ing_drop,
  input  logic                  ev_seg_underflow,
  input  logic                  warmup_done,

  // restart command, four-phase towards the core
  output logic                  restart_req,
  input  logic                  restart_ack
);

  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_IDLE_CYCLES = 8'h08;
  localparam logic [REG_ADDR_W-1:0] ADDR_DOPPLER_OFFSET = 8'h0C;
  localparam logic [REG_ADDR_W-1:0] ADDR_DOPPLER_RATIO = 8'h10;
  localparam logic [REG_ADDR_W-1:0] ADDR_RESUME_LAG = 8'h14;

  // status bits
  localparam int STATUS_UNDERRUN = 0;
  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_FIFO_OVF = 2;
  localparam int STATUS_ING_DROP = 3;
  localparam int STATUS_SEG_UNDERFLOW = 4;
  localparam int STATUS_EVENTS = 5;
  localparam int STATUS_WARMUP_DONE = 8;
  localparam int STATUS_RESTART_BUSY = 9;
  localparam int STATUS_CFG_BUSY = 10;

  logic                     ack_q;
  logic [REG_DATA_W-1:0]    rdata_q;
  logic                     access;
  logic                     write;
  logic [IDLE_W-1:0]        idle_cycles_q;
  logic [31:0]              doppler_offset_q;
  logic [31:0]              doppler_ratio_q;
  logic [INDEX_W-1:0]       resume_lag_q;
  logic [STATUS_EVENTS-1:0] sticky_q;
  logic [STATUS_EVENTS-1:0] sticky_clear;
  logic [STATUS_EVENTS-1:0] sticky_set;
  logic                     restart_req_q;
  logic                     restart_ack_sync;
  logic                     restart_busy;
  logic                     warmup_sync;
  logic [REG_DATA_W-1:0]    status_word;
  logic [REG_DATA_W-1:0]    read_word;

  // one access per handshake, performed at the edge that raises the acknowledge
  assign access = reg_req && !ack_q;
  assign write = access && reg_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else if (access) begin
      ack_q <= 1'b1;
      rdata_q <= reg_we ? '0 : read_word;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // configuration fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles_q <= IDLE_W'(IDLE_DEFAULT);
      doppler_offset_q <= '0;
      doppler_ratio_q <= '0;
      resume_lag_q <= INDEX_W'(RESUME_DEFAULT);
    end else if (write) begin
      case (reg_addr)
        ADDR_IDLE_CYCLES: idle_cycles_q <= reg_wdata[IDLE_W-1:0];
        ADDR_DOPPLER_OFFSET: doppler_offset_q <= reg_wdata;
        ADDR_DOPPLER_RATIO: doppler_ratio_q <= reg_wdata;
        ADDR_RESUME_LAG: resume_lag_q <= reg_wdata[INDEX_W-1:0];
        default: ;
      endcase
    end
  end

  assign idle_cycles = idle_cycles_q;
  assign doppler_offset = doppler_offset_q;
  assign doppler_ratio = doppler_ratio_q;
  assign resume_lag = resume_lag_q;
  assign mark_ing = write && reg_addr == ADDR_IDLE_CYCLES;
  assign mark_core = write && (reg_addr == ADDR_DOPPLER_OFFSET || reg_addr == ADDR_DOPPLER_RATIO
                               || reg_addr == ADDR_RESUME_LAG);

  // restart command: ignored while one runs
  rsmp_sync u_restart_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (restart_ack),
    .q    (restart_ack_sync)
  );

  assign restart_busy = restart_req_q || restart_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_req_q <= 1'b0;
    end else if (write && reg_addr == ADDR_CTRL && reg_wdata[0] && !restart_busy) begin
      restart_req_q <= 1'b1;
    end else if (restart_ack_sync) begin
      restart_req_q <= 1'b0;
    end
  end

  assign restart_req = restart_req_q;

  // sticky status: an event wins over a clearing write in the same cycle
  always_comb begin
    sticky_set = '0;
    sticky_set[STATUS_UNDERRUN] = ev_underrun;
    sticky_set[STATUS_OVERRUN] = ev_overrun;
    sticky_set[STATUS_FIFO_OVF] = ev_fifo_ovf;
    sticky_set[STATUS_ING_DROP] = ev_ing_drop;
    sticky_set[STATUS_SEG_UNDERFLOW] = ev_seg_underflow;
  end

  assign sticky_clear = (write && reg_addr == ADDR_STATUS) ? reg_wdata[STATUS_EVENTS-1:0] : '0;

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      sticky_q <= '0;
    end else if (restart_busy) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  rsmp_sync u_warmup_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (warmup_done),
    .q    (warmup_sync)
  );

  // read data
  always_comb begin
    status_word = '0;
    status_word[STATUS_EVENTS-1:0] = sticky_q;
    status_word[STATUS_WARMUP_DONE] = warmup_sync;
    status_word[STATUS_RESTART_BUSY] = restart_busy;
    status_word[STATUS_CFG_BUSY] = cfg_busy;
  end

  always_comb begin
    case (reg_addr)
      ADDR_STATUS: read_word = status_word;
      ADDR_IDLE_CYCLES: read_word = REG_DATA_W'(idle_cycles_q);
      ADDR_DOPPLER_OFFSET: read_word = doppler_offset_q;
      ADDR_DOPPLER_RATIO: read_word = doppler_ratio_q;
      ADDR_RESUME_LAG: read_word = REG_DATA_W'(resume_lag_q);
      default: read_word = '0;
    endcase
  end

endmodule

module rsmp_history
  import rsmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,

  input  logic [WORD_W-1:0]                fifo_data,
  input  logic                             fifo_empty,
  output logic                             fifo_pop,
  output logic                             ev_overrun,

  input  logic [INDEX_W-1:0]               window_base,
  output logic [INDEX_W-1:0]               write_count,
  output logic [INDEX_W-1:0]               fill_count,

  input  logic                             read_beat,
  input  logic [BANKS-1:0]                 read_enable,
  input  logic [BANK_ADDR_W-1:0]           read_word,
  input  logic [BANK_ADDR_W-1:0]           read_word_next,
  input  logic [2:0]                       read_phase,
  output logic                             read_issue,
  output logic [BANKS-1:0][SAMPLE_W-1:0]   bank_data
);

  localparam logic [INDEX_W-1:0] WORD_STEP = INDEX_W'(WORD_SAMPLES);
  localparam logic [INDEX_W-1:0] FILL_MAX = {INDEX_W{1'b1}};
  localparam logic [INDEX_W-1:0] FILL_FREE = INDEX_W'(HISTORY_SAMPLES - WORD_SAMPLES);
  localparam logic [INDEX_W-1:0] FILL_TOP = FILL_MAX - WORD_STEP;
  localparam int WORD_LOW = 3;

  logic [INDEX_W-1:0]      lag;
  logic                    pop_allowed;
  logic                    write_enable_q;
  logic [BANK_ADDR_W-1:0]  write_word_q;
  logic [WORD_W-1:0]       write_data_q;
  logic [BANKS-1:0]        bank_read_active;

  // overrun rule: pop while the oldest word is free or the window lags by at most LAG_MAX
  assign lag = write_count - window_base + INDEX_W'(1);
  assign pop_allowed = (fill_count <= FILL_FREE) | ($signed(lag) <= $signed(INDEX_W'(LAG_MAX)));
  assign fifo_pop = ~fifo_empty & ~clear & pop_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      fill_count <= '0;
      write_enable_q <= 1'b0;
      ev_overrun <= 1'b0;
    end else if (clear) begin
      write_count <= '0;
      fill_count <= '0;
      write_enable_q <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      if (fifo_pop) begin
        write_count <= write_count + WORD_STEP;
        fill_count <= (fill_count > FILL_TOP) ? FILL_MAX : fill_count + WORD_STEP;
      end
      write_enable_q <= fifo_pop;
      ev_overrun <= ~fifo_empty & ~pop_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      write_word_q <= write_count[BANK_ADDR_W+WORD_LOW-1:WORD_LOW];
      write_data_q <= fifo_data;
    end
  end

  rsmp_sram #(.BANK(0)) u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[0*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[0]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[0]),
    .read_data      (bank_data[0])
  );

  rsmp_sram #(.BANK(1)) u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[1*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[1]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[1]),
    .read_data      (bank_data[1])
  );

  rsmp_sram #(.BANK(2)) u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[2*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[2]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[2]),
    .read_data      (bank_data[2])
  );

  rsmp_sram #(.BANK(3)) u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[3*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[3]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[3]),
    .read_data      (bank_data[3])
  );

  rsmp_sram #(.BANK(4)) u_bank4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[4*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[4]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[4]),
    .read_data      (bank_data[4])
  );

  rsmp_sram #(.BANK(5)) u_bank5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[5*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[5]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[5]),
    .read_data      (bank_data[5])
  );

  rsmp_sram #(.BANK(6)) u_bank6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[6*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[6]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[6]),
    .read_data      (bank_data[6])
  );

  rsmp_sram #(.BANK(7)) u_bank7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .write_enable   (write_enable_q),
    .write_word     (write_word_q),
    .write_data     (write_data_q[7*SAMPLE_W +: SAMPLE_W]),
    .read_enable    (read_enable[7]),
    .read_word      (read_word),
    .read_word_next (read_word_next),
    .read_phase     (read_phase),
    .read_active    (bank_read_active[7]),
    .read_data      (bank_data[7])
  );

  // beat strobe in step with the banks' select registers; egress counts the read latency from it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
    end else if (clear) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= read_beat;
    end
  end

  // a bank reads only for an issued beat
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_read_active & ~{BANKS{read_issue}}) == '0);
    end
  end

endmodule

module rsmp_sram
  import rsmp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   write_enable,
  input  logic [BANK_ADDR_W-1:0] write_word,
  input  logic [SAMPLE_W-1:0]    write_data,

  input  logic                   read_enable,
  input  logic [BANK_ADDR_W-1:0] read_word,
  input  logic [BANK_ADDR_W-1:0] read_word_next,
  input  logic [2:0]             read_phase,
  output logic                   read_active,
  output logic [SAMPLE_W-1:0]    read_data
);

  localparam int MASK_W = BANK_DATA_W / 8;
  localparam int PAD_W = BANK_DATA_W - SAMPLE_W;
  localparam logic [BANKS-1:0] WRAP_PHASES = {BANKS{1'b1}} << (BANK + 1);

  // port 0 registers
  logic                   write_select_q;
  logic [BANK_ADDR_W-1:0] write_address_q;
  logic [SAMPLE_W-1:0]    write_data_q;

  // port 1 registers, one per pin group of the macro
  logic                   read_select_q;
  logic [1:0]             read_address_low_q;
  logic [6:2]             read_address_middle_q;
  logic [8:7]             read_address_high_q;
  logic [BANK_ADDR_W-1:0] read_address;
  logic [BANK_ADDR_W-1:0] read_address_next;

  // read data register
  logic                   read_done_q;
  logic [SAMPLE_W-1:0]    read_data_q;
  logic [BANK_DATA_W-1:0] sram_dout0;
  logic [BANK_DATA_W-1:0] sram_dout1;

  // banks below the window's first bank hold its second word
  assign read_address_next = WRAP_PHASES[read_phase] ? read_word_next : read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= 1'b0;
      read_select_q <= 1'b0;
      read_done_q <= 1'b0;
    end else if (clear) begin
      write_select_q <= 1'b0;
      read_select_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      write_select_q <= write_enable;
      read_select_q <= read_enable;
      read_done_q <= read_select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address_q <= write_word;
      write_data_q <= write_data;
    end
    if (read_enable) begin
      read_address_low_q <= read_address_next[1:0];
      read_address_middle_q <= read_address_next[6:2];
      read_address_high_q <= read_address_next[8:7];
    end
    if (read_done_q) begin
      read_data_q <= sram_dout1[SAMPLE_W-1:0];
    end
  end

  assign read_address = {read_address_high_q, read_address_middle_q, read_address_low_q};
  assign read_active = read_select_q;
  assign read_data = read_data_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_select_q),
    .web0   (1'b0),
    .wmask0 ({MASK_W{1'b1}}),
    .addr0  (write_address_q),
    .din0   ({{PAD_W{1'b0}}, write_data_q}),
    .dout0  (sram_dout0),
    .clk1   (clk),
    .csb1   (~read_select_q),
    .addr1  (read_address),
    .dout1  (sram_dout1)
  );

  // the macro gives no defined data when a word is read and written at one edge
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_select_q && read_select_q && write_address_q == read_address));
    end
  end

endmodule

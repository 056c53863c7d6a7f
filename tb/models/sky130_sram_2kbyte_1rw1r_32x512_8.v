module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  port0_select;
  reg                  port0_write;
  reg [NUM_WMASKS-1:0] port0_mask;
  reg [ADDR_WIDTH-1:0] port0_address;
  reg [DATA_WIDTH-1:0] port0_data;
  reg [DATA_WIDTH-1:0] port0_out;

  reg                  port1_select;
  reg [ADDR_WIDTH-1:0] port1_address;
  reg                  port1_collision;
  reg [DATA_WIDTH-1:0] port1_out;

  integer byte_index;

  assign dout0 = port0_out;
  assign dout1 = port1_out;

  // input registers
  always @(posedge clk0) begin
    port0_select <= ~csb0;
    port0_write <= ~web0;
    port0_mask <= wmask0;
    port0_address <= addr0;
    port0_data <= din0;
    port0_out <= #(HOLD) {DATA_WIDTH{1'bx}};
  end

  always @(posedge clk1) begin
    port1_select <= ~csb1;
    port1_address <= addr1;
    port1_collision <= ~csb0 & ~web0 & ~csb1 & (addr0 == addr1);
    // The macro defines no result for a word read while it is written. The design must never do
    // that (finding O5 of the design review), so the bench stops on it rather than only reading
    // unknown data, which a two-state simulator turns into a value and egress may drop. A scan
    // shift drives the controls with chain data; the chain-flush test reads no SRAM data and
    // allows it (+sram_collision_allowed).
    if (~csb0 & ~web0 & ~csb1 & (addr0 == addr1) && !$test$plusargs("sram_collision_allowed")) begin
      $error("%m: word %0d read on port 1 at the edge that writes it on port 0", addr1);
    end
    port1_out <= #(HOLD) {DATA_WIDTH{1'bx}};
  end

  // array access at the falling edge
  always @(negedge clk0) begin
    if (port0_select && port0_write) begin
      for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
        if (port0_mask[byte_index]) begin
          mem[port0_address][byte_index*8 +: 8] <= port0_data[byte_index*8 +: 8];
        end
      end
    end
    if (port0_select && !port0_write) begin
      port0_out <= #(DELAY) mem[port0_address];
    end
  end

  // a word read and written at one edge reads as unknown, as the macro defines no result
  always @(negedge clk1) begin
    if (port1_select) begin
      port1_out <= #(DELAY) (port1_collision ? {DATA_WIDTH{1'bx}} : mem[port1_address]);
    end
  end

endmodule

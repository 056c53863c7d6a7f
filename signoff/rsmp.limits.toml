# Esterhazy-RSMP channel strip: the specification's limits.
# Sources: requirements, sections "Clocks and modes", "Floorplan" and "Targets".
# Paths and lists that follow the implementation (design, files, modes' SDCs, macros, crossings) belong in signoff/rsmp.toml.

kind = "block"
kit = "sky130hd"

# Planned size: about 40,000 placed cells. The bar is twice that, since synthesis settings alone move the count by half.
cells = 80000

[limits]
ir_drop_pct = 3.0          # static IR drop per rail

[routing]
top_layer = "met4"         # signals use met1 to met4
top_supply_layer = "met5"  # met4 and met5 carry the grid

[power]
# For IR analysis each SRAM draws 6 mW, all eight active.
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Clocks. Functional mode: each clock at its own frequency. Scan shift: every clock at 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ing_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "ing_t*"            # ingest AXI4-Stream, ing_clk
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "egr_t*"            # egress AXI4-Stream, core_clk
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "trj_*"             # trajectory valid/ready port, core_clk
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "reg_*"             # request/acknowledge register port, cfg_clk
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every port in every mode: driver and load; any port not named above (scan in shift mode) gets half its clock's period.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput: four samples per core cycle, from the bench's workload run.
[[goal]]
figure = "bench_egress_samples_per_cycle"
min = 4.0

include = "signoff/rsmp.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/sky130hd/rsmp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rsmp/base/6_final.odb"
gds = "build/flow/results/sky130hd/rsmp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rsmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rsmp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL carries the scan ports with scan_out tied low"

# resets in shift mode: test_mode passes each port straight to its domain, so recovery and removal
# are timed from the port and the synchronizers are bypassed
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ing_rst_n", "cfg_rst_n"]
reason = "shift mode bypasses the reset synchronizers by test_mode; the SDC times recovery and removal from the ports"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ing_rst_n", "cfg_rst_n"]
reason = "each raw reset reaches only two-flop reset synchronizers, one per domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["clkstop_core_req", "clkstop_ing_req"]
reason = "stop requests from the chip's clock controller are asynchronous pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.wr_gray_q", "u_ingest.u_fifo.rd_gray_q", "u_ingest.u_fifo.wr_bin_q[3]", "u_ingest.u_fifo.rd_bin_q[3]"]
reason = "Gray-coded FIFO pointers; synthesis merges the top Gray bit with the binary count's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc_core.req_q", "u_cfg_cdc_core.ack_q", "u_cfg_cdc_core.reload_request_q", "u_cfg_cdc_ing.req_q", "u_cfg_cdc_ing.ack_q", "u_cfg_cdc_ing.reload_request_q"]
reason = "four-phase request and acknowledge of the configuration copies, and the reload request after a domain reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.restart_req", "u_restart.cmd_ack", "u_restart.ing_req", "u_ingest.restart_ack"]
reason = "four-phase handshakes of the restart command, cfg to core and core to ingest"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_core.g_event[*].count_q", "u_status_core.g_event[*].gray_q", "u_status_ing.g_event[*].count_q", "u_status_ing.g_event[*].gray_q"]
reason = "Gray-coded event counts of the sticky status bits; synthesis merges the top Gray bit with the count's top bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_traj.warmup_done"]
reason = "live status level, read on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.mem_q"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc_core.hold_q", "u_cfg_cdc_core.hold_reload_q", "u_cfg_cdc_ing.hold_q", "u_cfg_cdc_ing.hold_reload_q"]
reason = "configuration bundle held stable while its request is high, loaded on the synchronized request's rise"

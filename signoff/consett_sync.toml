include = "signoff/consett_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/consett_sync/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/consett_sync/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/consett_sync/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/consett_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/consett_sync_shift.sdc"]

# PORTS
# Budgets beyond the specification's own entries: drivers and loads of every interface,
# BIST in the core clock, scan in shift, and the functional interfaces' budgets in shift.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["corr_data*", "corr_valid", "irq"]
load_ff = 20

[[timing.port]]
name = ["bist_*"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tready", "wake"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["corr_data*", "corr_valid", "corr_ready", "irq"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 9.4]
output_ns = [0.0, 9.4]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so that scan controls each register's reset from the ports"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through cs_reset_sync in pclk; rst_n reaches only the first stage of cs_reset_sync's two-flop synchronizer in clk, which asserts and releases the core's clear at clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle*"]
stages = 4
reason = "APB request toggle through a four-flop cs_sync, so that a toggle cleared by presetn reaches the core no earlier than the fall of apb_up"

[[crossing]]
scheme = "synchroniser"
from = ["*ack_toggle*"]
reason = "APB acknowledge toggle through a two-flop cs_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.stage_2", "u_core_reset.live_q"]
gated_by = ["u_apb_reset.stage_2"]
reason = "each synchronized reset reaches the other clock only as data through a two-flop cs_sync in the bridge (apb_up from the synchronized presetn, core_up from core_live), and the synchronized presetn also clears core_up's synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["*request_address*", "*request_write*", "*request_wdata*", "*ack_rdata*", "*ack_error*"]
reason = "held for the whole handshake and read only after the synchronized toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "paddr is a byte address and the registers are words, so bits 1..0 are ignored (interface description, APB)"

[[allow]]
what = "latch"
names = ["u_scan_lockup"]
reason = "scan lockup latch where chain 1 passes from the pclk flops to the clk flops"


# HAND-OFF VIEWS
# Each committed view equals the one make views just wrote. The netlist and GDS are not
# committed, and their checksums below hold them.
[[rebuilt]]
committed = "views/consett_sync.lef"
built = "build/flow/views/consett_sync.lef"

[[rebuilt]]
committed = "views/consett_sync_slow.lib"
built = "build/flow/views/consett_sync_slow.lib"

[[rebuilt]]
committed = "views/consett_sync_fast.lib"
built = "build/flow/views/consett_sync_fast.lib"

[[rebuilt]]
committed = "views/consett_sync_func.sdc"
built = "build/flow/views/consett_sync_func.sdc"

[[rebuilt]]
committed = "views/consett_sync_shift.sdc"
built = "build/flow/views/consett_sync_shift.sdc"

# The checksums hold the built netlist and GDS, and a rebuilt Liberty to the same bytes too,
# beyond the 1% its own items allow
[[rebuilt]]
committed = "views/SHA256SUMS"
built = "build/flow/views/SHA256SUMS"

# SECOND BENCHES
# One-cycle events, hand-overs, idle accesses and rst_n in each cycle of an access, beside the
# locked top-level bench
[[extra_bench]]
top = "consett_sync_events_tb"
files = ["tb/consett_sync_tb_pkg.sv", "tb/consett_sync_events_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=abort", "+test=apb_idle", "+test=bist_edges", "+test=record_ready", "+test=reset_stream", "+test=rate72", "+test=slow_rates",
            "+test=reset_access"]

# A core reset in each of the 48 cycles before a record, which spans the correction unit's whole
# run, each followed by a search whose record is checked. The correction unit's clock stops at
# idle, so a register that missed its reset would keep its value into the next search.
[[extra_bench]]
top = "correction_reset_tb"
files = ["tb/consett_sync_tb_pkg.sv", "tests/own/correction_reset_tb.sv"]
plusargs = ["+case=small"]

# POWER
[power]
workload = "test=workload"
mode = "func"

# Release 1.2 draws at most 80 mW on the workload, 15% below release 1.1's 94.1 mW
[[goal]]
figure = "power_mw"
max = 80

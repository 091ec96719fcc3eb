include = ["signoff/twe_top.limits.toml", "signoff/twe_top.bumps.toml"]
design = "designs/twe_top.json"
patience = 3

[vars]
power_run = "test=virus"
walker_views = "build/flow/twe_walker/views"
# The routed top after the supply and timing ECOs; the timing ECO's own run
# reads the top after its supply ECO with -D top_final=build/flow_top/results/asap7/twe_top/ir
top_final = "build/flow_top/results/asap7/twe_top/eco"

[files]
synth = "build/flow_top/results/asap7/twe_top/base/1_2_yosys.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

# Scan chains
# The RTL ties the top's four scan outputs low and passes the walkers' chains
# through. The flow stitches the top's chains by location after placement,
# with a DLLx1 lockup latch where a chain passes between clk and cfg_clk.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain across a clock change, and are transparent only while shifting"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register field lies in bits 3:0, so the register port ignores the upper write data bits (Walrus-TWE interface, section \"Register port\")"

[[mode]]
name = "func"
sdc = ["constraints/twe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_top.sdc"]

# Test pins in func
# The specification gives the test pins no functional budget, so they take
# 30% of the period, as they take 30% of the shift period in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Clock domain crossings
# The register port forwards each request to the clk side as a four-phase
# handshake through two-flop synchronizers, and holds the address and data
# stable while the forwarded request is high (Walrus-TWE specification,
# section "Clocks, resets and modes").
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_rst_n", "u_regs.core_ack", "u_regs.fwd_req"]
reason = "handshake request, acknowledge and core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_regs.u_rst_sync.sync_stage1"]
modes = ["func"]
reason = "the register port reset is synchronized in cfg_clk before it acts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.sync_stage1"]
modes = ["func"]
reason = "the core reset is synchronized in clk and then stretched before it acts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.fwd_wdata", "u_regs.fwd_we", "u_regs.fwd_addr"]
reason = "held stable while the forwarded request is high, and sampled only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.cfg_rdata"]
reason = "held until the acknowledge falls, and sampled only after the acknowledge synchronizer"

[[crossing]]
scheme = "other"
from = ["u_regs.cfg_rdata"]
to = ["scan_out"]
reason = "the last flip-flop of scan chain 19 is a cfg_rdata bit, whose place in the chain follows the stitching by location, and it drives scan_out[19], which is read only while shifting"

# Walker partitions
[[macro]]
name = "twe_walker"
lef = "$walker_views/twe_walker.lef"
gds = "$walker_views/twe_walker.gds"
lib = { slow = "$walker_views/twe_walker_slow.lib", typical = "$walker_views/twe_walker_typical.lib", fast = "$walker_views/twe_walker_fast.lib" }

# Staging memories, score table and walker banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/views/fakeram_256x64.lib"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = "build/views/fakeram7_256x32.lib"

# Power from the virus run
# The top's macros carry idle leakage only in their views (make power-views)
# and add 1.15 mW each when accessed. The walkers bring their own run's power.
[power]
workload = "$power_run"
macro_mw.fakeram_256x128 = 1.15
macro_mw.fakeram7_256x32 = 1.15

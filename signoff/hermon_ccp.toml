# Hermon-CCP sign-off configuration

include = ["signoff/hermon_ccp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# Routed layout and the netlist of synthesis
[files]
synth = "build/flow/results/asap7/hermon_ccp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hermon_ccp/base/6_final.odb"
gds = "build/flow/results/asap7/hermon_ccp/base/6_final.gds"

# Release 2.0 grade: clk_core at 950.6 MHz
# The specification's limit of 1.176 ns stays the ceiling; this goal fails a slower build.
[[goal]]
figure = "period_ns"
max = 1.0526

# Release 2.1: the workload's power at TT, the macros' 47.6 mW and at most 17.9 mW of logic
# Founded on the breakdown by cell class of release 2.0 (runs/breakdown20c.rst: logic 18.70 mW, of
# it 6.37 mW in the clock network) and confirmed on run full21b's (runs/full21b.rst: logic 15.76 mW
# with the rebuilt tree and 555 hold buffers).
[[goal]]
figure = "power_mw"
max = 65.5

# Reduced stack built by flow/platform/make_platform.py
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# Descriptor bits that the block does not read
[[allow]]
what = "unread_input"
names = ["desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]"]
reason = "the descriptor's tag (bits 13:6) is carried with the block and reported at no port, and bits 31:14 are reserved and ignored (interface specification, Descriptor)"

# Faults that the project's own checks must catch
[[fault]]
patch = "tests/faults/fourstate_count_unreset.patch"
command = "bash scripts/fourstate.sh rtl"
says = "FOURSTATE FAIL"

# The bench must catch the hand-over select when a saturated block keeps its clamped set
[[fault]]
patch = "tests/faults/saturated_select.patch"
fails = "bench"

# Crossings between clk_core and clk_ring, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.upd_q", "u_ring.need", "u_ring.stg_q", "u_ring.ack_q"]
reason = "toggles and the request level, each into a two-flop synchronizer (the request register need_q takes the name of the output that it drives, u_ring.need, in the netlist)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_q", "u_ring.hold_q"]
reason = "words held static for at least 8 ring cycles (shadow) or until acknowledged (status), copied two cycles after the synchronized toggle changes. After a core reset the 64-cycle hold-off keeps the status word static for a copy in flight with clk_ring at 80 to 100 MHz, running without stops (Hermon-CCP specification, Status from core to ring)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset pins, each into its domain's two-flop synchronizer, which synchronizes assertion and release"

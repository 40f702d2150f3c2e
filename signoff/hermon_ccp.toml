# Hermon-CCP sign-off configuration

include = "signoff/hermon_ccp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hermon_ccp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hermon_ccp/base/6_final.odb"
gds = "build/flow/results/asap7/hermon_ccp/base/6_final.gds"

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

# Faults that the project's own checks must catch
[[fault]]
patch = "tests/faults/fourstate_count_unreset.patch"
command = "bash scripts/fourstate.sh rtl"
says = "FOURSTATE FAIL"

# Crossings between clk_core and clk_ring, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.upd_q", "u_ring.need_q", "u_ring.stg_q", "u_ring.ack_q"]
reason = "toggles and the request level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_q", "u_ring.hold_q"]
reason = "words held static for at least 8 ring cycles (shadow) or until acknowledged (status), copied two cycles after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset pins, each into its domain's two-flop synchronizer, which synchronizes assertion and release"

# Release 1.1: release 1.0.1's routed layout with the patch eco/release_1_1.eco

design = "design.json"

[files]
synth = "build/flow/results/asap7/hermon_ccp/release_1_1/1_2_yosys.v"
odb = "build/flow/results/asap7/hermon_ccp/release_1_1/6_final.odb"
gds = "build/flow/results/asap7/hermon_ccp/release_1_1/6_final.gds"

# Only the patch's cells and wires differ from the base
[frozen]
start = "build/flow/results/asap7/hermon_ccp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_069131_", "FILLER_98_3040", "FILLER_106_3205", "FILLER_106_3219"]
reason = "the patch removes the base's select gate _069131_ (an AOI21 that synthesis of release 1.1 maps to an AND3 and a NOR2), and the new AND3 and NOR2 take the sites of three fill cells (decaps)"

# The bench must catch release 1.1's select term when it is taken out
[[fault]]
patch = "tests/faults/saturated_select.patch"
fails = "bench"

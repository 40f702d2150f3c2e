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
except = ["_069131_"]
reason = "the patch removes the base's select gate _069131_, an AOI21 that synthesis of release 1.1 maps to an AND3 and a NOR2; the three fill cells (decaps) whose sites the new cells take are not counted as changes by the check"

# The bench must catch release 1.1's select term when it is taken out
[[fault]]
patch = "tests/faults/saturated_select.patch"
fails = "bench"

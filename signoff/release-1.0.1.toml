# Release 1.0.1: the flow's own layout of release 1.0.1's logic, the base of release 1.1

design = "signoff/design-1.0.1.json"

[files]
synth = "build/flow/results/asap7/hermon_ccp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hermon_ccp/base/6_final.odb"
gds = "build/flow/results/asap7/hermon_ccp/base/6_final.gds"

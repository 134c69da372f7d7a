include = ["signoff/iqm.limits.toml", "signoff/iqm_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/iqm/results/asap7/iqm/base/1_2_yosys.v"
odb = "build/iqm/results/asap7/iqm/base/6_final.odb"
gds = "build/iqm/results/asap7/iqm/base/6_final.gds"

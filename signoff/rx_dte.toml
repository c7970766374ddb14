include = "signoff/rx_dte.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rx_dte/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rx_dte/base/6_final.odb"
gds = "build/flow/results/asap7/rx_dte/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rx_dte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_dte_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

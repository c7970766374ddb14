include = ["signoff/rx_dte.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/rx_dte/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# CROSSINGS
# Each crossing is a toggle through sync_bit with its data held in the sending domain
# (rx_dte specification, Register file and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_ack", "u_csr.config_req", "u_csr.error_ack", "u_csr.error_req", "u_csr.idle_level", "u_csr.inval_ack", "u_csr.inval_req", "u_csr.snap_ack", "u_csr.snap_req"]
reason = "request and acknowledge toggles and the idle level, each into a two-stage sync_bit"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_pclk.hold_n", "u_reset_pclk.meta_n"]
modes = ["func"]
reason = "the pclk reset pin, asserted asynchronously and released through u_reset_pclk"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n", "rst_n", "u_reset_pclk.hold_n"]
modes = ["func"]
reason = "each domain's reset clears the other domain's synchronizer chains only"

[[crossing]]
scheme = "qualified"
from = ["u_csr.inval_hold"]
to = ["u_csr.inval_all", "u_csr.inval_handle"]
reason = "invalidation held on pclk while its request toggle is open, taken on clk in the cycle of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.error_hold"]
to = ["u_csr.error_status"]
reason = "error bits held on clk while their toggle is open, taken on pclk in the cycle of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_hold"]
to = ["u_csr.cfg_desc_base", "u_csr.cfg_enable"]
reason = "configuration held on pclk while its toggle is open, loaded on clk in the cycle of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snapshot"]
to = ["u_csr.apb_prdata"]
reason = "counter snapshot held on clk after its toggle, read on pclk only after the synchronized acknowledge"

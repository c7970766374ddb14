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

# CONSTANT OUTPUTS AND UNREAD INPUTS
# Port bits that the interface fixes or ignores (rx_dte interface, Ports, Descriptor reads and
# Descriptor format)
[[allow]]
what = "constant_output"
names = ["m_axi_rd_araddr[0]", "m_axi_rd_araddr[1]", "m_axi_rd_araddr[2]", "m_axi_rd_araddr[3]", "m_axi_rd_araddr[4]",
  "m_axi_rd_araddr[6]", "m_axi_rd_araddr[7]", "m_axi_rd_araddr[8]", "m_axi_rd_araddr[9]", "m_axi_rd_araddr[10]"]
reason = "descriptor reads start at DESC_BASE + h * 2048 (header) or 32 bytes on (nodes), so address bits 4:0 and 10:6 are 0"

[[allow]]
what = "constant_output"
names = ["m_axi_rd_arburst", "m_axi_rd_arcache", "m_axi_rd_arprot", "m_axi_rd_arsize", "m_axi_rd_arlen[6]", "m_axi_rd_arlen[7]"]
reason = "reads are INCR bursts of 32-byte beats with cache 4'b0011 and prot 3'b000, and at most 63 node beats, so arlen is below 64"

[[allow]]
what = "constant_output"
names = ["m_axi_wr_awaddr[0]", "m_axi_wr_awaddr[1]", "m_axi_wr_awaddr[2]", "m_axi_wr_awaddr[3]", "m_axi_wr_awaddr[4]", "m_axi_wr_awaddr[5]",
  "m_axi_wr_awburst", "m_axi_wr_awcache", "m_axi_wr_awprot", "m_axi_wr_awsize",
  "m_axi_wr_awlen[4]", "m_axi_wr_awlen[5]", "m_axi_wr_awlen[6]", "m_axi_wr_awlen[7]"]
reason = "writes are 64-byte aligned INCR bursts of 64-byte beats, 1 to 16 beats long, with cache 4'b0011 and prot 3'b000"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words; the byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rd_rdata[150]", "m_axi_rd_rdata[151]", "m_axi_rd_rdata[152]", "m_axi_rd_rdata[153]", "m_axi_rd_rdata[154]", "m_axi_rd_rdata[155]", "m_axi_rd_rdata[156]", "m_axi_rd_rdata[157]", "m_axi_rd_rdata[158]", "m_axi_rd_rdata[182]", "m_axi_rd_rdata[183]", "m_axi_rd_rdata[184]", "m_axi_rd_rdata[185]", "m_axi_rd_rdata[186]", "m_axi_rd_rdata[187]", "m_axi_rd_rdata[188]", "m_axi_rd_rdata[189]", "m_axi_rd_rdata[190]", "m_axi_rd_rdata[214]", "m_axi_rd_rdata[215]", "m_axi_rd_rdata[216]", "m_axi_rd_rdata[217]", "m_axi_rd_rdata[218]", "m_axi_rd_rdata[219]", "m_axi_rd_rdata[220]", "m_axi_rd_rdata[221]", "m_axi_rd_rdata[222]", "m_axi_rd_rdata[246]", "m_axi_rd_rdata[247]", "m_axi_rd_rdata[248]", "m_axi_rd_rdata[249]", "m_axi_rd_rdata[250]", "m_axi_rd_rdata[251]", "m_axi_rd_rdata[252]", "m_axi_rd_rdata[253]", "m_axi_rd_rdata[254]"]
reason = "bits 128+32k+30 to 128+32k+22 (k = 0 to 3) are reserved in a node beat and in the header, whose bits 255:64 are ignored; the other reserved bits of a node beat are kept in its node row"

include = "signoff/scm_top.limits.toml"
design = "design.json"

# Flat, with about 106,000 cells after the tree and repair, so gate-level runs,
# extraction and the decks get three times the default time-outs.
patience = 3

# The final database and GDS from the flow's finish stage
[files]
synth = "build/flow/synth/scm_top.v"
odb = "build/flow/final.odb"
gds = "build/flow/scm_top.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Run-time copies made by scripts/macro_views.py: the LEF gives every input pin a
# gate area for the antenna rule, and the Liberty drops the 0.04 ns pin limit.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's Liberty asks 0.04 ns of slew on its address and mask pins, which no cell meets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after placement, with a falling-edge retiming flop where chain 7 passes from core_clk to reg_clk"

[[allow]]
what = "constant_output"
names = ["phy_tx_kchar[0]", "phy_tx_kchar[1]", "phy_tx_kchar[2]", "phy_tx_kchar[4]", "phy_tx_kchar[5]", "phy_tx_kchar[6]", "phy_tx_kchar[8]", "phy_tx_kchar[9]", "phy_tx_kchar[10]", "phy_tx_kchar[12]", "phy_tx_kchar[13]", "phy_tx_kchar[14]", "phy_tx_kchar[16]", "phy_tx_kchar[17]", "phy_tx_kchar[18]", "phy_tx_kchar[20]", "phy_tx_kchar[21]", "phy_tx_kchar[22]", "phy_tx_kchar[24]", "phy_tx_kchar[25]", "phy_tx_kchar[26]", "phy_tx_kchar[28]", "phy_tx_kchar[29]", "phy_tx_kchar[30]"]
reason = "the block sends only K28.5 primitives, whose flag is bit 3 of each phy group, so the flags of bytes 1 to 3 stay low"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives every flop's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_q", "u_csr_bridge.core_ack_q", "u_core_reset.u_release_sync.q"]
reason = "four-phase register request and acknowledge; the core reset state is read as data on the reg_clk side"

# Synthesis names the request's write, address and data registers after the
# bus ports they drive.
[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.bus_write", "u_csr_bridge.bus_addr", "u_csr_bridge.bus_wdata",
        "u_csr_bridge.core_error_q", "u_csr_bridge.core_rdata_q"]
reason = "held from the request until the synchronized acknowledge, which qualifies them on the other side"

[power]
workload = "test=workload"

# Proustite-RXBF top level: the sign-off configuration that both speed grades share. signoff/rxbf_top.toml (150 MHz,
# the sign-off of record) and signoff/rxbf_top_165.toml (165 MHz) add the design description and the modes, whose
# constraints take the grade's period.
related_clocks = [["clk", "axi_aclk"]]
# The top holds four partitions and is read flat by the decks: allow each tool three times its usual time
patience = 3

[files]
synth = "build/synth/rxbf_top/rxbf_top.v"
def = "build/layout/rxbf_top/final.def"
gds = "build/layout/rxbf_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite ports that the interface keeps but the slave ignores: every register is a 32-bit word addressed by bits 15 to 2, and protection is not used"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in during layout, and scan_en is low in functional operation"

# Resets and test controls
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a reset synchronizer on its own clock; rst_n also reaches the aligner, sequencer and register file through a two-flop synchronizer on clk, which asserts and releases their reset on clk edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets still while it shifts"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is static in functional operation and changes only while the clocks are stopped for test"

# Register access from the TAP: a four-phase handshake between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.core_request", "u_regs.tap_acknowledge"]
reason = "request and acknowledge of the handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.core_address", "u_jtag_tap.core_write", "u_jtag_tap.core_write_data"]
reason = "held still while the request is up, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tap_response", "u_regs.tap_read_data"]
reason = "written whole, only on the clk edge that raises the acknowledge and only from flops that the core reset changes on clk edges; no core reset clears the acknowledge, which falls only after the TAP has dropped its request, so they are held still while the TAP takes them after the synchronized acknowledge"

# Port budgets beyond the specification's: its budgets again for shift mode, the other ports, and the drivers and
# loads of every port
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "beam_*"
modes = ["shift"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "axi_aresetn"
input_ns = [0.0, 6.7]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*", "irq"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

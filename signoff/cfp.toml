# ===========================================================================
# cfp.toml: sign-off configuration of cfp_top
# ===========================================================================
include = "signoff/cfp.limits.toml"
design  = "design.json"

# 55,000 cells and 3.1 mm2 of die: every tool gets three times its time-out
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/sky130hd/cfp/base/1_synth.v"
odb   = "$flow/results/sky130hd/cfp/base/6_final.odb"
gds   = "$flow/results/sky130hd/cfp/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cfp.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfp.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ---------------------------------------------------------------------------
[[timing.port]]
name     = ["hresetn"]
modes    = ["func"]
input_ns = [0.0, 9.0]
driver   = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name   = ["clk", "hclk", "rst_n"]
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 15

# The tester applies inputs and strobes outputs within 10 ns of its 50 ns edge.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 15

# ---------------------------------------------------------------------------
# SRAM
# ---------------------------------------------------------------------------
# The run-time LEF adds a gate area to every input pin, which the kit's LEF
# lacks, so that antenna repair sees the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view limits address and mask slew to 0.04 ns, the top of its characterized range at tt, which no approved buffer meets at ss. The project's own limit is 0.06 ns at ss, which keeps a pin within 0.04 ns at tt (derived in the SDC). From the tree step on, every SRAM input has a driver of its own against the macro's halo (a clkinv_8 behind a bufinv_8 or a clkinv_8, or a tie cell), whose nets no later repair changes. The own check in make signoff (scripts/sram_slew.tcl) measures every SRAM input pin of the final layout on extracted parasitics at ss, in both modes, and fails above 0.06 ns. Sign-off holds the pins to the SDC's max transition."

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan chains are stitched in the layout flow. The RTL has the scan ports with scan_out tied low."

[[allow]]
what   = "constant_output"
names  = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[24]", "hrdata[25]",
          "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]", "m_color_tdata[25]",
          "m_color_tdata[26]", "m_color_tdata[27]", "m_color_tdata[28]", "m_color_tdata[29]",
          "m_color_tdata[30]", "m_color_tdata[31]"]
reason = "Bits that no register of the map uses read 0, and bits 31 to 25 of the color pixel are zero (interface, sections 3 and 6), so synthesis ties them low."

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "The register file takes a transfer on NONSEQ and SEQ alike, which htrans[1] alone tells apart from IDLE and BUSY."

[[allow]]
what   = "latch"
names  = ["scan_lockup_hclk"]
reason = "Lockup latch of scan chain 0 where it passes from the hclk flops to the clk flops. It is open while hclk is low, so the first clk flop takes the bit that the last hclk flop launched half a cycle earlier."

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and is released through the two-flop reset synchronizer. The status snapshot also watches it through u_config.u_reset_sync, a cfp_sync without reset."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so rst_n reaches the core flops directly. The tester holds it inactive while it shifts."

# ---------------------------------------------------------------------------
# Configuration and status handshakes
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_request", "u_regs.status_request"]
reason = "Four-phase requests from the register file into the core, each through the two-flop synchronizer cfp_sync. The status request's synchronizer is built without reset, so that the status handshake goes on through a core reset."

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.load_ack", "u_config.snapshot_ack", "u_config.core_ready"]
reason = "Acknowledges and the core-ready flag from the core into the register file, through cfp_sync."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.commit_data"]
reason = "The committed set changes only while the commit handshake is idle, and the core reads it onto the configuration bus (u_config.bus_data) during a load that follows the synchronized request; the acknowledge falls only after the last word."

[[crossing]]
scheme = "qualified"
from   = ["u_config.status_data", "u_config.status_fresh"]
reason = "The status snapshot is captured before the acknowledge rises, and the register file takes it only on the synchronized acknowledge."

# ---------------------------------------------------------------------------
# Release views
# ---------------------------------------------------------------------------
# The abstract and both timing models in views/ come from the release run
# (make release-views). Each name stands alone, so a view missing from
# views/ fails the check instead of matching nothing.
[[rebuilt]]
committed = "views/cfp_top.lef"
built     = "$flow/rebuilt/cfp_top.lef"

[[rebuilt]]
committed = "views/cfp_top_slow.lib"
built     = "$flow/rebuilt/cfp_top_slow.lib"

[[rebuilt]]
committed = "views/cfp_top_fast.lib"
built     = "$flow/rebuilt/cfp_top_fast.lib"

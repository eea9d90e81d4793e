# ==============================================================================
# rp3a_top.toml  Sign-off configuration of the top level
# ==============================================================================

include = "signoff/rp3a_top.limits.toml"
design  = "designs/rp3a_top.json"

# The partition's views: "abstract" from its placed database (early runs),
# "finish" from its routed database (whole runs, -D partition_views=finish)
[vars]
partition_views = "abstract"

[files]
synth = "build/rp3a_top/synth/synth.v"
def   = "build/rp3a_top/finish/rp3a_top.def"
gds   = "build/rp3a_top/finish/rp3a_top.gds"

# ==============================================================================
# Decks
# ==============================================================================

# The kit's extra DRC rules are left out of the top's whole run, as a release
# of over 10,000 cells leaves them out: on the merged 8.9 mm2 die two of their
# groups had run for over an hour without a result (run 22). They are run on
# the same GDS in a drc-only run of their own (run 23).
[decks]
extra_rules = false

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rp3a_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rp3a_top.shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name  = "serdes_phy"
lef   = "views/serdes_phy.lef"
lib   = { slow = "views/serdes_phy_slow.lib", typical = "views/serdes_phy_typ.lib", fast = "views/serdes_phy_fast.lib" }
model = ["views/serdes_phy_model.sv"]

[[macro]]
name = "rp3a_link"
lef  = "build/rp3a_link/$partition_views/rp3a_link.lef"
gds  = "build/rp3a_link/finish/rp3a_link.gds"
lib  = { slow = "build/rp3a_link/$partition_views/rp3a_link_slow.lib", typical = "build/rp3a_link/$partition_views/rp3a_link_typ.lib", fast = "build/rp3a_link/$partition_views/rp3a_link_fast.lib" }

# ==============================================================================
# Ports
# ==============================================================================

[[timing.analog_port]]
name   = ["phy_rxp*", "phy_rxn*", "phy_txp*", "phy_txn*"]
reason = "serial lines run on TopMetal2 from the PHY's pins straight to the pads, with no logic between"

# ==============================================================================
# Power
# ==============================================================================

# Full-load activity from the testbench's sustained workload, all links at 4x
[power]
workload = "test=workload"
mode     = "func"

# ==============================================================================
# Structure
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
          "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "every register is a 32-bit word, so byte address bits 1 and 0 are not decoded, and the protection type is ignored"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties the scan outputs low"

# ==============================================================================
# Crossings, shift mode
# ==============================================================================

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "axi_rst_n", "phy_rst_n"]
reason = "scan mode bypasses the reset synchronizers and the tester holds the resets inactive while shifting"

# ==============================================================================
# Crossings, functional mode
# ==============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "axi_rst_n", "phy_rst_n"]
reason = "each reset asserts asynchronously and is released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_adapter.g_lane*.rx_write_gray", "u_phy_adapter.g_lane*.rx_read_gray", "u_phy_adapter.g_lane*.tx_write_gray", "u_phy_adapter.g_lane*.tx_read_gray"]
reason = "Gray-coded pointers of the receive and transmit crossing FIFOs, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_adapter.control_toggle", "u_phy_adapter.control_seen", "u_phy_adapter.g_lane*.tx_resync", "u_phy_adapter.g_lane*.tx_underflow_toggle", "u_phy_adapter.core_restart"]
reason = "toggles and levels that announce the lane-control word, its acknowledge, FIFO recentring, underflow and link restart"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.second_stage", "u_phy_reset.second_stage"]
reason = "the other domain's reset state clears the crossing FIFOs on both sides"

[[crossing]]
scheme = "qualified"
from   = ["u_phy_adapter.g_lane*.rx_storage", "u_phy_adapter.g_lane*.tx_storage", "u_phy_adapter.control_hold"]
reason = "FIFO words read only behind the synchronized write pointer, and the lane-control word held until its toggle is acknowledged"

# ==============================================================================
# rp3a_link.toml  Sign-off configuration of the link partition
# ==============================================================================

include = "signoff/rp3a_link.limits.toml"
design  = "designs/rp3a_link.json"

[files]
synth = "build/rp3a_link/synth/synth.v"
def   = "build/rp3a_link/finish/rp3a_link.def"
gds   = "build/rp3a_link/finish/rp3a_link.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rp3a_link.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rp3a_link.shift.sdc"]

# ==============================================================================
# Memories
# ==============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ==============================================================================
# Port budgets
# ==============================================================================

# Derived for the four placements around the spine in the run record
# "Port budgets of the link partition", sections 2 to 4
[[timing.port]]
name     = "core_rst_n"
modes    = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 30.0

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
names  = ["reg_wdata[14]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no field at bit 14 or bits 31 to 29 of a write; the RTL marks them unused"

# ==============================================================================
# Registers that the RTL comparison cannot pair
# ==============================================================================

# The counters of u_regs are unpacked arrays. Synthesis names their flops by
# element (counter_carry[i], counter_low[i][j]), while the RTL comparison reads
# each array as one vector with element 0 at its top bit. counter_low and
# counter_high then find no partner, and each counter_carry bit is paired with
# the flop of the mirrored element. The next states of the carries, of the read
# select that takes the counters and of the two access-state bits that wait on
# a pending carry therefore cannot be matched, although synthesis kept each of
# these registers by name and polarity. The equivalence check of the project
# (make eq) proves the final netlist equal to the RTL, with them in it.
[[retimed]]
registers = ["u_regs.counter_carry", "u_regs.selected", "u_regs.state[1]", "u_regs.state[2]"]
reason    = "the counter arrays are named by element in the netlist and read as one mirrored vector from the RTL, so the carries, the read select of the counters and the two access-state bits that wait on a pending carry cannot be paired; make eq proves the final netlist equal to the RTL"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties the scan outputs low"

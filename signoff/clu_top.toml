# ============================================================
# clu_top.toml
# Sign-off configuration of the Piemontite-CLU top
# ============================================================

include  = "signoff/clu_top.limits.toml"
design   = "design.json"
patience = 4

# The partition's abstract and timing views, one corner a session, written
# from its signed-off layout and that layout's parasitics
[vars]
part_views = "build/clu_part/views"
variant    = "eco"
part_gds   = "build/clu_part/results/ihp-sg13g2/clu_part/base/6_final.gds"

# The flow's variant: eco, the routed top repaired once more on its
# extracted wiring (make top-eco), which is signed off; base, the routed top
# that the ECO stage starts from (-D variant=base); or unrepaired for run T7's routed database before the repair of its routed
# wiring (-D variant=unrepaired)
[files]
synth = "build/clu_top/results/ihp-sg13g2/clu_top/$variant/1_2_yosys.v"
odb   = "build/clu_top/results/ihp-sg13g2/clu_top/$variant/6_final.odb"
gds   = "build/clu_top/results/ihp-sg13g2/clu_top/$variant/6_final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clu_top_func.sdc"]

[[mode]]
name = "sum_only"
sdc  = ["constraints/clu_top_sum_only.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clu_top_shift.sdc"]

# ------------------------------------------------------------
# Scan ports in the functional modes
# ------------------------------------------------------------

# The chains' ports keep a budget of 40% of their clock in the functional
# modes too, where scan_en holds them idle.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "sum_only"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "clu_part"
lef  = "$part_views/clu_part.lef"
gds  = "$part_gds"
lib  = { slow = "$part_views/clu_part_slow.lib", typical = "$part_views/clu_part_typ.lib", fast = "$part_views/clu_part_fast.lib" }

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]",
          "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
stage  = "layout"
reason = "the flow swaps the top's registers for scan flops and stitches chains 16 to 19 after placement"

# ------------------------------------------------------------
# Inputs left unread
# ------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]",
          "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]",
          "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
          "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
          "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
          "pwdata[30]", "pwdata[31]"]
reason = "APB addresses 32-bit words, so paddr[1:0] is ignored, and CTRL bit 0 and FLAGS bit 0 are the only writable bits"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "sum_only"]
reason = "both resets assert asynchronously and are released through reset_sync in their own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode reset_sync passes each reset straight from its pin, so that scan controls it"

[[crossing]]
scheme = "synchroniser"
from   = ["vddp_good"]
reason = "the board's rail-good level enters through the two-flop synchroniser in power_ctrl"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs/req", "u_apb_regs/ack"]
reason = "the APB request and acknowledge of the four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs/held_word", "u_apb_regs/held_bit", "u_apb_regs/held_write"]
reason = "the address, write bit and direction are held from the request's rise until the acknowledge returns, and clk reads them only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs/read_value", "u_apb_regs/read_error"]
reason = "the read data is held while the acknowledge is high, and pclk loads it only behind the synchronised acknowledge"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

# The taps that flow/clu_top/taps.tcl draws at one sixth, one half and five
# sixths of the width, on the north and south edge buses
[power]
workload = "test=workload"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"
sources.VDD  = [["TopMetal2", 786.0, 11.0], ["TopMetal2", 2358.0, 11.0], ["TopMetal2", 3932.0, 11.0],
                ["TopMetal2", 786.0, 2774.62], ["TopMetal2", 2358.0, 2774.62], ["TopMetal2", 3932.0, 2774.62]]
sources.VDDP = [["TopMetal2", 786.0, 96.0], ["TopMetal2", 2358.0, 96.0], ["TopMetal2", 3932.0, 96.0],
                ["TopMetal2", 786.0, 2689.62], ["TopMetal2", 2358.0, 2689.62], ["TopMetal2", 3932.0, 2689.62]]
sources.VSS  = [["TopMetal2", 786.0, 51.0], ["TopMetal2", 2358.0, 51.0], ["TopMetal2", 3932.0, 51.0],
                ["TopMetal2", 786.0, 2734.62], ["TopMetal2", 2358.0, 2734.62], ["TopMetal2", 3932.0, 2734.62]]

# ------------------------------------------------------------
# Decks
# ------------------------------------------------------------

# The top runs the kit's main rules, as a release run over 10,000 cells does.
# The partition's own run holds its GDS to the extra rules as well.
[decks]
extra_rules = false

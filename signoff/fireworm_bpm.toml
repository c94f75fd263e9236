# ============================================================================
# fireworm_bpm.toml      sign-off configuration of the top level
# ============================================================================

include  = "signoff/fireworm_bpm.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/base/1_2_yosys.v"
odb   = "build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/base/6_final.odb"
gds   = "build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/fireworm_bpm.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/fireworm_bpm_shift.sdc"]

# ---------------------------------------------------------------- hardened partition and memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "bpm_channel"
lef  = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/bpm_channel.lef"
gds  = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/6_final.gds"
lib  = { slow = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/bpm_channel_slow.lib", typical = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/bpm_channel_typ.lib", fast = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/bpm_channel_fast.lib" }

# ---------------------------------------------------------------- layout decks
# The kit's extra rules run on the partition's own GDS. Over the whole top
# they take more than an hour, and a release of this size leaves them out.
[decks]
extra_rules = false

# ---------------------------------------------------------------- test logic
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# ---------------------------------------------------------------- supply taps
# The chip grid feeds each rail by five TopMetal2 taps on the north edge,
# here on the northmost strap of each supply, as flow/scripts/supply_taps.tcl
# prints them for the routed top.
[power]
sources.VDD = [["TopMetal2", 367.06, 2146.34], ["TopMetal2", 1081.01, 2146.34], ["TopMetal2", 1794.96, 2146.34], ["TopMetal2", 2508.91, 2146.34], ["TopMetal2", 3222.86, 2146.34]]
sources.VSS = [["TopMetal2", 367.06, 2131.34], ["TopMetal2", 1081.01, 2131.34], ["TopMetal2", 1794.96, 2131.34], ["TopMetal2", 2508.91, 2131.34], ["TopMetal2", 3222.86, 2131.34]]

# ============================================================================
# fireworm_bpm.toml      sign-off configuration of the top level
# ============================================================================

include  = "signoff/fireworm_bpm.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/base/1_2_yosys.v"
odb   = "build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/eco/6_final.odb"
gds   = "build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/eco/6_final.gds"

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
gds  = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/eco/6_final.gds"
lib  = { slow = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/bpm_channel_slow.lib", typical = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/bpm_channel_typ.lib", fast = "build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base/bpm_channel_fast.lib" }

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the 32-bit register word, ignored by the register decode (interface, APB port table)"

# ---------------------------------------------------------------- clock-domain crossings
# The APB bridge's four-phase handshake (specification 4.3): the request
# and acknowledge levels cross through two-flop synchronizers, and the
# request's address, data and write bit, like the response's data and
# error, are held for the whole transfer and taken only when the
# synchronized level arrives. The adc_clk side's ready level and the APB
# side's resync level carry a reset of the adc_clk side across.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.ack", "u_apb_bridge.idle", "u_apb_bridge.ready", "u_apb_regs.req", "u_apb_regs.resync"]
reason = "request, acknowledge, idle, ready and resync levels of the bridge handshake, each through sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_regs.u_reset_sync.g_load[*].stage3", "u_apb_regs.u_reset_sync.stage1", "u_apb_regs.u_reset_sync.stage2"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n"]
to     = ["u_adc_reset_sync.g_load[*].stage3", "u_adc_reset_sync.stage1", "u_adc_reset_sync.stage2"]
reason = "sample-clock reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.req_write", "u_apb_regs.req_wdata", "u_apb_regs.req_addr"]
to     = ["u_apb_bridge.write", "u_apb_bridge.reg_wdata", "u_apb_bridge.addr"]
reason = "request fields loaded only at the edge that raises the request and held until the next one, which waits for the adc_clk side to be idle; taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.rsp_data", "u_apb_bridge.rsp_error"]
to     = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "response without reset, loaded before the acknowledge rises and held until a later request is accepted; taken on the synchronized acknowledge"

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
sources.VDD = [["TopMetal2", 375.89, 2146.34], ["TopMetal2", 1107.50, 2146.34], ["TopMetal2", 1839.12, 2146.34], ["TopMetal2", 2570.74, 2146.34], ["TopMetal2", 3302.35, 2146.34]]
sources.VSS = [["TopMetal2", 375.89, 2131.34], ["TopMetal2", 1107.50, 2131.34], ["TopMetal2", 1839.12, 2131.34], ["TopMetal2", 2570.74, 2131.34], ["TopMetal2", 3302.35, 2131.34]]

include = "signoff/cmcu.limits.toml"
design = "design.json"

# The flat block has 75,000 cells: give every tool three times its time-out
patience = 3

[files]
synth = "build/cmcu/1_synth.v"
odb = "build/cmcu/final.odb"
gds = "build/cmcu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmcu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Release of hresetn seen by the AHB slave at the first edge
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.release_seen_q"]
modes = ["func"]
reason = "one flop, cleared by hresetn and set at the first hclk edge after the release, lets the AHB slave hold a transfer started at that edge with wait states until rst_h_n is released; it acts only together with a transfer captured at the same edge, and a master that starts one there has seen hresetn released well before the edge"

# Resets: asserted at once, released through cmcu_rstsync in each domain
[[crossing]]
scheme = "reset"
from = ["mrst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, released through a two-flop reset synchronizer in each clock domain"

# Reset views on the other side
[[crossing]]
scheme = "reset"
from = ["u_cdc.u_rst_h.sync_q", "u_clkrst.u_rst_m.sync_q"]
to = ["u_cdc.u_sync_hreset.meta_q", "u_cdc.u_sync_mreset.meta_q"]
modes = ["func"]
reason = "rst_h_n and rst_m_n each reach the other clock only at the first stage of a cmcu_sync two-flop synchronizer"

# In test mode the synchronizers are bypassed and the tester drives the resets
[[crossing]]
scheme = "other"
from = ["mrst_n", "hresetn"]
modes = ["shift"]
reason = "test mode only: test_mode bypasses the reset synchronizers and the tester drives both reset ports, which the shift constraints time against mclk and hclk like any scan input"

# Handshakes and divider holds between hclk and mclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.test_hold", "u_cdc.commit_req_h", "u_cdc.commit_ack_m", "u_cdc.snap_req_m", "u_cdc.snap_ack_h",
        "u_cdc.win_req_h", "u_cdc.win_ack_m"]
to = ["u_cdc.u_sync_hold.meta_q", "u_cdc.u_sync_commit_req.meta_q", "u_cdc.u_sync_commit_ack.meta_q",
      "u_cdc.u_sync_snap_req.meta_q", "u_cdc.u_sync_snap_ack.meta_q", "u_cdc.u_sync_win_req.meta_q",
      "u_cdc.u_sync_win_ack.meta_q"]
reason = "each is a register output and a single level, taken by its own cmcu_sync two-flop synchronizer; the handshakes are four-phase and the two test hold bits are independent controls"

# Staging bank into the active configuration
[[crossing]]
scheme = "qualified"
from = ["u_ahb.stage_ch_enable", "u_ahb.stage_nco_ftw", "u_ahb.stage_servo_kp", "u_ahb.stage_servo_ki",
        "u_ahb.stage_dds_nominal", "u_ahb.stage_weight", "u_ahb.stage_phase_offset", "u_ahb.stage_kparam"]
gated_by = ["u_cdc.commit_req_m"]
reason = "the active registers load the staging bank only with the commit load, which needs the synchronized commit request, and staging writes get ERROR from the COMMIT write until the handshake is idle again, so the bank is still while it is read"

# Status snapshot into hclk
[[crossing]]
scheme = "qualified"
from = ["u_cdc.snap_m_q"]
to = ["u_cdc.snap_hold_q", "u_cdc.snap_jump", "u_cdc.snap_stuck_d2", "u_cdc.snap_stuck_d4"]
gated_by = ["u_cdc.snap_req_h"]
reason = "the hclk side copies the words only while the synchronized snapshot request is high, and the mclk side takes a new snapshot only after the acknowledge has fallen, so the words are still when copied; the copy's jump and stuck bits, which IRQ_STATUS takes as the copy is shown, carry the names of the flag wires they drive in the netlist"

# Window select and address into mclk
[[crossing]]
scheme = "qualified"
from = ["u_cdc.win_sel_h", "u_cdc.win_addr_h"]
gated_by = ["u_cdc.u_sync_win_req.q"]
reason = "the mclk side takes them only in its idle state when the synchronized window request is high, and the hclk side writes them only in its idle state before it raises the request"

# Window read data into hclk
[[crossing]]
scheme = "qualified"
from = ["u_cdc.mwin_rdata_q"]
to = ["u_cdc.win_rdata"]
gated_by = ["u_cdc.u_sync_win_ack.q"]
reason = "the hclk side copies the word only when the synchronized window acknowledge is high, and the mclk side writes it only before it raises that acknowledge"

# Scan flops and scan ports come from the back end
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are replaced by scan flops before the power grid and stitched into chains after placement"

# Divider registers at the root of the divided trees
[[timing.offset]]
name = ["u_clkrst.d2_q*", "u_clkrst.d4_q*"]
reason = "the mclk_d2 and mclk_d4 divider registers are clocked from the mclk root buffer beside the pin, because their outputs start the divided trees; in shift they are scan flops on the scan_en port path like every register, and a later tap that met the port window would break the mclk insertion limit or the crossing match"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a scan chain for half a cycle where the chain changes clock branch"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] tells an active transfer from IDLE and BUSY; NONSEQ and SEQ transfers are served alike"

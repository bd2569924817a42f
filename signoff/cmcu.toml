include = "signoff/cmcu.limits.toml"
design = "design.json"

[files]
synth = "build/cmcu/1_synth.v"
odb = "build/cmcu/7_place.odb"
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

# Resets: asserted at once, released through cmcu_rstsync in each domain
[[crossing]]
scheme = "reset"
from = ["mrst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, released through a two-flop reset synchronizer in each clock domain"

# In test mode the synchronizers are bypassed and the tester drives the resets
[[crossing]]
scheme = "other"
from = ["mrst_n", "hresetn"]
modes = ["shift"]
reason = "scan controls the resets directly while test_mode is 1"

# Handshakes between hclk and mclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.test_hold", "u_cdc.commit_req_h", "u_cdc.commit_ack_m", "u_cdc.snap_req_m", "u_cdc.snap_ack_h",
        "u_cdc.win_req_h", "u_cdc.win_ack_m", "u_cdc.rst_h_n", "u_clkrst.rst_m_n"]
reason = "request and acknowledge levels and reset views, each through a cmcu_sync two-flop synchronizer"

# Scan flops and scan ports come from the back end
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are replaced by scan flops before the power grid and stitched into chains after placement"

include = "signoff/mstx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mstx/synth.v"
odb = "build/mstx/final.odb"
gds = "build/mstx/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mstx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mstx.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched to the declared scan ports by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.u_sync_config_req.d", "u_regs.u_core.u_sync_access_req.d", "u_regs.u_sync_config_ack.d", "u_regs.u_sync_access_ack.d", "u_regs.event_toggle", "u_core_rst.stage2"]
reason = "request and acknowledge levels of the two handshakes, the event toggles and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.sci_mac_hi", "u_regs.sci_mac_lo", "u_regs.g_port_id[*].id"]
reason = "configuration held by the fabric side from the rise of the request until the acknowledge; the core copy's clock gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.data_write", "u_regs.data_address", "ahb_hrdata"]
reason = "access command, address and write data held by the fabric side while the bus waits; the core takes them on the synchronized access request"

[[crossing]]
scheme = "qualified"
from = ["pnw_value"]
reason = "read data held by the core side until the next request; the fabric side takes it into ahb_hrdata on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["qm_sof", "qm_eof", "qm_bytes"]
reason = "the front end frames each stream by the descriptor length, which admission needs anyway; first beat, last beat and byte count are implied by it and the queue manager keeps them consistent"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats every burst as single transfers, ignores protection, and needs only htrans[1] to tell NONSEQ and SEQ from IDLE and BUSY"

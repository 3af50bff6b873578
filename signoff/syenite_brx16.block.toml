# The layout is made with the kit's own technology and cell views, so sign-off reads those.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
# One constraints file serves both modes and reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/syenite_brx16.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/syenite_brx16.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every register for its scan twin and stitches the chains between scan_in and scan_out"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_brx.u_out_fifo.acknowledge_q", "u_brx.u_out_fifo.commit_gray_q", "u_brx.u_out_fifo.follow_q", "u_brx.u_out_fifo.read_gray_q"]
reason = "the committed-report count and the read pointer, in Gray code and stepping by one, and the restart handshake's follow and acknowledge levels, each through a two-stage brx_sync"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_brx.u_out_fifo.u_link_rst_core.stage1_q", "u_brx.u_out_fifo.u_link_rst_core.stage2_q"]
modes = ["func"]
reason = "link_rst_n is asserted asynchronously in the core domain and released through that domain's brx_rst_sync"

[[crossing]]
scheme = "qualified"
from = ["u_brx.u_out_fifo.g_row[*].storage_q"]
to = ["u_brx.u_out_fifo.tdata_q", "u_brx.u_out_fifo.tlast_q", "u_brx.u_out_fifo.sent_q"]
reason = "the link side reads a FIFO row only once the synchronized count of committed reports shows the report that holds it, and the row is held until the read pointer frees it"

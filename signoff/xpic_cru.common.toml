# xpic_cru sign-off settings of every revision

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"

# Crossings between reg_clk and clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regif.req_lvl", "u_regs.ack_lvl"]
reason = "request and acknowledge levels of the four-phase handshake, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_regif.hold_addr", "u_regif.hold_wdata", "u_regif.hold_write"]
reason = "held address, data and direction, stable from before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rd_hold"]
to = ["u_regif.reg_rdata"]
reason = "read data loaded at the access edge A, or at A+3 for a table read, and held until the next access, which comes only after the request level falls; reg_clk takes it two edges after it sees the acknowledge level, which rises at A+2, so at least 32.5 ns after the last load; only the register reset clears it, together with the reg_clk side"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
modes = ["func"]
reason = "main reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_srst_sync.stage1"]
modes = ["func"]
reason = "main reset synchronized in both directions for the registers on memory pins"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1", "u_reg_rst_sync.stage2"]
modes = ["func"]
reason = "register-domain reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_rst_sync.stage1", "u_port_rst_sync.stage2"]
modes = ["func"]
reason = "register reset into clk for the clk side of the register handshake, asserted asynchronously and released through two stages"

# The extra rules run on one core for a long time at this size; a release
# leaves them out above 10,000 cells as well
[decks]
extra_rules = false

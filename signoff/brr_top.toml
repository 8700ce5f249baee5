include = "signoff/brr_top.limits.toml"
design = "designs/brr_top.json"

# a repair round reads sign-off's extraction of the database that it repairs (-D database=6_final)
[vars]
database = "7_eco"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/$database.odb"
gds = "build/top/$database.gds"

# The kit's extra rule sets are left out, as a release run leaves them out above 10,000
# cells: on the partition, a sixth of this die, one of them (the latch-up rules LU.c and
# LU.c1, run flat on one thread) had not finished after 180 minutes. The main rules (front
# end, back end, wells) still run on every whole run.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/brr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "brr_beam"
lef = "build/beam/brr_beam.lef"
gds = "build/beam/7_eco.gds"
lib = { slow = "build/beam/brr_beam_slow.lib", typical = "build/beam/brr_beam_typ.lib", fast = "build/beam/brr_beam_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into one chain per clock after global placement"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_smp_n", "rst_fmt_n"]
modes = ["shift"]
reason = "test mode passes each reset pin straight past its synchronizer, and the tester holds the resets high while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_smp_n", "rst_fmt_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer on its own clock (rst_cfg_n on clk_core)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.read_gray", "u_ofifo.u_write_sync.d[*]_reg"]
reason = "output FIFO pointers in Gray code, two-flop synchronizers on the other side; synthesis keeps the write pointer's Gray register under the name of its synchronizer's input register, which it equals"

[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.core_request_reg", "u_ofifo.core_ack", "u_ofifo.fmt_request_reg", "u_ofifo.fmt_ack"]
reason = "clear handshake of the output FIFO between clk_core and clk_fmt"

[[crossing]]
scheme = "other"
from = ["u_port*.sch_enable_reg"]
to = ["u_beam*.sch_enable"]
reason = "partition enable, a level from clk_core that each partition takes into its own two-flop synchronizer on clk_smp, checked in the partition's own crossings"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_beam*.scan_in"]
modes = ["func"]
reason = "scan chain inputs reach only the scan inputs of flip-flops, which functional mode never selects since it holds scan_en low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "the register port answers every access with OKAY, as the interface specification's register section states"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers and memory words are 32 bits wide at word addresses, so the two low byte-address bits select nothing"

include = "signoff/brr_top.limits.toml"
design = "designs/brr_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/7_eco.odb"
gds = "build/top/7_eco.gds"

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
from = ["u_ofifo.read_gray", "u_ofifo.write_gray"]
reason = "output FIFO pointers in Gray code, two-flop synchronizers on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.core_request", "u_ofifo.core_ack", "u_ofifo.fmt_request", "u_ofifo.fmt_ack"]
reason = "clear handshake of the output FIFO between clk_core and clk_fmt"

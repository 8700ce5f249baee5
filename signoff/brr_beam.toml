include = "signoff/brr_beam.limits.toml"
design = "designs/brr_beam.json"

# a repair round reads sign-off's extraction of the database that it repairs (-D database=6_final)
[vars]
database = "7_eco"

[files]
synth = "build/beam/1_synth.v"
odb = "build/beam/$database.odb"
gds = "build/beam/$database.gds"

# The kit's extra rule sets are left out, as a release run leaves them out above 10,000
# cells: on this partition one of them (the latch-up rules LU.c and LU.c1, run flat on one
# thread) had not finished after 180 minutes, while the other five gave no marker. The main
# rules (front end, back end, wells) still run on every whole run.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/brr_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brr_beam_shift.sdc"]

# port budgets, from the top's share of each path
[[timing.port]]
name = "beam*"
modes = ["func"]
input_ns = [0.0, 8.6]              # 4.4 ns from the top pin to the input register, 0.5 ns of it on the top
output_ns = [0.0, 8.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]            # north ports keep at least 40% of the period inside
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the top's memories, needed by the top's bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into one chain per clock after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates open on scan_en during shift, so test_mode is read only by the top's clock gates and reset bypasses; the port stays so that every partition shares the top's scan interface"

[[crossing]]
scheme = "synchroniser"
from = ["done_toggle", "overrun", "mailbox_seen", "u_xclr.smp_request_reg", "u_xclr.smp_acknowledge"]
reason = "completion toggles, the overrun flag, the mailbox acknowledge and the clear handshake, from clk_smp into two-flop synchronizers on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["mailbox_toggle", "release_toggle", "posted", "u_xclr.core_request_reg", "u_xclr.core_acknowledge"]
reason = "mailbox and release toggles, the tags with a descriptor taken since the clear (each bit rises at most once between clears) and the clear handshake, from clk_core into two-flop synchronizers on clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["drop_count"]
reason = "count of windows dropped on a slot held from before a disable, two bits in Gray code from clk_smp into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["sch_enable"]
reason = "partition enable, a level from the top's ungated clk_core, synchronized into clk_smp"

[[crossing]]
scheme = "qualified"
from = ["slot_good", "slot_known", "slot_lap"]
reason = "a slot's good bit and pulse are written with its completion toggle and read on clk_core only after that toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["mailbox_tag", "mailbox_lap", "mailbox_offset0", "mailbox_offset1", "mailbox_end", "mailbox_two"]
reason = "descriptor mailbox, held on clk_core from the toggle until the synchronized acknowledge returns"

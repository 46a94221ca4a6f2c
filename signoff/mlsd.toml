include = "signoff/mlsd.limits.toml"
design = "design.json"
related_clocks = [["clk_adc", "clk_core"]]

[vars]
build = "build/flow"                # a trial layout elsewhere: -D build=FOLDER

[files]
synth = "$build/synth/mlsd.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_adc_n", "rst_core_n", "rst_pkt_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the reset pins are timed against clk_scan"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_core_n", "rst_pkt_n"]
modes = ["func"]
reason = "outside reset pins, each released through a two-stage reset synchronizer in each domain it clears; clk_core takes rst_core_n from its clk_adc synchronizer, since clk_core and clk_adc are one synchronous 1:3 pair"

[[crossing]]
scheme = "reset"
from = ["u_out.pkt_released"]
modes = ["func"]
reason = "the output FIFO's clk_core side takes the clk_pkt reset from the clk_pkt side's released flop, through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_out.write_gray", "u_out.read_gray"]
reason = "Gray-coded pointers of the output FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_out.fifo"]
reason = "output FIFO words, read only once the synchronized write pointer shows them written"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[2]", "s_axis_tuser[12]", "s_axis_tuser[13]"]
reason = "the specification takes the marker position to whole symbols, (4*beat + pos) >> 1, and the frequency estimate to ten bits, fest >>> 2"

# OWN CHECKS

[[fault]]
patch = "tests/faults/unreset_tready.patch"
command = "bash scripts/fourstate.sh build/fourstate-fault"
says = "FOURSTATE FAIL"

# A step without a winner must stop the bench at the ACS assertion, in a state
# and in the winner search. Each patch breaks one of the two.
[[fault]]
name = "state5_no_winner"
patch = "tests/faults/state5_no_winner.patch"
fails = "bench"

[[fault]]
name = "search_no_winner"
patch = "tests/faults/search_no_winner.patch"
fails = "bench"

# Reference store sign-off
include = "signoff/ibcref.limits.toml"
design = "design.json"

# about 90,000 instances after the clock tree and its hold repair
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ibcref_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibcref_shift.sdc"]

# SRAM macros, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# clock crossings
# In the routed netlist the Gray pointers reach their synchronizers through
# buffers, so they are named by the synchronizers' inputs.
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.g_read_sync[*].u_sync.data_in", "u_stream_in.g_write_sync[*].u_sync.data_in"]
reason = "Gray pointers of the stream FIFO, one bit changes per beat"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset", "u_reset_control.core_hold"]
reason = "core reset hold and its confirmation, both static for many cycles of either clock"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.g_entry*.entry_data"]
reason = "FIFO words, read only behind the synchronized write pointer and written only while their entry is free"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_recon_n"]
modes = ["func"]
reason = "raw resets reach only their request synchronizers in the reconstruction domain"

# scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

# unread inputs
[[allow]]
what = "unread_input"
names = ["rc_tuser[26]", "rc_tuser[27]", "rc_tuser[28]", "rc_tuser[29]", "rc_tuser[30]", "rc_tuser[31]"]
reason = "rc_tuser bits 31:26 are ignored by the interface"

# power and static drop
# The chip feeds the block from flip-chip bumps on a 50 um grid for each rail,
# VDD at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um from the die's
# lower left corner. Each bump lands on the block's M9 straps of its rail that
# lie within 11 um of its centre, at three points 6 um apart along each strap.
# The points below follow from that rule and the M9 straps of flow/pdn.tcl,
# and scripts/power_sources.py writes them.
[power]
mode = "func"
sources.VDD = [
  ["M9", 23.00, 19.0], ["M9", 23.00, 25.0], ["M9", 23.00, 31.0],
  ["M9", 23.00, 69.0], ["M9", 23.00, 75.0], ["M9", 23.00, 81.0],
  ["M9", 23.00, 119.0], ["M9", 23.00, 125.0], ["M9", 23.00, 131.0],
  ["M9", 23.00, 169.0], ["M9", 23.00, 175.0], ["M9", 23.00, 181.0],
  ["M9", 23.00, 219.0], ["M9", 23.00, 225.0], ["M9", 23.00, 231.0],
  ["M9", 33.80, 19.0], ["M9", 33.80, 25.0], ["M9", 33.80, 31.0],
  ["M9", 33.80, 69.0], ["M9", 33.80, 75.0], ["M9", 33.80, 81.0],
  ["M9", 33.80, 119.0], ["M9", 33.80, 125.0], ["M9", 33.80, 131.0],
  ["M9", 33.80, 169.0], ["M9", 33.80, 175.0], ["M9", 33.80, 181.0],
  ["M9", 33.80, 219.0], ["M9", 33.80, 225.0], ["M9", 33.80, 231.0],
  ["M9", 66.20, 19.0], ["M9", 66.20, 25.0], ["M9", 66.20, 31.0],
  ["M9", 66.20, 69.0], ["M9", 66.20, 75.0], ["M9", 66.20, 81.0],
  ["M9", 66.20, 119.0], ["M9", 66.20, 125.0], ["M9", 66.20, 131.0],
  ["M9", 66.20, 169.0], ["M9", 66.20, 175.0], ["M9", 66.20, 181.0],
  ["M9", 66.20, 219.0], ["M9", 66.20, 225.0], ["M9", 66.20, 231.0],
  ["M9", 77.00, 19.0], ["M9", 77.00, 25.0], ["M9", 77.00, 31.0],
  ["M9", 77.00, 69.0], ["M9", 77.00, 75.0], ["M9", 77.00, 81.0],
  ["M9", 77.00, 119.0], ["M9", 77.00, 125.0], ["M9", 77.00, 131.0],
  ["M9", 77.00, 169.0], ["M9", 77.00, 175.0], ["M9", 77.00, 181.0],
  ["M9", 77.00, 219.0], ["M9", 77.00, 225.0], ["M9", 77.00, 231.0],
  ["M9", 120.20, 19.0], ["M9", 120.20, 25.0], ["M9", 120.20, 31.0],
  ["M9", 120.20, 69.0], ["M9", 120.20, 75.0], ["M9", 120.20, 81.0],
  ["M9", 120.20, 119.0], ["M9", 120.20, 125.0], ["M9", 120.20, 131.0],
  ["M9", 120.20, 169.0], ["M9", 120.20, 175.0], ["M9", 120.20, 181.0],
  ["M9", 120.20, 219.0], ["M9", 120.20, 225.0], ["M9", 120.20, 231.0],
  ["M9", 131.00, 19.0], ["M9", 131.00, 25.0], ["M9", 131.00, 31.0],
  ["M9", 131.00, 69.0], ["M9", 131.00, 75.0], ["M9", 131.00, 81.0],
  ["M9", 131.00, 119.0], ["M9", 131.00, 125.0], ["M9", 131.00, 131.0],
  ["M9", 131.00, 169.0], ["M9", 131.00, 175.0], ["M9", 131.00, 181.0],
  ["M9", 131.00, 219.0], ["M9", 131.00, 225.0], ["M9", 131.00, 231.0],
  ["M9", 174.20, 19.0], ["M9", 174.20, 25.0], ["M9", 174.20, 31.0],
  ["M9", 174.20, 69.0], ["M9", 174.20, 75.0], ["M9", 174.20, 81.0],
  ["M9", 174.20, 119.0], ["M9", 174.20, 125.0], ["M9", 174.20, 131.0],
  ["M9", 174.20, 169.0], ["M9", 174.20, 175.0], ["M9", 174.20, 181.0],
  ["M9", 174.20, 219.0], ["M9", 174.20, 225.0], ["M9", 174.20, 231.0],
]
sources.VSS = [
  ["M9", 6.80, 6.0], ["M9", 6.80, 44.0], ["M9", 6.80, 50.0],
  ["M9", 6.80, 56.0], ["M9", 6.80, 94.0], ["M9", 6.80, 100.0],
  ["M9", 6.80, 106.0], ["M9", 6.80, 144.0], ["M9", 6.80, 150.0],
  ["M9", 6.80, 156.0], ["M9", 6.80, 194.0], ["M9", 6.80, 200.0],
  ["M9", 6.80, 206.0], ["M9", 6.80, 244.0], ["M9", 39.20, 6.0],
  ["M9", 39.20, 44.0], ["M9", 39.20, 50.0], ["M9", 39.20, 56.0],
  ["M9", 39.20, 94.0], ["M9", 39.20, 100.0], ["M9", 39.20, 106.0],
  ["M9", 39.20, 144.0], ["M9", 39.20, 150.0], ["M9", 39.20, 156.0],
  ["M9", 39.20, 194.0], ["M9", 39.20, 200.0], ["M9", 39.20, 206.0],
  ["M9", 39.20, 244.0], ["M9", 50.00, 6.0], ["M9", 50.00, 44.0],
  ["M9", 50.00, 50.0], ["M9", 50.00, 56.0], ["M9", 50.00, 94.0],
  ["M9", 50.00, 100.0], ["M9", 50.00, 106.0], ["M9", 50.00, 144.0],
  ["M9", 50.00, 150.0], ["M9", 50.00, 156.0], ["M9", 50.00, 194.0],
  ["M9", 50.00, 200.0], ["M9", 50.00, 206.0], ["M9", 50.00, 244.0],
  ["M9", 60.80, 6.0], ["M9", 60.80, 44.0], ["M9", 60.80, 50.0],
  ["M9", 60.80, 56.0], ["M9", 60.80, 94.0], ["M9", 60.80, 100.0],
  ["M9", 60.80, 106.0], ["M9", 60.80, 144.0], ["M9", 60.80, 150.0],
  ["M9", 60.80, 156.0], ["M9", 60.80, 194.0], ["M9", 60.80, 200.0],
  ["M9", 60.80, 206.0], ["M9", 60.80, 244.0], ["M9", 93.20, 6.0],
  ["M9", 93.20, 44.0], ["M9", 93.20, 50.0], ["M9", 93.20, 56.0],
  ["M9", 93.20, 94.0], ["M9", 93.20, 100.0], ["M9", 93.20, 106.0],
  ["M9", 93.20, 144.0], ["M9", 93.20, 150.0], ["M9", 93.20, 156.0],
  ["M9", 93.20, 194.0], ["M9", 93.20, 200.0], ["M9", 93.20, 206.0],
  ["M9", 93.20, 244.0], ["M9", 104.00, 6.0], ["M9", 104.00, 44.0],
  ["M9", 104.00, 50.0], ["M9", 104.00, 56.0], ["M9", 104.00, 94.0],
  ["M9", 104.00, 100.0], ["M9", 104.00, 106.0], ["M9", 104.00, 144.0],
  ["M9", 104.00, 150.0], ["M9", 104.00, 156.0], ["M9", 104.00, 194.0],
  ["M9", 104.00, 200.0], ["M9", 104.00, 206.0], ["M9", 104.00, 244.0],
  ["M9", 147.20, 6.0], ["M9", 147.20, 44.0], ["M9", 147.20, 50.0],
  ["M9", 147.20, 56.0], ["M9", 147.20, 94.0], ["M9", 147.20, 100.0],
  ["M9", 147.20, 106.0], ["M9", 147.20, 144.0], ["M9", 147.20, 150.0],
  ["M9", 147.20, 156.0], ["M9", 147.20, 194.0], ["M9", 147.20, 200.0],
  ["M9", 147.20, 206.0], ["M9", 147.20, 244.0], ["M9", 158.00, 6.0],
  ["M9", 158.00, 44.0], ["M9", 158.00, 50.0], ["M9", 158.00, 56.0],
  ["M9", 158.00, 94.0], ["M9", 158.00, 100.0], ["M9", 158.00, 106.0],
  ["M9", 158.00, 144.0], ["M9", 158.00, 150.0], ["M9", 158.00, 156.0],
  ["M9", 158.00, 194.0], ["M9", 158.00, 200.0], ["M9", 158.00, 206.0],
  ["M9", 158.00, 244.0],
]

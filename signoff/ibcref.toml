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
# The points below follow from that rule and the M9 straps of flow/pdn.tcl.
[power]
mode = "func"
sources.VDD = [
  ["M9", 27.76, 19.0], ["M9", 27.76, 25.0], ["M9", 27.76, 31.0],
  ["M9", 27.76, 69.0], ["M9", 27.76, 75.0], ["M9", 27.76, 81.0],
  ["M9", 27.76, 119.0], ["M9", 27.76, 125.0], ["M9", 27.76, 131.0],
  ["M9", 27.76, 169.0], ["M9", 27.76, 175.0], ["M9", 27.76, 181.0],
  ["M9", 27.76, 219.0], ["M9", 27.76, 225.0], ["M9", 27.76, 231.0],
  ["M9", 70.96, 19.0], ["M9", 70.96, 25.0], ["M9", 70.96, 31.0],
  ["M9", 70.96, 69.0], ["M9", 70.96, 75.0], ["M9", 70.96, 81.0],
  ["M9", 70.96, 119.0], ["M9", 70.96, 125.0], ["M9", 70.96, 131.0],
  ["M9", 70.96, 169.0], ["M9", 70.96, 175.0], ["M9", 70.96, 181.0],
  ["M9", 70.96, 219.0], ["M9", 70.96, 225.0], ["M9", 70.96, 231.0],
  ["M9", 114.16, 19.0], ["M9", 114.16, 25.0], ["M9", 114.16, 31.0],
  ["M9", 135.76, 19.0], ["M9", 135.76, 25.0], ["M9", 135.76, 31.0],
  ["M9", 114.16, 69.0], ["M9", 114.16, 75.0], ["M9", 114.16, 81.0],
  ["M9", 135.76, 69.0], ["M9", 135.76, 75.0], ["M9", 135.76, 81.0],
  ["M9", 114.16, 119.0], ["M9", 114.16, 125.0], ["M9", 114.16, 131.0],
  ["M9", 135.76, 119.0], ["M9", 135.76, 125.0], ["M9", 135.76, 131.0],
  ["M9", 114.16, 169.0], ["M9", 114.16, 175.0], ["M9", 114.16, 181.0],
  ["M9", 135.76, 169.0], ["M9", 135.76, 175.0], ["M9", 135.76, 181.0],
  ["M9", 114.16, 219.0], ["M9", 114.16, 225.0], ["M9", 114.16, 231.0],
  ["M9", 135.76, 219.0], ["M9", 135.76, 225.0], ["M9", 135.76, 231.0],
]
sources.VSS = [
  ["M9", 4.16, 6.0], ["M9", 4.16, 44.0], ["M9", 4.16, 50.0],
  ["M9", 4.16, 56.0], ["M9", 4.16, 94.0], ["M9", 4.16, 100.0],
  ["M9", 4.16, 106.0], ["M9", 4.16, 144.0], ["M9", 4.16, 150.0],
  ["M9", 4.16, 156.0], ["M9", 4.16, 194.0], ["M9", 4.16, 200.0],
  ["M9", 4.16, 206.0], ["M9", 4.16, 244.0], ["M9", 47.36, 6.0],
  ["M9", 47.36, 44.0], ["M9", 47.36, 50.0], ["M9", 47.36, 56.0],
  ["M9", 47.36, 94.0], ["M9", 47.36, 100.0], ["M9", 47.36, 106.0],
  ["M9", 47.36, 144.0], ["M9", 47.36, 150.0], ["M9", 47.36, 156.0],
  ["M9", 47.36, 194.0], ["M9", 47.36, 200.0], ["M9", 47.36, 206.0],
  ["M9", 47.36, 244.0], ["M9", 90.56, 6.0], ["M9", 90.56, 44.0],
  ["M9", 90.56, 50.0], ["M9", 90.56, 56.0], ["M9", 90.56, 94.0],
  ["M9", 90.56, 100.0], ["M9", 90.56, 106.0], ["M9", 90.56, 144.0],
  ["M9", 90.56, 150.0], ["M9", 90.56, 156.0], ["M9", 90.56, 194.0],
  ["M9", 90.56, 200.0], ["M9", 90.56, 206.0], ["M9", 90.56, 244.0],
  ["M9", 155.36, 6.0], ["M9", 155.36, 44.0], ["M9", 155.36, 50.0],
  ["M9", 155.36, 56.0], ["M9", 155.36, 94.0], ["M9", 155.36, 100.0],
  ["M9", 155.36, 106.0], ["M9", 155.36, 144.0], ["M9", 155.36, 150.0],
  ["M9", 155.36, 156.0], ["M9", 155.36, 194.0], ["M9", 155.36, 200.0],
  ["M9", 155.36, 206.0], ["M9", 155.36, 244.0],
]

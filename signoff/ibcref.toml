# Reference store sign-off
include = "signoff/ibcref.limits.toml"
design = "design.json"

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
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.write_gray", "u_stream_in.read_gray"]
reason = "Gray pointers of the stream FIFO, one bit changes per beat"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_hold", "u_reset_control.u_core_hold.data_out"]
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

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_recon_n"]
modes = ["shift"]
reason = "the tester holds both resets high during shift, and every flop takes its scan input"

# scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

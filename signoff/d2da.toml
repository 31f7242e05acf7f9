include = "signoff/d2da.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/flow"

[files]
synth = "build/synth/d2da_synth.v"
def = "$layout/d2da_final.def"
gds = "$layout/d2da_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2da_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2da_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow after placement"

# REGISTERS THAT SYNTHESIS RESTRUCTURES
# In run whole-2 the rtl check found the next states of these 93 registers of the
# register block different from the RTL's, while the equivalence tool proves the
# same final netlist equal to the RTL at every output and macro pin.
[[retimed]]
registers = ["u_regs.hrdata*", "u_regs.window_enable*", "u_regs.read_window*"]
reason = "synthesis restructures the window decode of the register block (write, enable and read select), and the equivalence tool proves the final netlist equal to the RTL at its outputs; what these registers feed rests on the rtl check's random runs"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and passes a two-flop synchronizer"

# SCAN PORTS IN FUNCTION
# The specification gives scan ports no functional budget. Their chain ends still toggle in
# function, so they are held to the fabric's 400 ps, like the AXI ports beside which they leave.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave decodes every transfer alike: burst type, protection and the sequential bit of HTRANS change nothing in its response"

# ECO
# The ECO stage swaps cells of the routed database to another threshold voltage in place.
[frozen]
start = "$layout/d2da_route.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

# SCAN ENABLE AT THE MACROS
# The check binds into the macro models, which the design's own bench may not reach.
[[extra_bench]]
top = "d2da_tb"
files = ["tb/d2da_ref_pkg.sv", "tb/d2da_remote.sv", "tb/d2da_tb.sv", "tb/d2da_scan_watch.sv"]
plusargs = ["+test=reset"]

# virtio_rx sign-off configuration (revision A0)

include = "signoff/virtio_rx.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/virtio_rx/synth/virtio_rx.v"
def = "build/virtio_rx/final/virtio_rx.def"
gds = "build/virtio_rx/final/virtio_rx.gds"

# Kit macros with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan ports in functional mode
# The specification budgets the scan ports only in the test modes. In func they carry no data
# (scan_en is 0), and the constraints give them the same 30% of the period as in test.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 32 chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronised in its own domain by a two-flop reset synchroniser"

# Ports that the specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["dma_awsize", "dma_awburst", "dma_awcache", "dma_awprot"]
reason = "every burst is of 32-byte INCR beats with fixed cache and protection attributes"

[[allow]]
what = "unread_input"
names = ["rx_axis_tkeep", "rx_axis_tlast", "rx_axis_tuser[13]", "rx_axis_tuser[14]", "rx_axis_tuser[15]"]
reason = "the packet length on the first beat gives the beat count and the last strobes; lengths stop at 4,096 bytes"

[[allow]]
what = "unread_input"
names = ["csr_wstrb"]
reason = "only full-word control writes are defined, and every write is taken as a full word"

[[allow]]
what = "unread_input"
names = ["dma_bid[5]"]
reason = "32 retire entries issue AXI IDs 0 to 31, so the response ID's top bit is always 0"

# Bump plan
# Each rail's bumps stand 43.2 um apart in x and y on its M9 straps (every fourth strap), in rows that
# hold both rails in turn along the row; the integration notes give the same plan.
[power]
sources.VDD = [["M9", 8.760, 21.6], ["M9", 8.760, 64.8], ["M9", 8.760, 108.0], ["M9", 8.760, 151.2], ["M9", 8.760, 194.4], ["M9", 51.960, 21.6], ["M9", 51.960, 64.8], ["M9", 51.960, 108.0], ["M9", 51.960, 151.2], ["M9", 51.960, 194.4], ["M9", 95.160, 21.6], ["M9", 95.160, 64.8], ["M9", 95.160, 108.0], ["M9", 95.160, 151.2], ["M9", 95.160, 194.4], ["M9", 138.360, 21.6], ["M9", 138.360, 64.8], ["M9", 138.360, 108.0], ["M9", 138.360, 151.2], ["M9", 138.360, 194.4], ["M9", 181.560, 21.6], ["M9", 181.560, 64.8], ["M9", 181.560, 108.0], ["M9", 181.560, 151.2], ["M9", 181.560, 194.4], ["M9", 224.760, 21.6], ["M9", 224.760, 64.8], ["M9", 224.760, 108.0], ["M9", 224.760, 151.2], ["M9", 224.760, 194.4], ["M9", 267.960, 21.6], ["M9", 267.960, 64.8], ["M9", 267.960, 108.0], ["M9", 267.960, 151.2], ["M9", 267.960, 194.4], ["M9", 311.160, 21.6], ["M9", 311.160, 64.8], ["M9", 311.160, 108.0], ["M9", 311.160, 151.2], ["M9", 311.160, 194.4], ["M9", 354.360, 21.6], ["M9", 354.360, 64.8], ["M9", 354.360, 108.0], ["M9", 354.360, 151.2], ["M9", 354.360, 194.4]]
sources.VSS = [["M9", 27.760, 21.6], ["M9", 27.760, 64.8], ["M9", 27.760, 108.0], ["M9", 27.760, 151.2], ["M9", 27.760, 194.4], ["M9", 70.960, 21.6], ["M9", 70.960, 64.8], ["M9", 70.960, 108.0], ["M9", 70.960, 151.2], ["M9", 70.960, 194.4], ["M9", 114.160, 21.6], ["M9", 114.160, 64.8], ["M9", 114.160, 108.0], ["M9", 114.160, 151.2], ["M9", 114.160, 194.4], ["M9", 157.360, 21.6], ["M9", 157.360, 64.8], ["M9", 157.360, 108.0], ["M9", 157.360, 151.2], ["M9", 157.360, 194.4], ["M9", 200.560, 21.6], ["M9", 200.560, 64.8], ["M9", 200.560, 108.0], ["M9", 200.560, 151.2], ["M9", 200.560, 194.4], ["M9", 243.760, 21.6], ["M9", 243.760, 64.8], ["M9", 243.760, 108.0], ["M9", 243.760, 151.2], ["M9", 243.760, 194.4], ["M9", 286.960, 21.6], ["M9", 286.960, 64.8], ["M9", 286.960, 108.0], ["M9", 286.960, 151.2], ["M9", 286.960, 194.4], ["M9", 330.160, 21.6], ["M9", 330.160, 64.8], ["M9", 330.160, 108.0], ["M9", 330.160, 151.2], ["M9", 330.160, 194.4]]

# Second stress seed
# The bench allows twelve runs, and the twelfth is the sizing run, so the second stress seed runs as an
# extra bench. It counts toward coverage and mutants outside a release run only.
[[extra_bench]]
top = "virtio_rx_tb"
files = ["tb/virtio_rx_tb.sv"]
plusargs = ["+test=stress +seed=2"]

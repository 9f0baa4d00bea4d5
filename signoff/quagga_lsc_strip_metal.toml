include = "signoff/quagga_lsc_strip_metal.limits.toml"
design = "build/link/src/design.json"

[vars]
layout = "build/link/final/quagga_lsc"

[files]
synth = "build/link/synth/quagga_lsc.v"
def = "$layout.def"
gds = "$layout.gds"

# UTILIZATION
# The outline is sized for 48% in this revision, cells with taps and SRAMs
# over the core. The project's own check holds the same bound on the DEF
# (make strip-floorplan).
[[goal]]
figure = "utilisation_pct"
max = 48.0

# FROZEN RELEASE
# The link reset mend is a metal-only change on release 1.3's final layout,
# which was itself one on the strip revision with spare cells. Every cell,
# fill and tap keeps its master and place, and the clock tree keeps its
# cells, places and sinks. The check takes no exception. Equivalence with the
# netlist of the delivered copy judges the function.
[frozen]
start = "build/release/build/metal/final/quagga_lsc.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FABRIC RESET
# HRESETn is released with the AHB signals, so its recovery and removal are
# held to the AHB input budget.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 6.8]

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell meets; the pins are held to the SDC's 1.5 ns"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_input.write_gray*", "u_input.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes a step"

[[crossing]]
scheme = "qualified"
from = ["u_input.fifo_entry*"]
reason = "FIFO words are read only after the write pointer that shows them has passed the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.input_enable"]
reason = "a static control bit, taken into the link domain by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_link_sync.*"]
reason = "the fabric reset is timed on core_clk and enters the link domain through a two-flop synchroniser, where it acts as a synchronous reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["link_rst_n"]
reason = "the link reset enters the link domain through a two-flop synchroniser and acts as a synchronous reset"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register, table entry or gain is wider than 16 bits; the upper write bits are reserved and ignored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# SUPPLY FEEDS
# The chip feeds the block at both ends of its met5 straps, on the west and
# east edges, half a strap width in from the edge. The lowest strap of each
# net lay in the strip and is gone.
[power.sources]
VGND = [
    ["met5", 1.60, 58.48], ["met5", 5409.38, 58.48],
    ["met5", 1.60, 99.28], ["met5", 5409.38, 99.28],
    ["met5", 1.60, 140.08], ["met5", 5409.38, 140.08],
    ["met5", 1.60, 180.88], ["met5", 5409.38, 180.88],
    ["met5", 1.60, 221.68], ["met5", 5409.38, 221.68],
    ["met5", 1.60, 262.48], ["met5", 5409.38, 262.48],
    ["met5", 1.60, 303.28], ["met5", 5409.38, 303.28],
    ["met5", 1.60, 344.08], ["met5", 5409.38, 344.08],
    ["met5", 1.60, 384.88], ["met5", 5409.38, 384.88],
    ["met5", 1.60, 425.68], ["met5", 5409.38, 425.68],
    ["met5", 1.60, 466.48], ["met5", 5409.38, 466.48],
    ["met5", 1.60, 507.28], ["met5", 5409.38, 507.28],
    ["met5", 1.60, 548.08], ["met5", 5409.38, 548.08],
    ["met5", 1.60, 588.88], ["met5", 5409.38, 588.88],
    ["met5", 1.60, 629.68], ["met5", 5409.38, 629.68],
    ["met5", 1.60, 670.48], ["met5", 5409.38, 670.48],
    ["met5", 1.60, 711.28], ["met5", 5409.38, 711.28],
    ["met5", 1.60, 752.08], ["met5", 5409.38, 752.08],
    ["met5", 1.60, 792.88], ["met5", 5409.38, 792.88],
    ["met5", 1.60, 833.68], ["met5", 5409.38, 833.68],
    ["met5", 1.60, 874.48], ["met5", 5409.38, 874.48],
    ["met5", 1.60, 915.28], ["met5", 5409.38, 915.28],
    ["met5", 1.60, 956.08], ["met5", 5409.38, 956.08],
    ["met5", 1.60, 996.88], ["met5", 5409.38, 996.88],
    ["met5", 1.60, 1037.68], ["met5", 5409.38, 1037.68],
    ["met5", 1.60, 1078.48], ["met5", 5409.38, 1078.48],
    ["met5", 1.60, 1119.28], ["met5", 5409.38, 1119.28],
    ["met5", 1.60, 1160.08], ["met5", 5409.38, 1160.08],
]
VPWR = [
    ["met5", 1.60, 64.88], ["met5", 5409.38, 64.88],
    ["met5", 1.60, 105.68], ["met5", 5409.38, 105.68],
    ["met5", 1.60, 146.48], ["met5", 5409.38, 146.48],
    ["met5", 1.60, 187.28], ["met5", 5409.38, 187.28],
    ["met5", 1.60, 228.08], ["met5", 5409.38, 228.08],
    ["met5", 1.60, 268.88], ["met5", 5409.38, 268.88],
    ["met5", 1.60, 309.68], ["met5", 5409.38, 309.68],
    ["met5", 1.60, 350.48], ["met5", 5409.38, 350.48],
    ["met5", 1.60, 391.28], ["met5", 5409.38, 391.28],
    ["met5", 1.60, 432.08], ["met5", 5409.38, 432.08],
    ["met5", 1.60, 472.88], ["met5", 5409.38, 472.88],
    ["met5", 1.60, 513.68], ["met5", 5409.38, 513.68],
    ["met5", 1.60, 554.48], ["met5", 5409.38, 554.48],
    ["met5", 1.60, 595.28], ["met5", 5409.38, 595.28],
    ["met5", 1.60, 636.08], ["met5", 5409.38, 636.08],
    ["met5", 1.60, 676.88], ["met5", 5409.38, 676.88],
    ["met5", 1.60, 717.68], ["met5", 5409.38, 717.68],
    ["met5", 1.60, 758.48], ["met5", 5409.38, 758.48],
    ["met5", 1.60, 799.28], ["met5", 5409.38, 799.28],
    ["met5", 1.60, 840.08], ["met5", 5409.38, 840.08],
    ["met5", 1.60, 880.88], ["met5", 5409.38, 880.88],
    ["met5", 1.60, 921.68], ["met5", 5409.38, 921.68],
    ["met5", 1.60, 962.48], ["met5", 5409.38, 962.48],
    ["met5", 1.60, 1003.28], ["met5", 5409.38, 1003.28],
    ["met5", 1.60, 1044.08], ["met5", 5409.38, 1044.08],
    ["met5", 1.60, 1084.88], ["met5", 5409.38, 1084.88],
    ["met5", 1.60, 1125.68], ["met5", 5409.38, 1125.68],
    ["met5", 1.60, 1166.48], ["met5", 5409.38, 1166.48],
]

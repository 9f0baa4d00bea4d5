include = "signoff/quagga_lsc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/quagga_lsc.v"
def = "build/flow/final/quagga_lsc.def"
gds = "build/flow/final/quagga_lsc.gds"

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
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "link_rst_n"]
reason = "each reset is taken into the other domain, and link_rst_n into its own, by a two-flop synchroniser"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

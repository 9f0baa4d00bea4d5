include = "signoff/quagga_lsc.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final/quagga_lsc"

[files]
synth = "build/flow/synth/quagga_lsc.v"
def = "$layout.def"
gds = "$layout.gds"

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

# The SRAM's Liberty views, measured from its extracted layout (make sram-views), judged against fresh
# transistor-level runs of the same layout. The Verilog view is the bench's model with the measured delays in a
# specify block (min:typ:max = ff:tt:ss), which make sram-views writes beside the Liberty views.
kind = "models"
kit = "sky130hd"
# the flat extraction of the whole macro stopped at its time-out after 60 minutes at patience 1 (record r22)
patience = 6

[[corner]]
name = "ss_100C_1v60"
process = "ss"
vdd = 1.60
temp = 100
lib = ["build/sram/lib/ss_100C_1v60/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

[[corner]]
name = "tt_025C_1v80"
process = "tt"
vdd = 1.80
temp = 25
lib = ["build/sram/lib/tt_025C_1v80/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

[[corner]]
name = "ff_n40C_1v95"
process = "ff"
vdd = 1.95
temp = -40
lib = ["build/sram/lib/ff_n40C_1v95/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

[library]
cells = ["sky130_sram_2kbyte_1rw1r_32x512_8"]
verilog = "build/sram/lib/{cell}.v"
layout = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
schematic = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice"
parasitics = "c"

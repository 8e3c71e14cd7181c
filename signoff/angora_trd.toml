include = "signoff/angora_trd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/angora_trd.v"
def = "build/flow/final/angora_trd.def"
gds = "build/flow/final/angora_trd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

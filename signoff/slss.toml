include = "signoff/slss.limits.toml"
design = "design.json"

[files]
synth = "build/slss/synth/slss_synth.v"
odb = "build/slss/final/slss_final.odb"
gds = "build/slss/final/slss_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slss_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Sign-off configuration of the flat pet_trainer level
include = "signoff/pet_trainer.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pet_trainer/1_synth.v"
odb = "build/pet_trainer/6_final.odb"
gds = "build/pet_trainer/6_final.gds"

# Kit SRAMs, views read from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

include = ["signoff/chakwal8d.limits.toml", "signoff/chakwal_common.toml"]
design = "design8d.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the routed layout as a database, because a DEF read with the kit's cell and macro views alone loses the pads
[files]
synth = "build/chakwal8d/synth.v"
odb = "build/chakwal8d/final.odb"
gds = "build/chakwal8d/final.gds"

# the main rules, as at a release, which leaves the extra ones out above 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

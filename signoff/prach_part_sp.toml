include = "signoff/prach_part_sp_common.toml"

[files]
synth = "build/prach_part_sp/synth.v"
def = "build/prach_part_sp/final.def"
gds = "build/prach_part_sp/final.gds"

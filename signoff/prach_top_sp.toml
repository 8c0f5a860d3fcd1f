include = "signoff/prach_top_sp_common.toml"

[vars]
part_views = "build/prach_part_sp/views"

[files]
synth = "build/prach_top_sp/synth.v"
def = "build/prach_top_sp/final.def"
gds = "build/prach_top_sp/final.gds"

[[macro]]
name = "prach_part"
lef = "$part_views/prach_part.lef"
gds = "build/prach_part_sp/final.gds"
lib = { slow = "$part_views/prach_part_slow.lib", typical = "$part_views/prach_part_typ.lib", fast = "$part_views/prach_part_fast.lib" }

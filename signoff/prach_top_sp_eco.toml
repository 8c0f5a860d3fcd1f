include = "signoff/prach_top_sp_common.toml"

# The metal-only ECO's layout, judged against the released base with the
# partition's views and layout after its own ECO.
[vars]
part_views = "build/prach_part_sp_eco/views"

[files]
synth = "build/prach_top_sp/synth.v"
def = "build/prach_top_sp_eco/final.def"
gds = "build/prach_top_sp_eco/final.gds"

[[macro]]
name = "prach_part"
lef = "$part_views/prach_part.lef"
gds = "build/prach_part_sp_eco/final.gds"
lib = { slow = "$part_views/prach_part_slow.lib", typical = "$part_views/prach_part_typ.lib", fast = "$part_views/prach_part_fast.lib" }

[frozen]
start = "build/prach_top_sp/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only ECO reconnects existing cells, spares among them, and changes only the metal and via layers"

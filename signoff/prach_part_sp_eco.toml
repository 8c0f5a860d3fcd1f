include = "signoff/prach_part_sp_common.toml"

# The metal-only ECO's layout, judged against the released base, which
# keeps every cell, fill included, in its place and every pin and edge.
[files]
synth = "build/prach_part_sp/synth.v"
def = "build/prach_part_sp_eco/final.def"
gds = "build/prach_part_sp_eco/final.gds"

[frozen]
start = "build/prach_part_sp/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only ECO reconnects existing cells, spares among them, and changes only the metal and via layers"

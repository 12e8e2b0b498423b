[files]
synth = "build/flow/1_synth.v"
def = "build/spare_buffers/6_final.def"
gds = "build/spare_buffers/6_final.gds"

[decks]
extra_rules = false

# A metal-only change: every cell of the release database, fill included,
# must stand where it stood.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers"]

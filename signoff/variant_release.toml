[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The kit's main DRC rules run on every check. Its extra rules are left out,
# as a release run leaves them out for a block of over 10,000 cells, and run
# in a variant of their own.
[decks]
extra_rules = false

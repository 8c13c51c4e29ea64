# The kit's extra DRC rules on the metal fix
#
# The fix's configuration with the extra rules on, run with drc only after the
# fix's release run (make signoff), as for release 2.1.
include = "signoff/faujasite-eco.toml"
name = "faujasite-eco-drc"

[decks]
extra_rules = true

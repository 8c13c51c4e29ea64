# The kit's extra DRC rules
#
# A release run of a block of over 10,000 cells leaves the kit's extra DRC
# rules out, and so does the main configuration, whose decks keep their
# default. This configuration is the main one with the extra rules on. make
# signoff runs it with drc only, beside the release run, on every layout that
# is to be released (make drc-extra).
include = "signoff/faujasite.toml"
name = "faujasite-drc"

[decks]
extra_rules = true

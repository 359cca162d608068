# ============================================================================
# bf_top_extra.toml   The top's DRC with the kit's extra rules
# ============================================================================

# A release of over 10,000 cells leaves the kit's extra rules out of the
# DRC. This configuration runs them once on a release candidate, with
# 'signoff run signoff/bf_top_extra.toml --only drc' (make drc-extra-signoff).
include = ["signoff/bf_top.toml"]

[decks]
extra_rules = true

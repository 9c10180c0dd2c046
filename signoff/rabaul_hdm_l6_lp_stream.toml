# Release 2.1's power over the 4,000 streaming cycles through valid tables,
# the window of release 2.0's streaming figure. Run with --only power and an
# --out of its own.
include = "signoff/rabaul_hdm_l6_lp.toml"
name = "rabaul_hdm_l6_lp"

[power]
from_ns = 16397.667
to_ns = 20161.667

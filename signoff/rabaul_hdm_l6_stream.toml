# Release 2.0's power over the 4,000 streaming cycles through valid tables:
# the workload's "stream on through the new tables" at 16,397.667 ns, for
# 4,000 cycles of 941 ps. Run with --only power and an --out of its own.
include = "signoff/rabaul_hdm_l6.toml"
name = "rabaul_hdm_l6"

[power]
from_ns = 16397.667
to_ns = 20161.667

# Release 1.1 with the -log table test beside its bench, for coverage. Run
# with --only coverage and an --out of its own, after the test's image is
# written (make neglog-coverage).
include = "signoff/rabaul_hdm_eco.toml"

[[extra_bench]]
top = "neglog_tb"
files = ["tests/neglog_tb.sv"]
plusargs = ["+image=build/neglog/neglog_corner.hex"]

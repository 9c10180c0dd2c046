# Rabaul-HDM releases 1.2 and 1.3: the grade's bench with rst_n at its 13-cycle minimum
include = "signoff/rabaul_hdm_1g25.limits.toml"
design = "build/$release/reset13/design.json"

[vars]
release = "1g25"

[[macro]]
name = "fakeram_256x128"

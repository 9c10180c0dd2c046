# A trial of release 2.1 with the table read-back kept by the lanes and held
# in service, for its power alone: make lp-readback-trial runs it with
# --only power and an --out of its own. It is not a release.
include = "signoff/rabaul_hdm_l6_lp.toml"
name = "rabaul_hdm_l6_lp"

[files]
synth = "build/lp_readback/synth/rabaul_hdm.v"
def = "build/lp_readback/final/rabaul_hdm.def"
gds = "build/lp_readback/final/rabaul_hdm.gds"

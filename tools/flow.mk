# Tool command lines for the make flow

# Every run takes six threads, so that results repeat exactly
FLOW_THREADS := 6

# Synthesis of rtl/*.sv into $(SYNTH_DIR)/rabaul_hdm.v
SYNTH = SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(SYNTH_DIR) gatesyn tools/synth.tcl

# Layout: one script of flow/ in a fresh session, reading and writing its own database format
LAYOUT = laypnr -exit -no_splash -threads $(FLOW_THREADS)

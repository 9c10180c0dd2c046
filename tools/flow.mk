# Tool command lines for the make flow

# Every run takes six threads, so that results repeat exactly
FLOW_THREADS := 6

# Synthesis of rtl/*.sv, or of a speed grade's sources, into $(SYNTH_DIR)/rabaul_hdm.v
SYNTH = SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SDC) SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" \
    SYNTH_SOURCES="$(if $(GRADE),$(RTL_SOURCES))" gatesyn tools/synth.tcl

# Synthesis of the patched sources of release 1.1
SYNTH_REV11 = SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT=$(REV11)/synth SYNTH_SOURCES="$$(ls $(REV11_SRC)/rtl/*.sv)" \
    gatesyn tools/synth.tcl

# Layout: one script of flow/ in a fresh session, reading and writing its own database format
LAYOUT = laypnr -exit -no_splash -threads $(FLOW_THREADS)

# Equivalence of a netlist with the RTL; the placed netlist adds scan, taps and fill
EQUIVALENCE = tools/eqcheck.sh
EQUIVALENCE_PLACED = EQ_STAGES=$(SYNTH_DIR)/stages EQ_IGNORED="TAPCELL* FILLER* DECAP*" tools/eqcheck.sh

# Scan flush and four-state reset check of the RTL or a netlist
SCAN_FLUSH = tools/scan_flush.sh
XCHECK = tools/xcheck.sh

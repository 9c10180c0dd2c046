# Rabaul-HDM build

DESIGN := rabaul_hdm

# Release 1.2, the 1.25 GHz speed grade, runs the same flow from its own
# sources and constraints in a folder of its own (make GRADE=1g25 ...), and
# so does release 1.3, its tape-out base (make GRADE=base ...)
GRADE :=

# Die of the six-lane derivative's outline in the specification, which its
# floorplan check holds
L6_DIE := 211.950x123.660

ifeq ($(GRADE),1g25)
BUILD := build/1g25
SDC := constraints/func_1g25.sdc
RTL_SOURCES = $(sort $(wildcard $(BUILD)/src/rtl/*.sv))
SYNTH_FLAVOURS := LVT SLVT
FLOW_GRADE := flow/grade_1g25.tcl
FLOW_PIN_REFERENCE := build/floorplan/$(DESIGN).def
else ifeq ($(GRADE),base)
BUILD := build/base
SDC := constraints/func_1g25.sdc
RTL_SOURCES = $(sort $(wildcard build/base/src/rtl/*.sv))
SYNTH_FLAVOURS := LVT SLVT
FLOW_GRADE := flow/base_1g25.tcl
FLOW_PIN_REFERENCE := build/floorplan/$(DESIGN).def
else ifeq ($(GRADE),l6)
BUILD := build/l6
SDC := constraints/func_l6.sdc
RTL_SOURCES = $(sort $(wildcard build/l6/src/rtl/*.sv))
SYNTH_FLAVOURS := LVT SLVT
FLOW_GRADE := flow/lanes6.tcl
FLOW_PIN_REFERENCE := build/pins/$(DESIGN)_l6.def
export SYNTH_PARAMETERS := LANES=6
export CHECK_OUTLINE := $(L6_DIE)
else ifeq ($(GRADE),lp)
BUILD := build/lp
SDC := constraints/func_l6.sdc
RTL_SOURCES = $(sort $(wildcard build/lp/src/rtl/*.sv))
SYNTH_FLAVOURS := LVT SLVT
FLOW_GRADE := flow/lanes6_lp.tcl
FLOW_PIN_REFERENCE := build/pins/$(DESIGN)_l6.def
export SYNTH_PARAMETERS := LANES=6
export CHECK_OUTLINE := $(L6_DIE)
else ifeq ($(GRADE),)
BUILD := build
SDC := constraints/func.sdc
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
SYNTH_FLAVOURS := LVT
FLOW_GRADE :=
FLOW_PIN_REFERENCE :=
else
$(error GRADE=$(GRADE) is not a speed grade of this design)
endif
export FLOW_GRADE FLOW_PIN_REFERENCE
SHIFT_SDC := constraints/shift.sdc
mode_sdc = $(if $(filter func,$(1)),$(SDC),$(SHIFT_SDC))

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
REV11 := $(BUILD)/rev11
REV11_SRC := $(REV11)/src
REV11_NETLIST := $(REV11)/synth/$(DESIGN).v
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk
include tools/checks.mk

.PHONY: bench-check-base picture-base picture-drop-base signoff-base check-scan-base check-supply-pins-base check-supply-pins-fails base-source groups-final signoff-1g25 check-scan-1g25 bench-check-1g25 picture-1g25 picture-drop-1g25 groups grade-source rev11-paths check-scan-rev11 check-scan-rev11-fails check-scan-def bench-check-rev11 picture-rev11 rev11-config-check-fails rev11-source rev11-synth rev11-eco rev11-gds rev11-views rev11-timing signoff-rev11 views picture-drop slvt-share-fails picture-final signoff scan-flush scan-flush-fails xcheck xcheck-netlist xcheck-fails model-test bench-check equivalence-placed all synth floorplan place repair cts cts-repair route eco finish gds timing place-report picture check check-floorplan check-floorplan-fails slvt-share ci early clean FORCE
.DELETE_ON_ERROR:

all: repair place-report picture check

# Record the checksum of a stage's inputs, touching the record only when
# their content changes, so that dates alone never start a stage again
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run one layout script, keep its log and show its progress lines
define layout
	@echo "== $(1)"
	@mkdir -p $(BUILD)/$(1)
	@FLOW_INPUT=$(2) FLOW_SDC=$(SDC) FLOW_STAGE_DIR=$(BUILD)/$(1) \
	    $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/$(1).log; echo "$(1): failed, see $(BUILD)/$(1)/$(1).log"; exit 1; }
	@grep -E '^[a-z_]+: ' $(BUILD)/$(1)/$(1).log | grep -v '^read\|^wrote' || true
endef

MODES := func shift

LIBRARY := flow/settings.tcl flow/setup.tcl flow/query.tcl $(SDC) tools/flow.mk $(FLOW_GRADE) \
    $(if $(filter base l6 lp,$(GRADE)),flow/grade_1g25.tcl) $(if $(filter l6 lp,$(GRADE)),flow/base_1g25.tcl) \
    $(if $(filter lp,$(GRADE)),flow/lanes6.tcl)

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_SOURCES) tools/synth.tcl $(SDC) tools/flow.mk FORCE
	$(checksum)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "== synth"
	@$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep '^synth: ' $(SYNTH_DIR)/synth.log

# Floorplan, power grid, taps and scan flops
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha256: $(NETLIST) $(LIBRARY) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_PIN_REFERENCE) FORCE
	$(checksum)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout,floorplan,$(NETLIST))

# The six-lane derivative and its power-recovery release take the pins of
# releases 2.0 and 2.1 from their table, so that a later build keeps their
# place in the chip whatever its netlist. The DEF is written again only when
# its content changes.
build/pins/$(DESIGN)_l6.def: flow/pins_l6.tsv scripts/pin_table.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/pin_table.py def flow/pins_l6.tsv $@.$$$$ > /dev/null && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The table's reader must fail on a row it cannot read
.PHONY: pin-table-fails
pin-table-fails: scripts/pin_table.py tests/cases/pins_bad.tsv
	@mkdir -p build/pins
	@if $(PYTHON) scripts/pin_table.py def tests/cases/pins_bad.tsv build/pins/bad.def > build/pins/bad.log 2>&1; then \
	    cat build/pins/bad.log; echo "pin_table: read a row without its place"; exit 1; \
	fi
	@grep '^pin_table: cannot read the row' build/pins/bad.log
	@echo "pin_table: failed the row without its place as it should"

# Global placement and scan stitching, and the spare cells of the base
place: $(BUILD)/place/$(DESIGN).odb

PLACE_SPARES := $(if $(filter base,$(GRADE)),flow/spares.tcl flow/spares.tsv)$(if $(filter l6 lp,$(GRADE)),flow/spares.tcl flow/spares_l6.tsv)

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb $(LIBRARY) flow/place.tcl flow/scan_stitch.tcl $(PLACE_SPARES) FORCE
	$(checksum)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call layout,place,$(BUILD)/floorplan/$(DESIGN).odb)

# Repair and detailed placement
repair: $(BUILD)/repair/$(DESIGN).odb

$(BUILD)/repair/inputs.sha256: $(BUILD)/place/$(DESIGN).odb $(LIBRARY) flow/repair.tcl FORCE
	$(checksum)

$(BUILD)/repair/$(DESIGN).odb: $(BUILD)/repair/inputs.sha256
	$(call layout,repair,$(BUILD)/place/$(DESIGN).odb)

# Clock trees
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/repair/$(DESIGN).odb $(LIBRARY) flow/corners.tcl flow/cts.tcl FORCE
	$(checksum)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(call layout,cts,$(BUILD)/repair/$(DESIGN).odb)

# Timing repair behind the clock trees
cts-repair: $(BUILD)/cts_repair/$(DESIGN).odb

$(BUILD)/cts_repair/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb $(LIBRARY) flow/corners.tcl flow/cts_repair.tcl FORCE
	$(checksum)

$(BUILD)/cts_repair/$(DESIGN).odb: $(BUILD)/cts_repair/inputs.sha256
	$(call layout,cts_repair,$(BUILD)/cts/$(DESIGN).odb)

# Global and detailed routing
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.sha256: $(BUILD)/cts_repair/$(DESIGN).odb $(LIBRARY) flow/corners.tcl flow/route.tcl FORCE
	$(checksum)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call layout,route,$(BUILD)/cts_repair/$(DESIGN).odb)

# Timing ECO on the routed design, in functional mode and then in shift mode
eco: $(BUILD)/eco_shift/$(DESIGN).odb

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb $(LIBRARY) flow/corners.tcl flow/eco.tcl flow/eco_pads.tcl FORCE
	$(checksum)

# Release 2.1 first chooses the root pads that bring its routed clocks to
# release 2.0's insertion, in a session of its own
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	@rm -f $(@D)/pads.tcl
	$(if $(filter lp,$(GRADE)),$(call layout,eco_pads,$(BUILD)/route/$(DESIGN).odb))
	$(if $(filter lp,$(GRADE)),@cp $(BUILD)/eco_pads/pads.tcl $(@D)/pads.tcl)
	$(call layout,eco,$(BUILD)/route/$(DESIGN).odb)

$(BUILD)/eco_shift/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb $(LIBRARY) constraints/shift.sdc flow/corners.tcl \
    flow/eco.tcl flow/eco_shift.tcl FORCE
	$(checksum)

$(BUILD)/eco_shift/$(DESIGN).odb: $(BUILD)/eco_shift/inputs.sha256
	$(call layout,eco_shift,$(BUILD)/eco/$(DESIGN).odb)

# Flavour swaps on the sample inputs of the base, timed at SS and then
# checked for hold at FF, each corner in a session of its own
$(BUILD)/eco_samples/inputs.sha256: $(BUILD)/eco_shift/$(DESIGN).odb $(LIBRARY) flow/corners.tcl flow/eco_samples.tcl FORCE
	$(checksum)

$(BUILD)/eco_samples/$(DESIGN).odb: $(BUILD)/eco_samples/inputs.sha256
	@echo "== eco_samples"
	@mkdir -p $(@D)/slow
	@FLOW_CORNER=slow FLOW_INPUT=$(BUILD)/eco_shift/$(DESIGN).odb FLOW_SDC=$(SDC) FLOW_STAGE_DIR=$(@D)/slow \
	    $(LAYOUT) flow/eco_samples.tcl > $(@D)/eco_samples_slow.log 2>&1 \
	    || { tail -n 30 $(@D)/eco_samples_slow.log; echo "eco_samples: failed, see $(@D)/eco_samples_slow.log"; exit 1; }
	@FLOW_CORNER=fast FLOW_SWAPS=$(@D)/slow/swaps.txt FLOW_INPUT=$(@D)/slow/$(DESIGN).odb FLOW_SDC=$(SDC) \
	    FLOW_STAGE_DIR=$(@D) $(LAYOUT) flow/eco_samples.tcl > $(@D)/eco_samples.log 2>&1 \
	    || { tail -n 30 $(@D)/eco_samples.log; echo "eco_samples: failed, see $(@D)/eco_samples.log"; exit 1; }
	@grep -h '^eco_samples: [0-9]' $(@D)/eco_samples_slow.log $(@D)/eco_samples.log

# Fill and final checks
finish: $(BUILD)/finish/$(DESIGN).odb

FINISH_FROM := $(if $(filter base,$(GRADE)),eco_samples,eco_shift)

$(BUILD)/finish/inputs.sha256: $(BUILD)/$(FINISH_FROM)/$(DESIGN).odb $(LIBRARY) flow/finish.tcl FORCE
	$(checksum)

$(BUILD)/finish/$(DESIGN).odb: $(BUILD)/finish/inputs.sha256
	$(call layout,finish,$(BUILD)/$(FINISH_FROM)/$(DESIGN).odb)

# Final DEF, netlist and GDS for sign-off, the GDS merged from the platform's cell layouts
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/inputs.sha256: $(BUILD)/finish/$(DESIGN).odb scripts/merge_gds.py FORCE
	$(checksum)

# Merge the GDS of the final layout in folder $(1)
define merge_gds
	@echo "== gds"
	@cp $(1)/finish/$(DESIGN).def $(1)/finish/$(DESIGN).v $(@D)/
	@$(PYTHON) scripts/merge_gds.py $(1)/finish/$(DESIGN).def $@ --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(PLATFORM)/lef/$(lef).lef) \
	    $(foreach vt,L SL,--cells $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty fakeram_256x128 > $(@D)/merge_gds.log 2>&1 \
	    || { tail -n 30 $(@D)/merge_gds.log; echo "gds: failed, see $(@D)/merge_gds.log"; exit 1; }
	@grep '^merge_gds: wrote' $(@D)/merge_gds.log
endef

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha256
	$(call merge_gds,$(BUILD))

# Hand-off views: SPEF and a timing view of each mode for each corner, each
# in a session of its own, the SDC of each mode and the abstract with the
# typical corner, and copies of the final GDS and netlist. Release 1.0 has
# its views in build/views, release 1.1 in build/rev11/views.
VIEW_DIR := $(BUILD)/views
REV11_VIEW_DIR := $(REV11)/views
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEW_TAGS := SS TT FF
view_files = $(1)/$(DESIGN).gds $(1)/$(DESIGN).v $(1)/$(DESIGN).lef \
    $(foreach mode,$(MODES),$(1)/$(DESIGN)_$(mode).sdc) \
    $(foreach tag,$(VIEW_TAGS),$(1)/$(DESIGN)_$(tag).spef) \
    $(foreach mode,$(MODES),$(foreach tag,$(VIEW_TAGS),$(1)/$(DESIGN)_$(mode)_$(tag).lib))
VIEW_FILES := $(call view_files,$(VIEW_DIR))
REV11_VIEW_FILES := $(call view_files,$(REV11_VIEW_DIR))

views: $(foreach mode,$(MODES),$(foreach tag,$(VIEW_TAGS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(tag).lib)) \
    $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v
	@for file in $(VIEW_FILES); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEW_DIR)"

rev11-views: $(foreach mode,$(MODES),$(foreach tag,$(VIEW_TAGS),$(REV11_VIEW_DIR)/$(DESIGN)_$(mode)_$(tag).lib)) \
    $(REV11_VIEW_DIR)/$(DESIGN).gds $(REV11_VIEW_DIR)/$(DESIGN).v
	@for file in $(REV11_VIEW_FILES); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	@echo "views: $(words $(REV11_VIEW_FILES)) views in $(REV11_VIEW_DIR)"

$(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v: $(VIEW_DIR)/%: $(BUILD)/final/%
	@mkdir -p $(@D)
	@cp $< $@
	@echo "views: wrote $@"

$(REV11_VIEW_DIR)/$(DESIGN).gds $(REV11_VIEW_DIR)/$(DESIGN).v: $(REV11_VIEW_DIR)/%: $(REV11)/final/%
	@mkdir -p $(@D)
	@cp $< $@
	@echo "views: wrote $@"

# Run the view script for one corner and mode on the final layout in $(4)
define view
	@mkdir -p $(@D)
	@FLOW_CORNER=$(1) FLOW_MODE=$(2) FLOW_INPUT=$(4)/finish/$(DESIGN).odb FLOW_SDC=$(call mode_sdc,$(2)) \
	    FLOW_STAGE_DIR=$(@D) $(LAYOUT) flow/views.tcl > $(@D)/views_$(2)_$(3).log 2>&1 \
	    || { tail -n 30 $(@D)/views_$(2)_$(3).log; echo "views: failed, see $(@D)/views_$(2)_$(3).log"; exit 1; }
	@grep '^views: ' $(@D)/views_$(2)_$(3).log
endef

# Rules of the views of one corner: corner, tag, layout folder, view folder
define view_rules
$(4)/$(DESIGN)_func_$(2).lib $(4)/$(DESIGN)_$(2).spef &: $(3)/finish/$(DESIGN).odb $(LIBRARY) flow/corners.tcl flow/views.tcl
	$$(call view,$(1),func,$(2),$(3))

$(4)/$(DESIGN)_shift_$(2).lib: $(4)/$(DESIGN)_$(2).spef $(3)/finish/$(DESIGN).odb $(LIBRARY) constraints/shift.sdc flow/corners.tcl flow/views.tcl
	$$(call view,$(1),shift,$(2),$(3))
endef
$(foreach pair,$(VIEW_CORNERS),$(eval $(call view_rules,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(BUILD),$(VIEW_DIR))))
$(foreach pair,$(VIEW_CORNERS),$(eval $(call view_rules,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(REV11),$(REV11_VIEW_DIR))))

# Timing of the final layout on extracted wires, each mode and corner in a session of its own
CORNERS := slow fast typical

timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/timing/$(mode)_$(corner).log))

rev11-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(REV11)/timing/$(mode)_$(corner).log))

# Time one mode and corner of the final layout in folder $(1)
define corner_timing
	@mkdir -p $(@D)
	@FLOW_CORNER=$(lastword $(subst _, ,$*)) FLOW_WIRES=extracted FLOW_INPUT=$< \
	    FLOW_SDC=$(call mode_sdc,$(firstword $(subst _, ,$*))) FLOW_STAGE_DIR=$(1)/timing/$* \
	    $(LAYOUT) flow/corner_report.tcl > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	@mv $@.new $@
	@grep '^corner_report: ' $@ | sed -n '1,3p' | sed 's/^corner_report/$*/'
endef

$(BUILD)/timing/%.log: $(BUILD)/finish/$(DESIGN).odb $(LIBRARY) constraints/shift.sdc flow/corners.tcl flow/corner_report.tcl
	$(call corner_timing,$(BUILD))

# A clock's tree at the slow corner of the final layout, node by node, on
# the wires of the timing stage: make tree-hclk, make l6-tree-hclk or
# make lp-tree-hclk
tree-%: $(BUILD)/timing/func_slow.log flow/tree_report.tcl
	@FLOW_CORNER=slow FLOW_CLOCK=$* FLOW_INPUT=$(BUILD)/finish/$(DESIGN).odb FLOW_SDC=$(SDC) \
	    FLOW_SPEF=$(BUILD)/timing/func_slow/$(DESIGN)_slow.spef FLOW_STAGE_DIR=$(BUILD)/timing/tree_$* \
	    $(LAYOUT) flow/tree_report.tcl > $(BUILD)/timing/tree_$*_slow.log 2>&1 \
	    || { tail -n 20 $(BUILD)/timing/tree_$*_slow.log; exit 1; }
	@grep '^tree_report: ' $(BUILD)/timing/tree_$*_slow.log

$(REV11)/timing/%.log: $(REV11)/finish/$(DESIGN).odb $(LIBRARY) constraints/shift.sdc flow/corners.tcl flow/corner_report.tcl
	$(call corner_timing,$(REV11))

# Paths through the ECO's cells per mode at SS and FF, on the wires that each
# corner's timing run extracted
REV11_PATHS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(REV11)/paths/$(mode)_$(corner).log))

rev11-paths: $(REV11_PATHS)
	@grep -h '^rev11_paths: ' $^

$(REV11)/paths/%.log: $(REV11)/timing/%.log flow/rev11_paths.tcl
	@mkdir -p $(@D)
	@FLOW_CORNER=$(lastword $(subst _, ,$*)) FLOW_INPUT=$(REV11)/finish/$(DESIGN).odb \
	    FLOW_SPEF=$(REV11)/timing/$*/$(DESIGN)_$(lastword $(subst _, ,$*)).spef \
	    FLOW_SDC=constraints/$(firstword $(subst _, ,$*)).sdc FLOW_STAGE_DIR=$(REV11)/paths/$* \
	    $(LAYOUT) flow/rev11_paths.tcl > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	@mv $@.new $@

# Picture of the routed block, and the small copy that the README shows: the
# floorplan with its SRAM outlines and units beside the routing
picture-final: $(BUILD)/final/$(DESIGN).gds scripts/draw_layout.py scripts/draw_floorplan.py
	@mkdir -p $(BUILD)/pictures
	$(PYTHON) scripts/draw_layout.py $(BUILD)/final/$(DESIGN).def $(BUILD)/pictures/routed.png --width 640
	$(PYTHON) scripts/draw_floorplan.py $(BUILD)/final/$(DESIGN).def $(BUILD)/pictures/floorplan.png
	convert $(BUILD)/pictures/floorplan.png \( $(BUILD)/pictures/routed.png -resize x512 \) -background white \
	    -splice 8x0 +append +repage -resize 880x -colors 96 PNG8:doc/images/layout.png

# Picture of the release 1.1 ECO: added cells by kind, removed cells where they stood
picture-rev11: $(REV11)/final/$(DESIGN).gds scripts/draw_eco.py
	@mkdir -p $(REV11)/pictures
	$(PYTHON) scripts/draw_eco.py $(REV11)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).def $(REV11)/eco/edits.json \
	    $(REV11)/pictures/eco.png
	convert $(REV11)/pictures/eco.png -resize 880x -colors 64 PNG8:doc/images/rev11_eco.png

# Map of the sign-off static drop, with the current per power stack
picture-drop: scripts/drop_map.py
	@mkdir -p $(BUILD)/pictures
	$(PYTHON) scripts/drop_map.py $(BUILD)/signoff/$(DESIGN)/ir $(BUILD)/final/$(DESIGN).def --png $(BUILD)/pictures/ir_drop.png
	convert $(BUILD)/pictures/ir_drop.png -resize 800x -colors 64 PNG8:doc/images/ir_drop.png

# Full sign-off of the final layout, with the project's own checks first
signoff: gds views timing
	$(SCAN_FLUSH) $(BUILD)/final/$(DESIGN).v
	$(XCHECK) $(BUILD)/final/$(DESIGN).v
	$(PYTHON) scripts/slvt_share.py $(BUILD)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml

# Full sign-off of release 1.1: release 1.0 rebuilt, the ECO, the project's
# own checks on the ECO netlist and the sign-off under the ECO configuration
signoff-rev11: rev11-gds rev11-views rev11-timing check-scan-rev11 check-scan-rev11-fails
	$(SCAN_FLUSH) $(REV11)/final/$(DESIGN).v
	$(XCHECK) $(REV11)/final/$(DESIGN).v +identity=48441104
	$(PYTHON) scripts/slvt_share.py $(REV11)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN)_eco.toml

# Release 1.1: the sources of release 1.0 patched in a copy, and their synthesis
ECO_PATCHES := eco/rtl.patch eco/bench.patch

rev11-source: $(REV11_SRC)/design.json

$(REV11_SRC)/inputs.sha256: $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(ECO_PATCHES) FORCE
	$(checksum)

$(REV11_SRC)/design.json: $(REV11_SRC)/inputs.sha256
	@rm -rf $(REV11_SRC)/rtl $(REV11_SRC)/tb
	@cp -r rtl tb $(REV11_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(REV11_SRC) < $$patch || exit 1; done
	@sed -e 's#"rtl/#"$(REV11_SRC)/rtl/#' -e 's#"tb/#"$(REV11_SRC)/tb/#' design.json > $@
	@echo "rev11: patched sources in $(REV11_SRC)"

# The release 1.1 bench on the release 1.0 RTL must fail its CFG check on a
# mixed sample: its vectors run ends on the first such sample
REV11_ON10 := $(REV11)/on10
ON10_LOG := $(BUILD)/signoff-on10/bench/run.test=vectors.log

rev11-config-check-fails: $(REV11_SRC)/design.json
	@mkdir -p $(REV11_ON10)
	@sed -e 's#"tb/#"$(REV11_SRC)/tb/#' design.json > $(REV11_ON10)/design.json
	@if signoff run signoff/$(DESIGN)_eco.toml -j $(FLOW_THREADS) --only bench -D source=on10 --out $(BUILD)/signoff-on10 \
	    > $(REV11_ON10)/signoff.log 2>&1; then \
	    tail -n 20 $(REV11_ON10)/signoff.log; echo "rev11: the release 1.1 bench passed the release 1.0 RTL"; exit 1; \
	fi
	@grep '^SIGNOFF' $(REV11_ON10)/signoff.log
	@grep 'CFG_X write during the stream: mixed sample' $(ON10_LOG) \
	    || { echo "rev11: the bench failed the release 1.0 RTL without a mixed sample, see $(REV11_ON10)/signoff.log"; exit 1; }
	@echo "rev11: the CFG check failed the release 1.0 RTL on a mixed sample, as it must"

rev11-synth: $(REV11_NETLIST)

$(REV11)/synth/inputs.sha256: $(REV11_SRC)/design.json $(REV11_SRC)/inputs.sha256 tools/synth.tcl $(SDC) tools/flow.mk FORCE
	$(checksum)

$(REV11_NETLIST): $(REV11)/synth/inputs.sha256
	@echo "== rev11 synth"
	@$(SYNTH_REV11) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; echo "synth: failed, see $(@D)/synth.log"; exit 1; }
	@grep '^synth: ' $(@D)/synth.log

# Release 1.1: functional ECO on the routed database of release 1.0. The
# edits come from the release 1.0 netlist and the synthesis of the patch, and
# every later stage runs the release 1.0 scripts on the ECO's database.
REV11_FINAL := $(REV11)/final/$(DESIGN).def $(REV11)/final/$(DESIGN).gds $(REV11)/final/$(DESIGN).v

# Run one layout script in a folder of release 1.1
define rev11_layout
	@echo "== rev11 $(1)"
	@mkdir -p $(REV11)/$(1)
	@FLOW_INPUT=$(3) FLOW_SDC=$(4) FLOW_STAGE_DIR=$(REV11)/$(1) FLOW_EDITS=$(REV11)/eco/edits.tcl \
	    $(LAYOUT) flow/$(2).tcl > $(REV11)/$(1)/$(1).log 2>&1 \
	    || { tail -n 30 $(REV11)/$(1)/$(1).log; echo "$(1): failed, see $(REV11)/$(1)/$(1).log"; exit 1; }
	@grep -E '^[a-z0-9_]+: ' $(REV11)/$(1)/$(1).log | grep -v '^read\|^wrote' || true
endef

rev11-eco: $(REV11)/eco_shift/$(DESIGN).odb

$(REV11)/eco/inputs.sha256: $(BUILD)/eco_shift/$(DESIGN).odb $(REV11_NETLIST) $(LIBRARY) scripts/rev11_edits.py \
    flow/corners.tcl flow/rev11_eco.tcl FORCE
	$(checksum)

$(REV11)/eco/$(DESIGN).odb: $(REV11)/eco/inputs.sha256
	@$(PYTHON) scripts/rev11_edits.py $(BUILD)/eco_shift/$(DESIGN).v $(BUILD)/eco_shift/$(DESIGN).def $(REV11_NETLIST) \
	    $(REV11)/eco/edits.tcl --summary $(REV11)/eco/edits.json --frozen $(REV11)/eco/frozen.toml \
	    --start $(BUILD)/final/$(DESIGN).def
	$(call rev11_layout,eco,rev11_eco,$(BUILD)/eco_shift/$(DESIGN).odb,$(SDC))

$(REV11)/eco_shift/inputs.sha256: $(REV11)/eco/$(DESIGN).odb $(LIBRARY) constraints/shift.sdc flow/corners.tcl \
    flow/rev11_timing.tcl FORCE
	$(checksum)

$(REV11)/eco_shift/$(DESIGN).odb: $(REV11)/eco_shift/inputs.sha256
	$(call rev11_layout,eco_shift,rev11_timing,$(REV11)/eco/$(DESIGN).odb,constraints/shift.sdc)

$(REV11)/finish/inputs.sha256: $(REV11)/eco_shift/$(DESIGN).odb $(LIBRARY) flow/finish.tcl FORCE
	$(checksum)

$(REV11)/finish/$(DESIGN).odb: $(REV11)/finish/inputs.sha256
	$(call rev11_layout,finish,finish,$(REV11)/eco_shift/$(DESIGN).odb,$(SDC))

rev11-gds: $(REV11)/final/$(DESIGN).gds

$(REV11)/final/inputs.sha256: $(REV11)/finish/$(DESIGN).odb scripts/merge_gds.py FORCE
	$(checksum)

$(REV11)/final/$(DESIGN).gds: $(REV11)/final/inputs.sha256
	$(call merge_gds,$(REV11))

# Release 1.2: the 1.25 GHz speed grade, built from the sources of release
# 1.1 and the grade's own patches, with its bench runs at the grade's clock
GRADE_SRC := build/1g25/src
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_PERIOD_NS := 0.800

grade-source: $(GRADE_SRC)/design.json

$(GRADE_SRC)/inputs.sha256: $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(GRADE_PATCHES) scripts/grade_design.py FORCE
	$(checksum)

$(GRADE_SRC)/design.json: $(GRADE_SRC)/inputs.sha256
	@rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	@cp -r rtl tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/grade_design.py design.json $@ --source $(GRADE_SRC) --period-ns $(GRADE_PERIOD_NS) \
	    --sdc constraints/func_1g25.sdc

# Any target of the flow for the grade, in its own folder: make grade-place,
# grade-gds, grade-timing and so on. Its pins are those of release 1.0.
grade-%: $(GRADE_SRC)/design.json $(BUILD)/floorplan/$(DESIGN).odb
	@$(MAKE) --no-print-directory GRADE=1g25 $*

# Release 1.3: the tape-out base of the grade, built from the grade's
# sources with the revision wrapper, in a folder of its own
BASE_SRC := build/base/src
BASE_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard revision/*.patch))

base-source: $(BASE_SRC)/design.json
	@:

$(BASE_SRC)/inputs.sha256: $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(BASE_PATCHES) scripts/grade_design.py FORCE
	$(checksum)

$(BASE_SRC)/design.json: $(BASE_SRC)/inputs.sha256
	@rm -rf $(BASE_SRC)/rtl $(BASE_SRC)/tb
	@cp -r rtl tb $(BASE_SRC)/
	@for patch in $(BASE_PATCHES); do patch -s -p1 -d $(BASE_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/grade_design.py design.json $@ --source $(BASE_SRC) --period-ns $(GRADE_PERIOD_NS) \
	    --sdc constraints/func_1g25.sdc

# Any target of the flow for the base: make base-place, base-gds and so on
base-%: $(BASE_SRC)/design.json $(BUILD)/floorplan/$(DESIGN).odb
	@$(MAKE) --no-print-directory GRADE=base $*

# Release 1.4.2: revision 2 of the base, whose sources add the revision's
# own patches, the mend of its handshake rule and the hazard test's patch
# to those of the base
REV2 := build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES := $(BASE_PATCHES) revision2/rtl.patch revision2/open.patch revision2/bench.patch revision2/hazard.patch

rev2-source: $(REV2_SRC)/design.json
	@:

$(REV2_SRC)/inputs.sha256: $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(REV2_PATCHES) scripts/grade_design.py FORCE
	$(checksum)

$(REV2_SRC)/design.json: $(REV2_SRC)/inputs.sha256
	@rm -rf $(REV2_SRC)/rtl $(REV2_SRC)/tb
	@cp -r rtl tb $(REV2_SRC)/
	@for patch in $(REV2_PATCHES); do patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/grade_design.py design.json $@ --source $(REV2_SRC) --period-ns $(GRADE_PERIOD_NS) \
	    --sdc constraints/func_1g25.sdc

# Compute reset hazard of the register handshake, at RTL with both crossings
# at their constraint bounds. Release 1.3 runs its own RTL with the hazard
# testbench of revision 2. late_bus_reset releases ahb_hresetn last, with
# its crossing at the bound and the request's at none.
.PHONY: rev2-hazard rev2-hazard-fails rev2-mutant14 rev2-late-fails
HAZARD_LOGS := $(REV2)/hazard

rev2-hazard: base-source rev2-source
	$(HAZARD) $(REV2_SRC) +reset_cycles=10
	$(HAZARD) $(REV2_SRC) +reset_cycles=11
	$(HAZARD) $(REV2_SRC) +test=test_mode +reset_cycles=10
	$(HAZARD) $(REV2_SRC) +test=one_edge
	$(HAZARD) $(REV2_SRC) +test=late_bus_reset
	$(HAZARD) $(BASE_SRC) --bench $(REV2_SRC)/tb +reset_cycles=13

# A run whose reset is too short for its release must fail, with a read and
# a write that ended with ERROR and were still served after the reset. The
# arguments are the log name, the script's arguments and a title.
define hazard_fails
	@mkdir -p $(HAZARD_LOGS)
	@if $(HAZARD) $(2) > $(HAZARD_LOGS)/$(1).log 2>&1; then \
	    cat $(HAZARD_LOGS)/$(1).log; echo "hazard: $(3) passed"; exit 1; \
	fi
	@grep -m 1 '^ERROR .* read: ended with ERROR but was served after the reset' $(HAZARD_LOGS)/$(1).log \
	    && grep -m 1 '^ERROR .* write: ended with ERROR but was served after the reset and took effect' \
	    $(HAZARD_LOGS)/$(1).log \
	    || { tail -n 5 $(HAZARD_LOGS)/$(1).log; echo "hazard: $(3) failed without the expected errors"; exit 1; }
	@grep 'cases covered' $(HAZARD_LOGS)/$(1).log
	@echo "hazard: $(3) failed as it should"
endef

rev2-hazard-fails: base-source rev2-source
	$(call hazard_fails,base_11,$(BASE_SRC) --bench $(REV2_SRC)/tb +reset_cycles=11,release 1.3 at 11 cycles)
	$(call hazard_fails,rev2_5,$(REV2_SRC) +reset_cycles=5,revision 2 at 5 cycles)

# A copy whose block opens only while bus_running is high, the rule of
# releases 1.4.1 and 2.1, must hang the bus in late_bus_reset. The arguments
# are those of hazard_fails.
define hazard_hangs
	@mkdir -p $(HAZARD_LOGS)
	@if $(HAZARD) $(2) > $(HAZARD_LOGS)/$(1).log 2>&1; then \
	    cat $(HAZARD_LOGS)/$(1).log; echo "hazard: $(3) passed"; exit 1; \
	fi
	@grep -m 1 '^ERROR .* late_bus_reset: .*ahb_hreadyout low for more than' $(HAZARD_LOGS)/$(1).log \
	    || { tail -n 5 $(HAZARD_LOGS)/$(1).log; echo "hazard: $(3) failed without the expected stall"; exit 1; }
	@grep 'phases reached' $(HAZARD_LOGS)/$(1).log
	@echo "hazard: $(3) hung the bus as it should"
endef

# The copy sits one folder down, so that its hazard runs get folders of
# their own
define open_on_bus_copy
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r $(1)/rtl $(1)/tb $(2)/
	@patch -s -p1 -d $(2) < tests/cases/rev2_open_on_bus.patch
	@sed 's#"$(1)/#"$(2)/#' $(1)/design.json > $(2)/design.json
endef

REV2_OPEN_ON_BUS := $(REV2)/open_on_bus/src

rev2-late-fails: rev2-source
	$(call open_on_bus_copy,$(REV2_SRC),$(REV2_OPEN_ON_BUS))
	$(call hazard_hangs,rev2_open_on_bus,$(REV2_OPEN_ON_BUS) +test=late_bus_reset,revision 2 opened by bus_running)

# Mutant 14 of the draw of releases 1.4 and 2.0 leaves the compute reset out
# of the first flop of the register file's bus reset synchronizer, so that
# bus_running rises one edge early after a compute reset. Now that a low
# request sample alone opens the block, that edge falls while the block is
# still shut, and the mutant serves nothing the revision does not: every
# hazard run must pass on it. A recorded run, outside CI.
REV2_MUTANT := $(REV2)/mutant14

$(REV2_MUTANT)/design.json: $(REV2_SRC)/design.json tests/cases/rev2_mutant14.patch
	@rm -rf $(REV2_MUTANT)
	@mkdir -p $(REV2_MUTANT)
	@cp -r $(REV2_SRC)/rtl $(REV2_SRC)/tb $(REV2_MUTANT)/
	@patch -s -p1 -d $(REV2_MUTANT) < tests/cases/rev2_mutant14.patch
	@sed 's#"$(REV2_SRC)/#"$(REV2_MUTANT)/#' $(REV2_SRC)/design.json > $@
	@echo "rev2: mutant 14 sources in $(REV2_MUTANT)"

rev2-mutant14: rev2-source $(REV2_MUTANT)/design.json
	$(HAZARD) $(REV2_MUTANT) +test=sweep +reset_cycles=10
	$(HAZARD) $(REV2_MUTANT) +test=test_mode +reset_cycles=10
	$(HAZARD) $(REV2_MUTANT) +test=late_bus_reset

# Reset at the 13-cycle minimum of releases 1.2 and 1.3 (review row K3), with
# revision 2's hazard testbench at the grade's clock. The testbench passes at
# 12 cycles too, because its reset synchronizer never shortens the reset by a
# cycle as a real one can, and the minimum keeps that cycle.
.PHONY: grade-hazard grade-hazard-fails
GRADE_HAZARD_BENCH = --bench $(REV2_SRC)/tb +period_ns=$(GRADE_PERIOD_NS)

grade-hazard: grade-source base-source rev2-source
	$(HAZARD) $(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=sweep +reset_cycles=13
	$(HAZARD) $(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=13
	$(HAZARD) $(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=sweep +reset_cycles=13
	$(HAZARD) $(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=13
	$(HAZARD) $(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=sweep +reset_cycles=12
	$(HAZARD) $(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=12
	$(HAZARD) $(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=sweep +reset_cycles=12
	$(HAZARD) $(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=12

# A one-edge reset in test mode that the bridge misses, while a write waits
# for its acknowledge, must let the write be served and end OKAY, because
# releases 1.2 and 1.3 have no block after the reset. The arguments are those
# of hazard_fails.
define hazard_served
	@mkdir -p $(HAZARD_LOGS)
	@if $(HAZARD) $(2) > $(HAZARD_LOGS)/$(1).log 2>&1; then \
	    cat $(HAZARD_LOGS)/$(1).log; echo "hazard: $(3) stalled the bus"; exit 1; \
	fi
	@grep -m 1 '^ERROR .* one_edge: the write ended OKAY after' $(HAZARD_LOGS)/$(1).log \
	    || { tail -n 5 $(HAZARD_LOGS)/$(1).log; echo "hazard: $(3) failed without the expected error"; exit 1; }
	@echo "hazard: $(3) served the write as it should"
endef

# Both releases fail at 11 cycles in both modes, one cycle below what the
# testbench passes
grade-hazard-fails: HAZARD_LOGS = $(G125)/hazard
grade-hazard-fails: grade-source base-source rev2-source
	$(call hazard_fails,grade_11,$(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=sweep +reset_cycles=11,release 1.2 at 11 cycles)
	$(call hazard_fails,grade_test_mode_11,$(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=11,release 1.2 at 11 cycles in test mode)
	$(call hazard_fails,base_11,$(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=sweep +reset_cycles=11,release 1.3 at 11 cycles)
	$(call hazard_fails,base_test_mode_11,$(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=11,release 1.3 at 11 cycles in test mode)
	$(call hazard_served,grade_one_edge,$(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=one_edge,release 1.2 at one edge)
	$(call hazard_served,base_one_edge,$(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=one_edge,release 1.3 at one edge)

# The locked bench of releases 1.2 and 1.3 with rst_n held for the grade's
# 13-cycle minimum instead of its 11 cycles, in a copy of each release's
# sources, under sign-off's bench check (all twelve runs, stream and bus)
.PHONY: grade-bench-reset13
grade-bench-reset13: grade-source base-source
	@for release in 1g25 base; do \
	    copy=build/$$release/reset13; rm -rf $$copy; mkdir -p $$copy; \
	    cp -r build/$$release/src/rtl build/$$release/src/tb $$copy/; \
	    sed -i 's/localparam int RST_N_MIN_CYCLES = 11;/localparam int RST_N_MIN_CYCLES = 13;/' $$copy/tb/rabaul_hdm_tb.sv; \
	    grep -q 'localparam int RST_N_MIN_CYCLES = 13;' $$copy/tb/rabaul_hdm_tb.sv \
	        || { echo "reset13: the bench of $$release sets no 11-cycle reset"; exit 1; }; \
	    sed "s#\"[^\"]*build/$$release/src/#\"build/$$release/reset13/#" build/$$release/src/design.json > $$copy/design.json; \
	    ! grep -q '/src/' $$copy/design.json || { echo "reset13: $$copy/design.json names the sources"; exit 1; }; \
	    signoff run signoff/$(DESIGN)_1g25_reset13.toml -j 4 --only bench -D release=$$release \
	        --out $(BUILD)/signoff-reset13-$$release || exit 1; \
	    grep -h 'compute reset of 10.4 ns' $(BUILD)/signoff-reset13-$$release/bench/run.test=reset_access,*.log | head -n 1; \
	done

# Listed miss of releases 1.0 to 1.3: the interface once gave one edge of
# clk as the least rst_n in test mode, and a pulse that short lets a read
# and a write be served after the bridge answered them with ERROR. Each run
# must keep failing with its recorded count of failed cases.
.PHONY: test-mode-reset-miss
define hazard_miss
	$(call hazard_fails,$(1),$(2),$(3))
	@grep -q '^hazard: $(4) cases covered, $(5) failed$$' $(HAZARD_LOGS)/$(1).log \
	    || { echo "hazard: $(3) no longer fails $(5) of $(4) cases"; exit 1; }
endef

test-mode-reset-miss: HAZARD_LOGS = $(G125)/hazard
test-mode-reset-miss: rev11-source grade-source base-source rev2-source
	$(call hazard_miss,rev10_test_mode_1,. --bench $(REV2_SRC)/tb +period_ns=0.941 +test=test_mode +reset_cycles=1,release 1.0 at one edge in test mode,866,77)
	$(call hazard_miss,rev11_test_mode_1,$(REV11_SRC) --bench $(REV2_SRC)/tb +period_ns=0.941 +test=test_mode +reset_cycles=1,release 1.1 at one edge in test mode,866,77)
	$(call hazard_miss,grade_test_mode_1,$(GRADE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=1,release 1.2 at one edge in test mode,912,62)
	$(call hazard_miss,base_test_mode_1,$(BASE_SRC) $(GRADE_HAZARD_BENCH) +test=test_mode +reset_cycles=1,release 1.3 at one edge in test mode,912,62)

# Failed cases of the hazard testbench in test mode by pulse length, for the
# table of the run record; a run that reports no count fails the target
.PHONY: test-mode-reset-lengths
test-mode-reset-lengths: rev11-source grade-source base-source rev2-source
	@for run in ".:0.941:rev10" "$(REV11_SRC):0.941:rev11" "$(GRADE_SRC):0.800:grade" "$(BASE_SRC):0.800:base"; do \
	    source=$${run%%:*}; rest=$${run#*:}; period=$${rest%%:*}; name=$${rest#*:}; \
	    for cycles in 1 9 10 11 12; do \
	        $(HAZARD) $$source --bench $(REV2_SRC)/tb +period_ns=$$period +test=test_mode +reset_cycles=$$cycles \
	            > $(G125)/hazard/lengths_$${name}_$$cycles.log 2>&1 || true; \
	        count=$$(grep -m 1 '^hazard: [0-9]* cases covered' $(G125)/hazard/lengths_$${name}_$$cycles.log) \
	            || { tail -n 5 $(G125)/hazard/lengths_$${name}_$$cycles.log; echo "hazard: no count for $$name at $$cycles"; exit 1; }; \
	        echo "hazard: $$name in test mode, rst_n for $$cycles x $$period ns: $${count#hazard: }"; \
	    done; \
	done

# Release 1.4's hazard runs on a netlist, by default the final netlist of the
# metal revision, and release 1.3's final netlist at its minimum. Neither is
# built here, so the run fails until both are in the build folder.
.PHONY: rev2-hazard-netlist rev2-hazard-netlist-fails
rev2-hazard-netlist rev2-hazard-netlist-fails: NETLIST = $(REV2)/final/$(DESIGN).v
rev2-hazard-netlist rev2-hazard-netlist-fails: BASE_NETLIST = $(BASE)/final/$(DESIGN).v

rev2-hazard-netlist: base-source rev2-source
	$(HAZARD) $(REV2_SRC) --netlist $(NETLIST) +reset_cycles=10
	$(HAZARD) $(REV2_SRC) --netlist $(NETLIST) +reset_cycles=11
	$(HAZARD) $(REV2_SRC) --netlist $(NETLIST) +test=test_mode +reset_cycles=10
	$(HAZARD) $(REV2_SRC) --netlist $(NETLIST) +test=one_edge
	$(HAZARD) $(REV2_SRC) --netlist $(NETLIST) +test=late_bus_reset
	$(HAZARD) $(BASE_SRC) --bench $(REV2_SRC)/tb --netlist $(BASE_NETLIST) +reset_cycles=13

rev2-hazard-netlist-fails: base-source rev2-source
	$(call hazard_fails,base_netlist_11,$(BASE_SRC) --bench $(REV2_SRC)/tb --netlist $(BASE_NETLIST) +reset_cycles=11,release 1.3's netlist at 11 cycles)
	$(call hazard_fails,rev2_netlist_5,$(REV2_SRC) --netlist $(NETLIST) +reset_cycles=5,revision 2's netlist at 5 cycles)

# Release 1.4.1's metal change (revision2/change.tcl) on the base, in a
# folder of its own, must hang the bus in late_bus_reset, run with the
# sources of its rule. A recorded run, outside CI.
.PHONY: rev2-late-netlist-fails
REV141 := build/rev141

rev2-late-netlist-fails: base-source rev2-source
	@$(MAKE) --no-print-directory GRADE=base METAL=$(REV141) METAL_CHANGE=revision2/change.tcl $(REV141)/final/$(DESIGN).gds
	$(call open_on_bus_copy,$(REV2_SRC),$(REV2_OPEN_ON_BUS))
	$(call hazard_hangs,rev141_netlist_late,$(REV2_OPEN_ON_BUS) --netlist $(REV141)/final/$(DESIGN).v +test=late_bus_reset,release 1.4.1's netlist)

# A fresh synthesis of the revision's sources, the reference of equivalence
# for the hand-wired layout
REV2_NETLIST := $(REV2)/synth/$(DESIGN).v

rev2-synth: $(REV2_SRC)/design.json
	@$(MAKE) --no-print-directory GRADE=base SYNTH_DIR=$(REV2)/synth \
	    RTL_SOURCES="$(sort $(wildcard $(REV2_SRC)/rtl/*.sv))" $(REV2_NETLIST)

# Metal-only change on the routed base (make base-metal, base-metal-timing,
# base-signoff-metal). The touched nets are routed again on the change's
# masks while every other net keeps its wires, and the final DEF is the
# base's with those nets spliced in. METAL_BASE may name another folder that
# holds a routed base, and METAL_CHANGE another change.
METAL := $(BUILD)/metal
METAL_BASE := $(BUILD)
METAL_CHANGE := tests/cases/metal_change.tcl
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: metal-revision2 metal metal-stage-only metal-timing metal-check-fails signoff-metal

metal: $(METAL)/final/$(DESIGN).gds

$(METAL)/finish/inputs.sha256: $(METAL_BASE)/finish/$(DESIGN).odb $(METAL_CHANGE) $(LIBRARY) flow/corners.tcl \
    flow/metal_eco.tcl scripts/metal_splice.py FORCE
	$(checksum)

# Apply a change in the folder $(1)/finish and splice its nets into the base
define metal_stage
	@echo "== metal"
	@mkdir -p $(1)/finish
	@FLOW_INPUT=$(METAL_BASE)/finish/$(DESIGN).odb FLOW_SDC=$(SDC) FLOW_STAGE_DIR=$(1)/finish FLOW_CHANGE=$(METAL_CHANGE) \
	    $(LAYOUT) flow/metal_eco.tcl > $(1)/finish/metal_eco.log 2>&1 \
	    || { tail -n 30 $(1)/finish/metal_eco.log; echo "metal: failed, see $(1)/finish/metal_eco.log"; exit 1; }
	@grep '^metal_eco: ' $(1)/finish/metal_eco.log | grep -v '^metal_eco: net '
	@$(PYTHON) scripts/metal_splice.py $(METAL_BASE)/finish/$(DESIGN).def $(1)/finish/eco.def $(1)/finish/$(DESIGN).def \
	    --change $(1)/finish/change.txt --lef $(TECH_LEF) --wires $(1)/finish/wires.tsv
endef

$(METAL)/finish/$(DESIGN).odb: $(METAL)/finish/inputs.sha256
	$(call metal_stage,$(METAL))

# The stage alone, with no look at how the base was built
metal-stage-only:
	$(call metal_stage,$(METAL))
	@mkdir -p $(METAL)/final
	@cp $(METAL)/finish/$(DESIGN).def $(METAL)/finish/$(DESIGN).v $(METAL)/final/

$(METAL)/final/inputs.sha256: $(METAL)/finish/$(DESIGN).odb scripts/merge_gds.py FORCE
	$(checksum)

$(METAL)/final/$(DESIGN).gds: $(METAL)/final/inputs.sha256
	$(call merge_gds,$(METAL))

metal-timing: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(METAL)/timing/$(mode)_$(corner).log))

$(METAL)/timing/%.log: $(METAL)/finish/$(DESIGN).odb $(LIBRARY) constraints/shift.sdc flow/corners.tcl flow/corner_report.tcl
	$(call corner_timing,$(METAL))

# The splice must fail on an ECO layout in which one held wire changed mask
metal-check-fails: $(METAL)/finish/$(DESIGN).odb
	@mkdir -p $(METAL)/check
	@sed '0,/^      NEW M5 (/s//      NEW M6 (/' $(METAL)/finish/eco.def > $(METAL)/check/moved.def
	@if cmp -s $(METAL)/finish/eco.def $(METAL)/check/moved.def; then echo "metal_splice: no held wire was moved"; exit 1; fi
	@if $(PYTHON) scripts/metal_splice.py $(METAL_BASE)/finish/$(DESIGN).def $(METAL)/check/moved.def \
	    $(METAL)/check/spliced.def --change $(METAL)/finish/change.txt --lef $(TECH_LEF) > $(METAL)/check/moved.log 2>&1; then \
	    cat $(METAL)/check/moved.log; echo "metal_splice: passed a held wire on another mask"; exit 1; \
	fi
	@grep 'metal_splice: FAIL' $(METAL)/check/moved.log
	@echo "metal_splice: failed the held wire on another mask as it should"

# A metal-only change to revision 2 on the routed base: ID must read
# 0x48442104 after reset in the four-state check of its netlist, and the
# check must fail on the old value
REVISION2 := $(BUILD)/metal_revision2

metal-revision2:
	@$(MAKE) --no-print-directory METAL=$(REVISION2) METAL_CHANGE=tests/cases/metal_revision2.tcl \
	    $(REVISION2)/finish/$(DESIGN).odb
	$(XCHECK) $(REVISION2)/finish/$(DESIGN).v +identity=48442104
	@if $(XCHECK) $(REVISION2)/finish/$(DESIGN).v +identity=48441104 > $(REVISION2)/xcheck_old.log 2>&1; then \
	    echo "metal_revision2: ID still reads 0x48441104"; exit 1; \
	fi
	@echo "metal_revision2: ID reads 0x48442104 after the metal change, and the old value fails as it should"

# Sign-off of the change under its own configuration, whose frozen check
# compares it with the base's final layout
signoff-metal: $(METAL_BASE)/final/$(DESIGN).gds metal metal-check-fails
	signoff run signoff/$(DESIGN)_1g25_metal.toml -D base=$(METAL_BASE) -D metal=$(METAL)

# Release 1.4.2: revision 2 of the base as a metal-only change on its
# spares, with the request synchronizer taken low-active. The change
# description names its cells and nets, the flop's clock leaf and the
# masks, and the stage keeps the wires of every touched net.
REV2_CHANGE := revision2/change_open.tcl
REV2_UNUSED := $(REV2)/check/spares_unused.tsv
REV2_GATED_LEAF := clknet_leaf_0_u_regs__0243_

.PHONY: rev2-source rev2-synth rev2-metal rev2-metal-only rev2-timing rev2-check-spares rev2-check-spares-fails \
    rev2-clock-leaf rev2-clock-leaf-fails check-scan-rev2 rev2-xcheck signoff-rev2 bench-check-rev2 rev2-leaf picture-rev2

REV2_MAKE = $(MAKE) --no-print-directory GRADE=base METAL=$(REV2) METAL_CHANGE=$(REV2_CHANGE)

rev2-metal: $(REV2_SRC)/design.json
	@$(REV2_MAKE) $(REV2)/final/$(DESIGN).gds

# The stage alone, on a routed base that is already built, with the DEF and
# netlist that equivalence reads
rev2-metal-only:
	@$(REV2_MAKE) metal-stage-only

rev2-timing: rev2-metal
	@$(REV2_MAKE) metal-timing

# Spares: every unused one as the base's table has it, each used one on the
# change's nets; the floorplan check and the scan flush leave out only the
# unused flops, so the used one must be on its chain
$(REV2_UNUSED): $(REV2)/finish/change.txt $(SPARE_TABLE)
	@mkdir -p $(@D)
	@awk 'NR == FNR { if ($$1 == "pin") used[$$2] = 1; next } !($$1 in used)' $(REV2)/finish/change.txt $(SPARE_TABLE) > $@
	@echo "spares: $$(grep -vc '^#\|^name' $(SPARE_TABLE)) in the base's table, $$(grep -vc '^#\|^name' $@) left unused by the change"

rev2-check-spares: rev2-metal
	$(PYTHON) scripts/check_spares.py $(SPARE_TABLE) $(REV2)/final/$(DESIGN).def --change $(REV2)/finish/change.txt

rev2-check-spares-fails: rev2-metal
	@mkdir -p $(REV2)/check
	@sed 's/( spare_bridge_nand2_0 B )/( spare_bridge_nand2_0 A )/' $(REV2)/final/$(DESIGN).def > $(REV2)/check/spare_rewired.def
	@if cmp -s $(REV2)/final/$(DESIGN).def $(REV2)/check/spare_rewired.def; then echo "check_spares: no pin was moved"; exit 1; fi
	@if $(PYTHON) scripts/check_spares.py $(SPARE_TABLE) $(REV2)/check/spare_rewired.def --change $(REV2)/finish/change.txt \
	    > $(REV2)/check/spare_rewired.log 2>&1; then \
	    cat $(REV2)/check/spare_rewired.log; echo "check_spares: passed a used spare on the wrong net"; exit 1; \
	fi
	@grep "check_spares: FAIL used: " $(REV2)/check/spare_rewired.log
	@echo "check_spares: failed a used spare on the wrong net as it should"

check-scan-rev2: export CHECK_SPARES = $(REV2_UNUSED)
check-scan-rev2: rev2-metal $(REV2_UNUSED)
	$(call check_scan,$(REV2)/final/$(DESIGN).def,$(REV2)/check/check_floorplan.log)

# The new flop's clock leaf must come from clk through buffers and inverters
rev2-clock-leaf: rev2-metal
	$(PYTHON) scripts/check_clock_leaf.py $(REV2)/final/$(DESIGN).v $(REV2)/finish/change.txt

rev2-clock-leaf-fails: rev2-metal
	@mkdir -p $(REV2)/check
	@sed 's/^pin spare_bridge_flop_0 CLK .*/pin spare_bridge_flop_0 CLK $(REV2_GATED_LEAF)/' $(REV2)/finish/change.txt \
	    > $(REV2)/check/gated_leaf.txt
	@if $(PYTHON) scripts/check_clock_leaf.py $(REV2)/final/$(DESIGN).v $(REV2)/check/gated_leaf.txt \
	    > $(REV2)/check/gated_leaf.log 2>&1; then \
	    cat $(REV2)/check/gated_leaf.log; echo "check_clock_leaf: passed a gated leaf"; exit 1; \
	fi
	@grep "check_clock_leaf: FAIL" $(REV2)/check/gated_leaf.log
	@echo "check_clock_leaf: failed the gated leaf as it should"

# Arrival at the new flop's clock leaf and slack through the change, beside
# the base, at SS and FF
REV2_THROUGH := spare_bridge_flop_0/D spare_bridge_flop_0/QN spare_bridge_nand2_0/Y spare_bridge_aoi22_0/Y spare_bridge_inv_1/Y
BASE_THROUGH := u_regs._1383_/B u_regs._2501_/B
LEAF_REPORT = FLOW_CORNER=$(2) FLOW_SPEF=$(1)/timing/func_$(2)/$(DESIGN)_$(2).spef FLOW_SDC=constraints/func_1g25.sdc \
    FLOW_LEAF=clknet_leaf_69_clk FLOW_THROUGH="$(3)" FLOW_INPUT=$(1)/finish/$(DESIGN).odb FLOW_STAGE_DIR=$(REV2)/check \
    $(LAYOUT) flow/leaf_report.tcl > $(REV2)/check/leaf_$(notdir $(1))_$(2).log 2>&1 \
    || { tail -n 20 $(REV2)/check/leaf_$(notdir $(1))_$(2).log; exit 1; }; \
    grep '^leaf_report: .*\(corner,\|through\)' $(REV2)/check/leaf_$(notdir $(1))_$(2).log

rev2-leaf: rev2-timing base-timing
	@mkdir -p $(REV2)/check
	@for corner in slow fast; do \
	    $(call LEAF_REPORT,$(BASE),$$corner,$(BASE_THROUGH)); \
	    $(call LEAF_REPORT,$(REV2),$$corner,$(REV2_THROUGH)); \
	done

# Pictures of the change beside the bridge and at the revision ties
picture-rev2: rev2-metal scripts/draw_metal.py
	@mkdir -p $(REV2)/pictures
	$(PYTHON) scripts/draw_metal.py $(REV2)/final/$(DESIGN).def $(BASE)/final/$(DESIGN).def $(REV2)/finish/change.txt \
	    $(REV2)/pictures/bridge.png --window 50 112 72 128 --scale 36 \
	    --title "Beside the bridge: the flop and four gates of cluster bridge, release 1.4.2"
	$(PYTHON) scripts/draw_metal.py $(REV2)/final/$(DESIGN).def $(BASE)/final/$(DESIGN).def $(REV2)/finish/change.txt \
	    $(REV2)/pictures/ties.png --window 70 30 90 46 --scale 36 --title "Revision bits 0 and 1 on their twin ties"
	convert $(REV2)/pictures/bridge.png $(REV2)/pictures/ties.png -background white -splice 8x0 +append +repage \
	    -resize 880x -colors 96 PNG8:doc/images/rev142_change.png

# ID reads 0x48442104 after reset, and the four-state check fails on the old value
rev2-xcheck: rev2-metal
	$(XCHECK) $(REV2)/final/$(DESIGN).v +identity=48442104
	@if $(XCHECK) $(REV2)/final/$(DESIGN).v +identity=48441104 > $(REV2)/check/xcheck_old.log 2>&1; then \
	    echo "rev2: ID still reads 0x48441104"; exit 1; \
	fi
	@echo "rev2: ID reads 0x48442104, and the old value fails as it should"

# The locked bench with the revision's patch, under its configuration
bench-check-rev2: $(REV2_SRC)/design.json
	signoff run signoff/$(DESIGN)_1g25_rev2.toml --only lock,design,bench --out build/signoff-bench-rev2

# Release 1.4.2 from the sources: the base, the change, the project's checks
# and the sign-off under the revision's configuration
signoff-rev2: base-gds rev2-synth rev2-metal rev2-timing rev2-hazard rev2-hazard-fails rev2-late-fails rev2-check-spares \
    rev2-check-spares-fails check-scan-rev2 rev2-clock-leaf rev2-clock-leaf-fails rev2-xcheck
	$(SCAN_FLUSH) $(REV2)/final/$(DESIGN).v --spares $(REV2_UNUSED)
	$(PYTHON) scripts/slvt_share.py $(REV2)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN)_1g25_rev2.toml

# Release 1.2: the grade's layout, views and extracted timing, the project's
# own checks and the sign-off under the grade's configuration. Release 1.0 is
# built first, since its floorplan gives the pins and its final layout is the
# start of the frozen check.
G125 := build/1g25

signoff-1g25: gds grade-gds grade-views grade-timing grade-check-floorplan check-scan-1g25
	$(SCAN_FLUSH) $(G125)/final/$(DESIGN).v
	$(XCHECK) $(G125)/final/$(DESIGN).v +identity=48441104
	$(PYTHON) scripts/slvt_share.py $(G125)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN)_1g25.toml

check-scan-1g25: grade-gds
	@mkdir -p $(G125)/check
	$(call check_scan,$(G125)/final/$(DESIGN).def,$(G125)/check/check_floorplan.log)

# The grade's bench on its patched sources, under its configuration
bench-check-1g25: $(GRADE_SRC)/design.json
	signoff run signoff/$(DESIGN)_1g25.toml --only lock,design,bench --out $(BUILD)/signoff-bench-1g25

# Release 1.3: the base's layout, views and extracted timing, the project's
# own checks, with the spare flops of the table left out of the scan items
# and the flush, and the sign-off under the base's configuration
BASE := build/base

signoff-base: gds base-gds base-views base-timing base-check-floorplan base-check-spare-table base-check-spares \
    base-check-spares-fails check-scan-base check-supply-pins-base
	$(SCAN_FLUSH) $(BASE)/final/$(DESIGN).v --spares $(SPARE_TABLE)
	$(XCHECK) $(BASE)/final/$(DESIGN).v +identity=48441104
	$(PYTHON) scripts/slvt_share.py $(BASE)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN)_1g25_base.toml

check-scan-base: export CHECK_SPARES = $(SPARE_TABLE)
check-scan-base: base-gds
	@mkdir -p $(BASE)/check
	$(call check_scan,$(BASE)/final/$(DESIGN).def,$(BASE)/check/check_floorplan.log)

# The locked bench on the base's sources, under its configuration
bench-check-base: $(BASE_SRC)/design.json
	signoff run signoff/$(DESIGN)_1g25_base.toml --only lock,design,bench --out $(BUILD)/signoff-bench-base

# Pictures of the grade: the floorplan beside the routing, and the drop map
picture-1g25: grade-gds scripts/draw_layout.py scripts/draw_floorplan.py
	@mkdir -p $(G125)/pictures
	$(PYTHON) scripts/draw_layout.py $(G125)/final/$(DESIGN).def $(G125)/pictures/routed.png --width 640
	$(PYTHON) scripts/draw_floorplan.py $(G125)/final/$(DESIGN).def $(G125)/pictures/floorplan.png
	convert $(G125)/pictures/floorplan.png \( $(G125)/pictures/routed.png -resize x512 \) -background white \
	    -splice 8x0 +append +repage -resize 880x -colors 96 PNG8:doc/images/layout_1g25.png

picture-drop-1g25: scripts/drop_map.py
	@mkdir -p $(G125)/pictures
	$(PYTHON) scripts/drop_map.py $(BUILD)/signoff/$(DESIGN)_1g25/ir $(G125)/final/$(DESIGN).def \
	    --png $(G125)/pictures/ir_drop.png
	convert $(G125)/pictures/ir_drop.png -resize 800x -colors 64 PNG8:doc/images/ir_drop_1g25.png

# Pictures of the base: the floorplan beside the routing, the spare
# clusters on the floorplan, and the drop map
picture-base: base-gds scripts/draw_layout.py scripts/draw_floorplan.py
	@mkdir -p $(BASE)/pictures
	$(PYTHON) scripts/draw_layout.py $(BASE)/final/$(DESIGN).def $(BASE)/pictures/routed.png --width 640
	$(PYTHON) scripts/draw_floorplan.py $(BASE)/final/$(DESIGN).def $(BASE)/pictures/floorplan.png
	convert $(BASE)/pictures/floorplan.png \( $(BASE)/pictures/routed.png -resize x512 \) -background white \
	    -splice 8x0 +append +repage -resize 880x -colors 96 PNG8:doc/images/layout_base.png
	$(PYTHON) scripts/draw_floorplan.py $(BASE)/final/$(DESIGN).def $(BASE)/pictures/spares.png --spares $(SPARE_TABLE)
	convert $(BASE)/pictures/spares.png -resize 640x -colors 96 PNG8:doc/images/spares_base.png

picture-drop-base: scripts/drop_map.py
	@mkdir -p $(BASE)/pictures
	$(PYTHON) scripts/drop_map.py $(BUILD)/signoff/$(DESIGN)_1g25_base/ir $(BASE)/final/$(DESIGN).def \
	    --png $(BASE)/pictures/ir_drop.png
	convert $(BASE)/pictures/ir_drop.png -resize 800x -colors 64 PNG8:doc/images/ir_drop_base.png

# Congestion and timing on global routes of the repaired placement
place-report: $(BUILD)/report/congestion.rpt

$(BUILD)/report/inputs.sha256: $(BUILD)/repair/$(DESIGN).odb $(LIBRARY) flow/report.tcl FORCE
	$(checksum)

$(BUILD)/report/congestion.rpt: $(BUILD)/report/inputs.sha256
	$(call layout,report,$(BUILD)/repair/$(DESIGN).odb)

# Worst setup slack by endpoint group on the repaired placement, on placement
# wires and on global routes, with the worst path of each group
groups: $(BUILD)/groups/placement/groups.txt $(BUILD)/groups/global/groups.txt

$(BUILD)/groups/%/groups.txt: $(BUILD)/repair/$(DESIGN).odb $(LIBRARY) flow/groups.tcl
	@mkdir -p $(@D)
	@FLOW_WIRES=$* FLOW_INPUT=$< FLOW_SDC=$(SDC) FLOW_STAGE_DIR=$(@D) \
	    $(LAYOUT) flow/groups.tcl > $(@D)/groups.log 2>&1 || { tail -n 30 $(@D)/groups.log; exit 1; }
	@echo "== groups on $* wires"
	@cat $@

# The same on the final layout, through the built trees, on the wires that
# the slow corner's timing run extracted
groups-final: $(BUILD)/groups/final/groups.txt

$(BUILD)/groups/final/groups.txt: $(BUILD)/timing/func_slow.log flow/groups.tcl
	@mkdir -p $(@D)
	@FLOW_TREE=built FLOW_SPEF=$(BUILD)/timing/func_slow/$(DESIGN)_slow.spef FLOW_INPUT=$(BUILD)/finish/$(DESIGN).odb \
	    FLOW_SDC=$(SDC) FLOW_STAGE_DIR=$(@D) $(LAYOUT) flow/groups.tcl > $(@D)/groups.log 2>&1 \
	    || { tail -n 30 $(@D)/groups.log; exit 1; }
	@echo "== groups on the final layout"
	@cat $@

# Picture of the placement, one colour a unit
HIGHLIGHTS := g_lane[0] g_lane[1] g_lane[2] g_lane[3] g_pol[0] g_pol[1] u_ingress u_regs

picture: $(BUILD)/pictures/placed.png $(BUILD)/pictures/congestion.png

$(BUILD)/pictures/placed.png: $(BUILD)/repair/$(DESIGN).odb scripts/draw_layout.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/draw_layout.py $(BUILD)/repair/$(DESIGN).def $@ $(foreach unit,$(HIGHLIGHTS),--highlight '$(unit)')

$(BUILD)/pictures/congestion.png: $(BUILD)/repair/$(DESIGN).odb scripts/draw_layout.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/draw_layout.py $(BUILD)/repair/$(DESIGN).def $@ --congestion

# Floorplan, scan and flavour checks
check: check-floorplan check-floorplan-fails slvt-share slvt-share-fails

check-floorplan: $(BUILD)/repair/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/repair/$(DESIGN).def openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) \
	    scripts/check_floorplan.tcl

# The check must fail on a floorplan with a turned SRAM and a pin on the wrong edge
check-floorplan-fails: $(BUILD)/repair/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	WRONG_INPUT=$(BUILD)/repair/$(DESIGN).def WRONG_OUTPUT=$(BUILD)/check/wrong.def \
	    openroad -exit -no_splash -no_init tests/cases/floorplan_wrong.tcl > $(BUILD)/check/wrong.log 2>&1
	@if CHECK_DEF=$(BUILD)/check/wrong.def openroad -exit -no_splash -no_init scripts/check_floorplan.tcl \
	    > $(BUILD)/check/check_wrong.log 2>&1; then \
	    echo "check_floorplan: passed a wrong floorplan"; exit 1; \
	fi
	@grep 'FAIL' $(BUILD)/check/check_wrong.log
	@grep -q 'FAIL sram_order' $(BUILD)/check/check_wrong.log && grep -q 'FAIL pins' $(BUILD)/check/check_wrong.log \
	    || { echo "check_floorplan: stopped on the wrong floorplan without naming its faults"; exit 1; }
	@echo "check_floorplan: failed the wrong floorplan as it should"

# The scan items of the floorplan check on the ECO's final layout. A routed
# DEF holds no placement regions, so the floorplan items are not judged here;
# every scan item must be there and pass.
SCAN_ITEMS := scan_chains scan_coverage scan_balance scan_flops scan_enable_tree

define check_scan
	-@CHECK_DEF=$(1) openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) \
	    scripts/check_floorplan.tcl > $(2) 2>&1
	@for item in $(SCAN_ITEMS); do \
	    grep "check_floorplan: ok   $$item: " $(2) \
	    || { grep "$$item" $(2); echo "check_scan: FAIL $$item, see $(2)"; exit 1; }; \
	done
	@echo "check_scan: PASS, $(words $(SCAN_ITEMS)) scan items of $(1)"
endef

check-scan-rev11: $(REV11)/final/$(DESIGN).gds
	@mkdir -p $(REV11)/check
	$(call check_scan,$(REV11)/final/$(DESIGN).def,$(REV11)/check/check_floorplan.log)

# The scan check must fail on the ECO layout with one new flop cut from its chain
check-scan-rev11-fails: $(REV11)/final/$(DESIGN).gds
	@mkdir -p $(REV11)/check
	@sed 's/ ( g_lane\\\[0\\\]\.u_lane\.shift1\\\[0\\\]\$$_DFF_P_ SI )//' $(REV11)/final/$(DESIGN).def > $(REV11)/check/cut.def
	@if cmp -s $(REV11)/final/$(DESIGN).def $(REV11)/check/cut.def; then echo "check_scan: the cut was not made"; exit 1; fi
	@if $(MAKE) -s --no-print-directory check-scan-def CHECK_SCAN_DEF=$(REV11)/check/cut.def > $(REV11)/check/cut_make.log 2>&1; then \
	    cat $(REV11)/check/cut_make.log; echo "check_scan: passed a cut chain"; exit 1; \
	fi
	@grep "check_scan: FAIL" $(REV11)/check/cut_make.log
	@echo "check_scan: failed the cut chain as it should"

check-scan-def:
	$(call check_scan,$(CHECK_SCAN_DEF),$(CHECK_SCAN_DEF:.def=.log))

# Supply pins and their straps against release 1.0's final layout, which
# the base must keep. The sign-off pins item leaves supply pins out.
check-supply-pins-base:
	$(PYTHON) scripts/check_supply_pins.py build/base/final/$(DESIGN).def build/final/$(DESIGN).def

# The comparison must fail on a layout with one strap moved
check-supply-pins-fails: $(BUILD)/repair/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	$(PYTHON) tests/cases/move_strap.py $(BUILD)/repair/$(DESIGN).def $(BUILD)/check/moved_strap.def
	@if $(PYTHON) scripts/check_supply_pins.py $(BUILD)/check/moved_strap.def $(BUILD)/repair/$(DESIGN).def \
	    > $(BUILD)/check/moved_strap.log 2>&1; then \
	    cat $(BUILD)/check/moved_strap.log; echo "check_supply_pins: passed a moved strap"; exit 1; \
	fi
	@grep 'FAIL' $(BUILD)/check/moved_strap.log
	@echo "check_supply_pins: failed the moved strap as it should"

slvt-share: $(BUILD)/repair/$(DESIGN).odb
	$(PYTHON) scripts/slvt_share.py $(BUILD)/repair/$(DESIGN).def

# The count must fail on a layout with two SLVT cells of three
slvt-share-fails:
	@if $(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.def; then \
	    echo "slvt_share: passed a layout over the limit"; exit 1; \
	fi
	@echo "slvt_share: failed the layout over the limit as it should"

# Scan flush of the placed netlist through every chain
scan-flush: $(BUILD)/repair/$(DESIGN).odb
	$(SCAN_FLUSH) $(BUILD)/repair/$(DESIGN).v

# The flush must fail on a copy with one chain cut open and on one with a flop bypassed
scan-flush-fails: $(BUILD)/repair/$(DESIGN).odb
	@if $(SCAN_FLUSH) $(BUILD)/repair/$(DESIGN).v --cut 5; then echo "scan_flush: passed a cut chain"; exit 1; fi
	@grep -q '^scan_flush: chain 5 .* FAIL' build/checks/scan_flush_cut5/sim.log \
	    || { echo "scan_flush: failed without naming the cut chain"; exit 1; }
	@if $(SCAN_FLUSH) $(BUILD)/repair/$(DESIGN).v --bypass 2; then echo "scan_flush: passed a bypassed flop"; exit 1; fi
	@grep -q '^scan_flush: chain 2 shifts as' build/checks/scan_flush_bypass2/sim.log \
	    || { echo "scan_flush: failed without measuring the shortened chain"; exit 1; }
	@echo "scan_flush: failed both damaged netlists as it should"

# A flop off every chain must fail the scan items and the scan flush, and
# pass both once a spare table lists it
.PHONY: spare-flop-checks spare-table check-spare-table check-spares check-spares-fails

spare-flop-checks: $(BUILD)/repair/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	@FLOP_INPUT=$(BUILD)/repair/$(DESIGN).def FLOP_OUTPUT=$(BUILD)/check/unchained \
	    openroad -exit -no_splash -no_init tests/cases/unchained_flop.tcl > $(BUILD)/check/unchained_flop.log 2>&1 \
	    || { tail -n 30 $(BUILD)/check/unchained_flop.log; exit 1; }
	@grep '^unchained_flop: ' $(BUILD)/check/unchained_flop.log
	@if $(MAKE) -s --no-print-directory check-scan-def CHECK_SCAN_DEF=$(BUILD)/check/unchained.def \
	    > $(BUILD)/check/unchained_make.log 2>&1; then \
	    cat $(BUILD)/check/unchained_make.log; echo "check_scan: passed a flop off every chain"; exit 1; \
	fi
	@grep "check_floorplan: FAIL scan_coverage" $(BUILD)/check/unchained.log
	@CHECK_SPARES=tests/cases/unchained_flop.tsv $(MAKE) -s --no-print-directory check-scan-def \
	    CHECK_SCAN_DEF=$(BUILD)/check/unchained.def > $(BUILD)/check/unchained_make.log 2>&1 \
	    || { cat $(BUILD)/check/unchained_make.log; echo "check_scan: failed a flop that the spare table lists"; exit 1; }
	@grep "1 of 1 spare flops of the table left out" $(BUILD)/check/unchained.log \
	    || { echo "check_scan: did not leave out the listed flop"; exit 1; }
	@if SCAN_FLUSH_WORK=$(abspath $(BUILD))/check/unchained_flush $(SCAN_FLUSH) $(BUILD)/check/unchained.v \
	    > $(BUILD)/check/unchained_flush.log 2>&1; then \
	    cat $(BUILD)/check/unchained_flush.log; echo "scan_flush: passed a flop off every chain"; exit 1; \
	fi
	@grep "scan_chains: FAIL 1 flops off every chain" $(BUILD)/check/unchained_flush.log
	@SCAN_FLUSH_WORK=$(abspath $(BUILD))/check/unchained_flush $(SCAN_FLUSH) $(BUILD)/check/unchained.v \
	    --spares tests/cases/unchained_flop.tsv > $(BUILD)/check/unchained_flush.log 2>&1 \
	    || { cat $(BUILD)/check/unchained_flush.log; echo "scan_flush: failed a flop that the spare table lists"; exit 1; }
	@grep "scan_chains: 1 of 1 spare flops of .* left out" $(BUILD)/check/unchained_flush.log \
	    || { echo "scan_flush: did not leave out the listed flop"; exit 1; }
	@grep "scan_flush: PASS in" $(BUILD)/check/unchained_flush.log
	@echo "spare_flops: the unlisted flop failed both checks and the listed one passed them"

# Spare cells of the base: the table, placed on the base's floorplan from
# the cluster description, and the check of the final layout against it
SPARE_TABLE := $(if $(filter l6 lp,$(GRADE)),flow/spares_l6.tsv,flow/spares.tsv)
SPARE_CLUSTERS := $(if $(filter l6 lp,$(GRADE)),flow/spare_clusters_l6.toml,flow/spare_clusters.toml)
spare_grade = @test "$(GRADE)" = base -o "$(GRADE)" = l6 -o "$(GRADE)" = lp \
    || { echo "spares: the base and the derivative have spare cells, run make GRADE=base $@ or GRADE=l6"; exit 1; }

spare-table: $(BUILD)/floorplan/$(DESIGN).odb
	$(spare_grade)
	$(PYTHON) scripts/spare_table.py $(BUILD)/floorplan/$(DESIGN).def $(SPARE_CLUSTERS) $(SPARE_TABLE)

# The committed table must equal the generator's output
check-spare-table: $(BUILD)/floorplan/$(DESIGN).odb
	$(spare_grade)
	@mkdir -p $(BUILD)/check
	$(PYTHON) scripts/spare_table.py $(BUILD)/floorplan/$(DESIGN).def $(SPARE_CLUSTERS) $(BUILD)/check/spares.tsv
	@cmp -s $(SPARE_TABLE) $(BUILD)/check/spares.tsv \
	    || { diff $(SPARE_TABLE) $(BUILD)/check/spares.tsv | head -n 20; echo "spare_table: $(SPARE_TABLE) is not the generator's output"; exit 1; }
	@echo "spare_table: $(SPARE_TABLE) equals the generator's output"

check-spares: $(BUILD)/final/$(DESIGN).gds
	$(spare_grade)
	$(PYTHON) scripts/check_spares.py $(SPARE_TABLE) $(BUILD)/final/$(DESIGN).def

# The check must fail on a copy with a spare moved and on one with a spare taken out
check-spares-fails: $(BUILD)/final/$(DESIGN).gds
	$(spare_grade)
	@mkdir -p $(BUILD)/check
	$(PYTHON) tests/cases/spares_wrong.py $(SPARE_TABLE) $(BUILD)/final/$(DESIGN).def \
	    $(BUILD)/check/spare_moved.def $(BUILD)/check/spare_missing.def
	@for fault in moved missing; do \
	    if $(PYTHON) scripts/check_spares.py $(SPARE_TABLE) $(BUILD)/check/spare_$$fault.def \
	        > $(BUILD)/check/spare_$$fault.log 2>&1; then \
	        cat $(BUILD)/check/spare_$$fault.log; echo "check_spares: passed a $$fault spare"; exit 1; \
	    fi; \
	    grep "check_spares: FAIL cells: .*$$fault" $(BUILD)/check/spare_$$fault.log \
	        || { echo "check_spares: failed without naming the $$fault spare"; exit 1; }; \
	done
	@echo "check_spares: failed the moved and the missing spare as it should"

# Four-state reset check of the RTL and of the placed netlist
xcheck:
	$(XCHECK)

xcheck-netlist: $(BUILD)/repair/$(DESIGN).odb
	$(XCHECK) $(BUILD)/repair/$(DESIGN).v

# The check must fail when the resets are skipped
xcheck-fails:
	@if $(XCHECK) +skip_reset; then echo "xcheck: passed without reset"; exit 1; fi
	@echo "xcheck: failed without reset as it should"

# Reference model, its tests and the proof of the table-entry method
model-test:
	@mkdir -p $(BUILD)
	$(PYTHON) -m unittest discover -s model -v
	$(PYTHON) model/prove_neglog.py
	@if $(PYTHON) model/prove_neglog.py --fail-demo > $(BUILD)/model-fail-demo.log 2>&1; then \
	    echo "prove_neglog: passed a fraction that is too small"; exit 1; \
	fi
	@tail -n 2 $(BUILD)/model-fail-demo.log
	@echo "prove_neglog: failed the too-small fraction as it should"

# Sign-off checks of the design, the testbench, its coverage and its mutants
bench-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# The bench of release 1.1 on the patched copy, under the ECO configuration
bench-check-rev11: $(REV11_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out $(BUILD)/signoff-bench-rev11

# Equivalence of the placed netlist, with scan stitched, to the RTL
equivalence-placed: $(BUILD)/repair/$(DESIGN).odb
	$(EQUIVALENCE_PLACED) $(BUILD)/repair/$(DESIGN).v placed scan

# Release 2.0: the six-lane derivative, built from the sources of release 1.4
# with its own patches, at the block's 941 ps clock
L6 := build/l6
L6_SRC := $(L6)/src
L6_PATCHES := $(REV2_PATCHES) $(wildcard lanes6/rtl.patch lanes6/bench.patch)
L6_PERIOD_NS := 0.941

.PHONY: l6-source
l6-source: $(L6_SRC)/design.json
	@:

$(L6_SRC)/inputs.sha256: $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(L6_PATCHES) scripts/grade_design.py FORCE
	$(checksum)

$(L6_SRC)/design.json: $(L6_SRC)/inputs.sha256
	@rm -rf $(L6_SRC)/rtl $(L6_SRC)/tb
	@cp -r rtl tb $(L6_SRC)/
	@for patch in $(L6_PATCHES); do patch -s -p1 -d $(L6_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/grade_design.py design.json $@ --source $(L6_SRC) --period-ns $(L6_PERIOD_NS) \
	    --sdc constraints/func_l6.sdc

# The bench of the derivative under its own configuration
.PHONY: bench-check-l6 l6-config-check-fails l6-carry-guard-fails l6-hazard l6-hazard-fails l6-mutant14
bench-check-l6: $(L6_SRC)/design.json
	signoff run signoff/$(DESIGN)_l6.toml --only lock,design,bench --out build/signoff-bench-l6

# The bench must fail a copy whose lane 5 takes its shift at edge 7, on a
# mixed sample of that lane in the vectors run's CFG_Y write
L6_FAULT := $(L6)/fault_shift
L6_FAULT_OUT := $(BUILD)/signoff-l6-fault-shift

l6-config-check-fails: $(L6_SRC)/design.json
	@rm -rf $(L6_FAULT) $(L6_FAULT_OUT)
	@mkdir -p $(L6_FAULT)
	@cp -r $(L6_SRC)/rtl $(L6_SRC)/tb $(L6_FAULT)/
	@patch -s -p1 -d $(L6_FAULT) < tests/cases/l6_lane5_shift.patch
	@sed 's#"$(L6_SRC)/#"$(L6_FAULT)/#' $(L6_SRC)/design.json > $(L6_FAULT)/design.json
	@if signoff run signoff/$(DESIGN)_l6.toml -j $(FLOW_THREADS) --only bench -D source=fault_shift --out $(L6_FAULT_OUT) \
	    > $(L6_FAULT)/signoff.log 2>&1; then \
	    tail -n 20 $(L6_FAULT)/signoff.log; echo "l6: the bench passed lane 5 with its shift taken at edge 7"; exit 1; \
	fi
	@grep '^SIGNOFF' $(L6_FAULT)/signoff.log
	@grep -m 1 'CFG_Y write during the stream: mixed sample taken at edge [0-9]* on lane 5,' \
	    '$(L6_FAULT_OUT)/bench/run.test=vectors,period_ns=$(L6_PERIOD_NS).log' \
	    || { tail -n 20 $(L6_FAULT)/signoff.log; echo "l6: the bench failed lane 5's shift without a mixed sample on it"; exit 1; }
	@echo "l6: the CFG check failed lane 5 on a mixed sample, as it must"

# The histogram run must fail its carry build's guard on a copy whose carry
# build leaves point 0 at 4080 in both builders, and on nothing else
L6_CARRY := $(L6)/carry_short
L6_CARRY_OUT := $(BUILD)/signoff-l6-carry-short
L6_CARRY_RUN := $(L6_CARRY_OUT)/bench/run.test=histogram,period_ns=$(L6_PERIOD_NS).log

l6-carry-guard-fails: $(L6_SRC)/design.json
	@rm -rf $(L6_CARRY) $(L6_CARRY_OUT)
	@mkdir -p $(L6_CARRY)
	@cp -r $(L6_SRC)/rtl $(L6_SRC)/tb $(L6_CARRY)/
	@patch -s -p1 -d $(L6_CARRY) < tests/cases/l6_carry_short.patch
	@sed 's#"$(L6_SRC)/#"$(L6_CARRY)/#' $(L6_SRC)/design.json > $(L6_CARRY)/design.json
	@echo "l6: bench on the copy in $(L6_CARRY)"
	@if signoff run signoff/$(DESIGN)_l6.toml -j 4 --only bench -D source=carry_short --out $(L6_CARRY_OUT) \
	    > $(L6_CARRY)/signoff.log 2>&1; then \
	    tail -n 20 $(L6_CARRY)/signoff.log; echo "l6: the bench passed a carry build with point 0 at 4080"; exit 1; \
	fi
	@grep '^SIGNOFF' $(L6_CARRY)/signoff.log
	@test "$$(grep -c '^ *fail ' $(L6_CARRY)/signoff.log)" = 1 \
	    && grep '^ *fail run/test=histogram,' $(L6_CARRY)/signoff.log \
	    || { tail -n 20 $(L6_CARRY)/signoff.log; echo "l6: the bench failed more than the histogram run"; exit 1; }
	@grep -m 1 '^ERROR' '$(L6_CARRY_RUN)' \
	    | grep -E 'bench: only ([0-9]|[12][0-9]|3[01]) of 32 point totals above 4095 for the carry build$$' \
	    && grep -qx '1 errors' '$(L6_CARRY_RUN)' \
	    || { tail -n 20 '$(L6_CARRY_RUN)'; echo "l6: the histogram run failed without the carry build's guard alone"; exit 1; }
	@echo "l6: the carry build's guard failed the histogram run, as it must"

# Compute reset hazard of the derivative at its own clock, at RTL with both
# crossings at their constraint bounds
l6-hazard: $(L6_SRC)/design.json
	$(HAZARD) $(L6_SRC) +reset_cycles=9 +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(L6_SRC) +reset_cycles=11 +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(L6_SRC) +test=test_mode +reset_cycles=9 +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(L6_SRC) +test=one_edge +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(L6_SRC) +test=late_bus_reset +period_ns=$(L6_PERIOD_NS)

# A reset below the minimum must fail, and so must the release 1.3 rule
# (no block after the reset) at the minimum. The copy without the block sits
# one folder down, so that its hazard runs get folders of their own.
L6_NO_BLOCK := $(L6)/no_block/src
L6_OPEN_ON_BUS := $(L6)/open_on_bus/src

l6-hazard-fails: HAZARD_LOGS := $(L6)/hazard
l6-hazard-fails: $(L6_SRC)/design.json
	$(call hazard_fails,l6_5,$(L6_SRC) +reset_cycles=5 +period_ns=$(L6_PERIOD_NS),release 2.0 at 5 cycles)
	@rm -rf $(L6_NO_BLOCK)
	@mkdir -p $(L6_NO_BLOCK)
	@cp -r $(L6_SRC)/rtl $(L6_SRC)/tb $(L6_NO_BLOCK)/
	@patch -s -p1 -d $(L6_NO_BLOCK) < tests/cases/l6_no_block.patch
	@sed 's#"$(L6_SRC)/#"$(L6_NO_BLOCK)/#' $(L6_SRC)/design.json > $(L6_NO_BLOCK)/design.json
	$(call hazard_fails,l6_no_block_9,$(L6_NO_BLOCK) +reset_cycles=9 +period_ns=$(L6_PERIOD_NS),release 2.0 without the block at 9 cycles)
	$(call open_on_bus_copy,$(L6_SRC),$(L6_OPEN_ON_BUS))
	$(call hazard_hangs,l6_open_on_bus,$(L6_OPEN_ON_BUS) +test=late_bus_reset +period_ns=$(L6_PERIOD_NS),release 2.0 opened by bus_running)

# Mutant 14 of the derivative's draw, as rev2-mutant14 has it: every hazard
# run must pass on it. A recorded run, outside CI. The copy sits one folder
# down, so that its hazard runs get folders of their own.
L6_MUTANT := $(L6)/mutant14/src

$(L6_MUTANT)/design.json: $(L6_SRC)/design.json tests/cases/rev2_mutant14.patch
	@rm -rf $(L6_MUTANT)
	@mkdir -p $(L6_MUTANT)
	@cp -r $(L6_SRC)/rtl $(L6_SRC)/tb $(L6_MUTANT)/
	@patch -s -p1 -d $(L6_MUTANT) < tests/cases/rev2_mutant14.patch
	@sed 's#"$(L6_SRC)/#"$(L6_MUTANT)/#' $(L6_SRC)/design.json > $@
	@echo "l6: mutant 14 sources in $(L6_MUTANT)"

l6-mutant14: $(L6_MUTANT)/design.json
	$(HAZARD) $(L6_MUTANT) +reset_cycles=9 +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(L6_MUTANT) +test=test_mode +reset_cycles=9 +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(L6_MUTANT) +test=late_bus_reset +period_ns=$(L6_PERIOD_NS)

# Any target of the flow for the derivative: make l6-synth, l6-place and so on
l6-%: $(L6_SRC)/design.json
	@$(MAKE) --no-print-directory GRADE=l6 $*

# Release 2.0 from the sources: the layout to GDS with its views and
# extracted timing, the project's own checks, and the sign-off under the
# derivative's configuration
.PHONY: signoff-l6 check-scan-l6 l6-outline-fails l6-clock-figures l6-clock-figures-fails picture-l6 picture-drop-l6

signoff-l6: l6-gds l6-views l6-timing l6-check-floorplan l6-check-floorplan-fails l6-outline-fails \
    l6-check-spare-table l6-check-spares l6-check-spares-fails check-scan-l6 l6-clock-figures l6-clock-figures-fails \
    l6-hazard l6-hazard-fails l6-config-check-fails l6-carry-guard-fails
	$(SCAN_FLUSH) $(L6)/final/$(DESIGN).v --spares flow/spares_l6.tsv
	$(XCHECK) $(L6)/final/$(DESIGN).v +identity=48442106
	$(PYTHON) scripts/slvt_share.py $(L6)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN)_l6.toml
	$(MAKE) --no-print-directory l6-drop-share l6-drop-share-fails

# The block's share of the drop on each rail, its static drop with the drop
# along its most loaded M9 pin between chip feeds 12 um apart, within the
# 1.40% that the specification leaves it (section Six-lane derivative), and
# the check failing on a drop of 1.40% before that pin's share
.PHONY: l6-drop-share l6-drop-share-fails
l6-drop-share: scripts/drop_share.py
	$(PYTHON) scripts/drop_share.py $(BUILD)/signoff/$(DESIGN)_l6/ir $(L6)/final/$(DESIGN).def --bound 1.40

l6-drop-share-fails: scripts/drop_share.py
	@if $(PYTHON) scripts/drop_share.py tests/cases/drop_high $(L6)/final/$(DESIGN).def --bound 1.40; then \
	    echo "drop_share: passed a VDD share of 1.64%"; exit 1; \
	fi
	@echo "drop_share: failed the high drop as it should"

check-scan-l6: export CHECK_SPARES = flow/spares_l6.tsv
check-scan-l6: l6-gds
	@mkdir -p $(L6)/check
	$(call check_scan,$(L6)/final/$(DESIGN).def,$(L6)/check/check_floorplan.log)

# The floorplan check must fail a copy of the derivative's placement whose
# die takes the four-lane block's 5:4 ratio at the same area
l6-outline-fails: l6-repair
	@mkdir -p $(L6)/check
	@awk '/^DIEAREA/ { $$0 = "DIEAREA ( 0 0 ) ( 181090 144730 ) ;" } { print }' $(L6)/repair/$(DESIGN).def \
	    > $(L6)/check/outline_5to4.def
	@if CHECK_DEF=$(L6)/check/outline_5to4.def FLOW_GRADE=flow/lanes6.tcl CHECK_OUTLINE=$(L6_DIE) openroad -exit -no_splash -no_init \
	    scripts/check_floorplan.tcl > $(L6)/check/outline_5to4.log 2>&1; then \
	    echo "check_floorplan: passed a 5:4 die"; exit 1; \
	fi
	@grep 'FAIL outline' $(L6)/check/outline_5to4.log \
	    || { tail -n 5 $(L6)/check/outline_5to4.log; echo "check_floorplan: failed the 5:4 die without naming the outline"; exit 1; }
	@echo "check_floorplan: failed the 5:4 die as it should"

# Pictures of the derivative: the placement by unit beside its density map,
# the floorplan beside the routing, and the drop map
picture-l6: l6-gds scripts/draw_layout.py scripts/draw_floorplan.py
	@mkdir -p $(L6)/pictures
	$(PYTHON) scripts/draw_floorplan.py $(L6)/repair/$(DESIGN).def $(L6)/pictures/units.png
	$(PYTHON) scripts/draw_floorplan.py $(L6)/repair/$(DESIGN).def $(L6)/pictures/density.png --density 4
	convert $(L6)/pictures/units.png $(L6)/pictures/density.png -background white -splice 8x0 +append +repage \
	    -resize 880x -colors 96 PNG8:doc/images/placement_l6.png
	$(PYTHON) scripts/draw_layout.py $(L6)/final/$(DESIGN).def $(L6)/pictures/routed.png --width 640
	$(PYTHON) scripts/draw_floorplan.py $(L6)/final/$(DESIGN).def $(L6)/pictures/floorplan.png --spares flow/spares_l6.tsv
	convert $(L6)/pictures/floorplan.png \( $(L6)/pictures/routed.png -resize x370 \) -background white \
	    -splice 8x0 +append +repage -resize 880x -colors 96 PNG8:doc/images/layout_l6.png

picture-drop-l6: scripts/drop_map.py
	@mkdir -p $(L6)/pictures
	$(PYTHON) scripts/drop_map.py $(BUILD)/signoff/$(DESIGN)_l6/ir $(L6)/final/$(DESIGN).def --png $(L6)/pictures/ir_drop.png
	convert $(L6)/pictures/ir_drop.png -resize 800x -colors 64 PNG8:doc/images/ir_drop_l6.png

# Constraints and taps of the derivative's floorplan, before placement
.PHONY: early-l6
early-l6: l6-floorplan
	signoff run signoff/$(DESIGN)_l6.toml --early $(L6)/floorplan/$(DESIGN).def --out build/signoff-early-l6

# Spread of the port registers about the mean arrival and clock pin slew,
# within the bounds of the specification's clock section, at every corner
l6-clock-figures: l6-timing scripts/clock_figures.py
	$(PYTHON) scripts/clock_figures.py $(foreach corner,$(CORNERS),$(L6)/timing/func_$(corner).log) \
	    --port-spread 30 --slew 60

# The figures check must fail a log whose port registers spread 41.6 ps
l6-clock-figures-fails: scripts/clock_figures.py
	@if $(PYTHON) scripts/clock_figures.py tests/cases/clock_skewed.log --port-spread 30 --slew 60; then \
	    echo "clock_figures: passed a port spread of 41.6 ps"; exit 1; \
	fi
	@echo "clock_figures: failed the skewed log as it should"

# Power of a layout stage of the derivative at TT in the functional mode,
# with the activity of the workload run on the stage's own netlist: after the
# clock trees on placement wires (make power-estimate STAGE=cts), or on the
# final layout with sign-off's extracted wires (STAGE=final, or make
# power-estimate-final). ESTIMATE_BUILD names another folder of layout stages
# and ESTIMATE_SOURCE the sources of its testbench.
.PHONY: power-estimate power-estimate-final power-estimate-fails power-activity-fails
STAGE ?= cts
ESTIMATE_BUILD ?= $(L6)
ESTIMATE_SOURCE ?= $(L6_SRC)
ESTIMATE_OUT = $(ESTIMATE_BUILD)/power_estimate/$(STAGE)
ESTIMATE_SPEF ?= $(if $(filter final,$(STAGE)),build/signoff/$(DESIGN)_l6/parasitics/TT.spef)
power_estimate = POWER_DEF=$(1) POWER_ACTIVITY=$(2) POWER_SPEF=$(3) POWER_OUT=$(4) FLOW_SDC=constraints/func_l6.sdc \
    openroad -no_splash -no_init -exit -threads 4 scripts/power_estimate.tcl > $(4)/estimate.log 2>&1

power-estimate: tools/power_activity.sh scripts/power_estimate.tcl
	tools/power_activity.sh $(ESTIMATE_BUILD)/$(STAGE)/$(DESIGN).v $(ESTIMATE_OUT) $(ESTIMATE_SOURCE)
	@echo "== power estimate of $(ESTIMATE_BUILD)/$(STAGE)"
	@$(call power_estimate,$(ESTIMATE_BUILD)/$(STAGE)/$(DESIGN).def,$(ESTIMATE_OUT)/activity.saif,$(ESTIMATE_SPEF),$(ESTIMATE_OUT)) \
	    || { tail -n 20 $(ESTIMATE_OUT)/estimate.log; echo "power_estimate: failed, see $(ESTIMATE_OUT)/estimate.log"; exit 1; }
	@grep '^power_estimate: ' $(ESTIMATE_OUT)/estimate.log

power-estimate-final:
	@$(MAKE) --no-print-directory power-estimate STAGE=final

# The estimate must fail a SAIF file that holds the ports alone, and the
# workload run must fail a clock tree netlist whose llr_valid has no driver
ESTIMATE_PORTS := $(L6)/power_estimate/ports_only
ESTIMATE_CUT := $(L6)/power_estimate/llr_valid_cut

power-estimate-fails: scripts/power_estimate.tcl tests/cases/power_ports_only.saif
	@mkdir -p $(ESTIMATE_PORTS)
	@if $(call power_estimate,$(L6)/cts/$(DESIGN).def,tests/cases/power_ports_only.saif,,$(ESTIMATE_PORTS)); then \
	    tail -n 5 $(ESTIMATE_PORTS)/estimate.log; echo "power_estimate: passed a SAIF file of the ports alone"; exit 1; \
	fi
	@grep 'power_estimate: FAIL 0\.00% of [0-9]* pins annotated' $(ESTIMATE_PORTS)/estimate.log \
	    || { tail -n 5 $(ESTIMATE_PORTS)/estimate.log; echo "power_estimate: failed the ports alone without the share"; exit 1; }
	@echo "power_estimate: failed the SAIF file of the ports alone as it should"

power-activity-fails: tools/power_activity.sh tests/cases/power_llr_valid_cut.sed
	@mkdir -p $(ESTIMATE_CUT)
	@sed -f tests/cases/power_llr_valid_cut.sed $(L6)/cts/$(DESIGN).v > $(ESTIMATE_CUT)/$(DESIGN).v
	@grep -q 'llr_valid_cut' $(ESTIMATE_CUT)/$(DESIGN).v \
	    || { echo "power_activity: no driver of llr_valid in $(L6)/cts/$(DESIGN).v to cut"; exit 1; }
	@if tools/power_activity.sh $(ESTIMATE_CUT)/$(DESIGN).v $(ESTIMATE_CUT) > $(ESTIMATE_CUT)/run.log 2>&1; then \
	    tail -n 5 $(ESTIMATE_CUT)/run.log; echo "power_activity: passed a netlist without a driver on llr_valid"; exit 1; \
	fi
	@grep -E 'LLR outputs checked|^BENCH FAIL' $(ESTIMATE_CUT)/run.log || true
	@grep '^power_activity: FAIL, the workload did not end with BENCH PASS' $(ESTIMATE_CUT)/run.log \
	    || { tail -n 5 $(ESTIMATE_CUT)/run.log; echo "power_activity: failed the cut netlist before its run"; exit 1; }
	@echo "power_activity: failed the netlist without a driver on llr_valid as it should"

# Logic power of a sign-off run of the derivative by class, unit, threshold
# voltage and clock gate, with each register's power split at its clock pin
# in a timing session of its own. RUN= names another run folder and
# RUN_LAYOUT= the build folder of its layout stages.
.PHONY: power-classes power-classes-fails
RUN ?= $(BUILD)/signoff/$(DESIGN)_l6
RUN_LAYOUT ?= $(L6)
L6_POWER := $(L6)/power
POWER_NAME = $(L6_POWER)/$(notdir $(RUN))
POWER_CLASSES = $(PYTHON) scripts/power_classes.py $(1) signoff/$(DESIGN)_l6.limits.toml --build $(RUN_LAYOUT) \
    --spares flow/spares_l6.tsv

power-classes: scripts/power_classes.py scripts/power_split.tcl
	@mkdir -p $(L6_POWER)
	@POWER_RUN=$(RUN) POWER_SPLIT=$(POWER_NAME).split.tsv openroad -no_splash -no_init -exit -threads 4 \
	    scripts/power_split.tcl > $(POWER_NAME).split.log 2>&1 \
	    || { tail -n 20 $(POWER_NAME).split.log; echo "power_split: failed, see $(POWER_NAME).split.log"; exit 1; }
	@grep '^power_split: ' $(POWER_NAME).split.log
	$(call POWER_CLASSES,$(RUN)) --split $(POWER_NAME).split.tsv --text $(POWER_NAME).txt --json $(POWER_NAME).json

# The analysis must fail a power table with a decap cell that no stage of
# the layout holds, and name that cell
power-classes-fails: scripts/power_classes.py
	@mkdir -p $(L6_POWER)
	@if $(call POWER_CLASSES,tests/cases/power_unknown) > $(L6_POWER)/unknown.log 2>&1; then \
	    cat $(L6_POWER)/unknown.log; echo "power_classes: gave the unknown decap cell a class"; exit 1; \
	fi
	@grep 'power_classes: FAIL DECAP_0_812 ' $(L6_POWER)/unknown.log \
	    || { tail -n 5 $(L6_POWER)/unknown.log; echo "power_classes: failed without naming DECAP_0_812"; exit 1; }
	@echo "power_classes: failed the unknown decap cell as it should"

# Release 2.1 must keep the mean insertion of both clocks within 5 ps of
# release 2.0's at every corner, because the chip balances its trees to
# release 2.0's. Set LP=build/l6 to hold release 2.0 to its own means.
.PHONY: lp-clock-figures l6-insertion-fails

lp-clock-figures: scripts/clock_figures.py flow/insertion_l6.toml
	$(PYTHON) scripts/clock_figures.py $(foreach corner,$(CORNERS),$(LP)/timing/func_$(corner).log) \
	    --port-spread 30 --slew 60 --insertion flow/insertion_l6.toml --insertion-tolerance 5

# The insertion check must fail release 2.0's logs with clk 10 ps later
l6-insertion-fails: scripts/clock_figures.py flow/insertion_l6.toml tests/cases/clock_late.log
	@if output=$$($(PYTHON) scripts/clock_figures.py tests/cases/clock_late.log --port-spread 30 --slew 60 \
	    --insertion flow/insertion_l6.toml --insertion-tolerance 5 2>&1); then \
	    echo "$$output"; echo "clock_figures: passed a clk 10 ps late"; exit 1; \
	fi; \
	echo "$$output"; \
	echo "$$output" | grep -q 'FAIL clk at slow: mean 205.9 ps, reference 195.9 ps, 10.0 ps apart' \
	    || { echo "clock_figures: failed the late log without naming clk at slow"; exit 1; }
	@echo "clock_figures: failed the late log as it should"

# Release 2.1: power recovery of the six-lane derivative, built from the
# sources of release 2.0 with clock gates of its own, into release 2.0's
# place: pins from release 2.0's final layout and the same spare table
LP := build/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(L6_PATCHES) lp/rtl.patch

.PHONY: lp-source bench-check-lp
lp-source: $(LP_SRC)/design.json
	@:

$(LP_SRC)/inputs.sha256: $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(LP_PATCHES) scripts/grade_design.py FORCE
	$(checksum)

$(LP_SRC)/design.json: $(LP_SRC)/inputs.sha256
	@rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	@cp -r rtl tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	@$(PYTHON) scripts/grade_design.py design.json $@ --source $(LP_SRC) --period-ns $(L6_PERIOD_NS) \
	    --sdc constraints/func_l6.sdc

bench-check-lp: $(LP_SRC)/design.json
	signoff run signoff/$(DESIGN)_l6_lp.toml --only lock,design,bench --out build/signoff-bench-lp

# Release 2.1's synthesized netlist, its clock gates included, proved equal
# to release 2.0's RTL, and a copy whose bitmap gate misses the clear must
# fail that proof
.PHONY: lp-equivalence lp-equivalence-fails lp-equivalence-config-fails
LP_EQUIVALENCE = EQ_SOURCES=$(L6_SRC)/rtl EQ_LANES=6 $(EQUIVALENCE)
LP_FAULT := $(LP)/fault_gate

lp-equivalence: lp-synth $(L6_SRC)/design.json
	EQ_STAGES=$(LP)/synth/stages $(LP_EQUIVALENCE) $(LP)/synth/$(DESIGN).v lp_against_l6

lp-equivalence-fails: $(LP_SRC)/design.json $(L6_SRC)/design.json tests/cases/lp_gate_clear.patch
	@rm -rf $(LP_FAULT)
	@mkdir -p $(LP_FAULT)/src
	@cp -r $(LP_SRC)/rtl $(LP_FAULT)/src/
	@patch -s -p1 -d $(LP_FAULT)/src < tests/cases/lp_gate_clear.patch
	@$(MAKE) --no-print-directory GRADE=lp BUILD=$(LP_FAULT) RTL_SOURCES="$$(echo $(LP_FAULT)/src/rtl/*.sv)" synth
	@if EQ_STAGES=$(LP_FAULT)/synth/stages $(LP_EQUIVALENCE) $(LP_FAULT)/synth/$(DESIGN).v lp_fault_gate \
	    > $(LP_FAULT)/equivalence.log 2>&1; then \
	    cat $(LP_FAULT)/equivalence.log; echo "equivalence: passed a bitmap gate that misses the clear"; exit 1; \
	fi
	@grep -h 'Verdict: NOT-EQUIVALENT' $(LP_FAULT)/equivalence.log \
	    || { tail -n 5 $(LP_FAULT)/equivalence.log; echo "equivalence: failed without a verdict"; exit 1; }
	@echo "equivalence: failed the bitmap gate that misses the clear, as it should"

# A copy whose configuration gate in the register file misses the writes of
# CFG_X must fail the proof too. Since the lanes' stages are clocked through
# the reset, the proof ends without a verdict on the bitmap case above
# (INCONCLUSIVE, exit 2), which therefore stands outside CI and the release
# target as a listed miss; this case is decided (NOT-EQUIVALENT)
LP_FAULT_CONFIG := $(LP)/fault_config

lp-equivalence-config-fails: $(LP_SRC)/design.json $(L6_SRC)/design.json tests/cases/lp_gate_cfg.patch
	@rm -rf $(LP_FAULT_CONFIG)
	@mkdir -p $(LP_FAULT_CONFIG)/src
	@cp -r $(LP_SRC)/rtl $(LP_FAULT_CONFIG)/src/
	@patch -s -p1 -d $(LP_FAULT_CONFIG)/src < tests/cases/lp_gate_cfg.patch
	@$(MAKE) --no-print-directory GRADE=lp BUILD=$(LP_FAULT_CONFIG) RTL_SOURCES="$$(echo $(LP_FAULT_CONFIG)/src/rtl/*.sv)" synth
	@if EQ_STAGES=$(LP_FAULT_CONFIG)/synth/stages $(LP_EQUIVALENCE) $(LP_FAULT_CONFIG)/synth/$(DESIGN).v lp_fault_config \
	    > $(LP_FAULT_CONFIG)/equivalence.log 2>&1; then \
	    cat $(LP_FAULT_CONFIG)/equivalence.log; echo "equivalence: passed a configuration gate that misses CFG_X"; exit 1; \
	fi
	@grep -h 'Verdict: NOT-EQUIVALENT' $(LP_FAULT_CONFIG)/equivalence.log \
	    || { tail -n 5 $(LP_FAULT_CONFIG)/equivalence.log; echo "equivalence: failed without a verdict"; exit 1; }
	@echo "equivalence: failed the configuration gate that misses CFG_X, as it should"

# Layout levers on their own: the clock tree stage and its repair on release
# 2.0's repaired placement, with only the levers named in LEVERS (tree, hold,
# sizing), in build/lp_trial/NAMES
.PHONY: lp-trial
LP_TRIAL = build/lp_trial/$(if $(TRIAL_NAME),$(TRIAL_NAME),$(if $(LEVERS),$(subst $(eval) ,_,$(strip $(LEVERS))),none))

TRIAL_FROM ?= $(L6)

lp-trial: $(TRIAL_FROM)/repair/$(DESIGN).odb
	@for stage in cts cts_repair; do \
	    input=$(TRIAL_FROM)/repair/$(DESIGN).odb; \
	    test $$stage = cts || input=$(LP_TRIAL)/cts/$(DESIGN).odb; \
	    mkdir -p $(LP_TRIAL)/$$stage; \
	    echo "== $$stage of $(LP_TRIAL)"; \
	    FLOW_GRADE=flow/lanes6_lp.tcl FLOW_LEVERS="$(LEVERS)" FLOW_INPUT=$$input FLOW_SDC=constraints/func_l6.sdc \
	        FLOW_STAGE_DIR=$(LP_TRIAL)/$$stage $(LAYOUT) flow/$$stage.tcl > $(LP_TRIAL)/$$stage/$$stage.log 2>&1 \
	        || { tail -n 30 $(LP_TRIAL)/$$stage/$$stage.log; exit 1; }; \
	    grep -E '^[a-z_]+: ' $(LP_TRIAL)/$$stage/$$stage.log | grep -v '^read\|^wrote' || true; \
	done

# Each lever alone and all together, after the trees and their repair, with
# the workload's activity of each stage's netlist: release 2.0's own stage
# (l6), each layout lever alone on release 2.0's placement (tree, hold,
# sizing), the RTL gates alone on release 2.1's placement with no layout
# lever (rtl), and release 2.1's own stage (lp). make -j3 lp-levers runs
# three at a time once both releases' stages are built; each estimate
# lands in its folder's power_estimate.
.PHONY: lp-levers
LP_LEVERS := l6 tree hold sizing rtl lp

lp-levers:
	@$(MAKE) --no-print-directory l6-cts-repair
	@$(MAKE) --no-print-directory lp-cts-repair
	@$(MAKE) --no-print-directory $(foreach name,$(LP_LEVERS),lp-lever-$(name))
	@for name in $(LP_LEVERS); do \
	    case $$name in l6) folder=$(L6);; lp) folder=$(LP);; *) folder=build/lp_trial/$$name;; esac; \
	    printf '%-7s ' $$name; grep -h '^power_estimate: total' $$folder/power_estimate/cts_repair/estimate.log; \
	done

# One run of the table, on the stages that lp-levers builds first
lp-lever-l6:
	@$(MAKE) --no-print-directory power-estimate STAGE=cts_repair ESTIMATE_BUILD=$(L6) ESTIMATE_SOURCE=$(L6_SRC)

lp-lever-lp:
	@$(MAKE) --no-print-directory power-estimate STAGE=cts_repair ESTIMATE_BUILD=$(LP) ESTIMATE_SOURCE=$(LP_SRC)

lp-lever-rtl:
	@$(MAKE) --no-print-directory lp-trial LEVERS= TRIAL_FROM=$(LP) TRIAL_NAME=rtl
	@$(MAKE) --no-print-directory power-estimate STAGE=cts_repair ESTIMATE_BUILD=build/lp_trial/rtl ESTIMATE_SOURCE=$(LP_SRC)

lp-lever-%:
	@$(MAKE) --no-print-directory lp-trial LEVERS=$*
	@$(MAKE) --no-print-directory power-estimate STAGE=cts_repair ESTIMATE_BUILD=build/lp_trial/$* ESTIMATE_SOURCE=$(L6_SRC)

# Compute reset hazard of release 2.1 at RTL, as for release 2.0
.PHONY: lp-hazard lp-late-fails signoff-l6-lp check-scan-lp lp-drop-share lp-power
lp-hazard: $(LP_SRC)/design.json
	$(HAZARD) $(LP_SRC) +reset_cycles=9 +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(LP_SRC) +test=test_mode +reset_cycles=9 +period_ns=$(L6_PERIOD_NS)
	$(HAZARD) $(LP_SRC) +test=late_bus_reset +period_ns=$(L6_PERIOD_NS)

LP_OPEN_ON_BUS := $(LP)/open_on_bus/src

lp-late-fails: HAZARD_LOGS := $(LP)/hazard
lp-late-fails: $(LP_SRC)/design.json
	$(call open_on_bus_copy,$(LP_SRC),$(LP_OPEN_ON_BUS))
	$(call hazard_hangs,lp_open_on_bus,$(LP_OPEN_ON_BUS) +test=late_bus_reset +period_ns=$(L6_PERIOD_NS),release 2.1 opened by bus_running)

# Release 2.1 from the sources: release 2.0's layout first, whose outline,
# pins and pin order sign-off's frozen check holds it to, then the layout to
# GDS with its views and extracted timing, the project's own checks, the
# sign-off under its own configuration, its drop share and its power tables
# beside release 2.0's
signoff-l6-lp: l6-gds lp-gds lp-views lp-timing lp-check-floorplan lp-check-spare-table lp-check-spares \
    lp-check-spares-fails check-scan-lp lp-clock-figures l6-insertion-fails lp-equivalence lp-equivalence-config-fails \
    lp-hazard lp-late-fails power-classes-fails
	$(SCAN_FLUSH) $(LP)/final/$(DESIGN).v --spares flow/spares_l6.tsv
	$(XCHECK) $(LP)/final/$(DESIGN).v +identity=48442106
	$(PYTHON) scripts/slvt_share.py $(LP)/final/$(DESIGN).def
	signoff run signoff/$(DESIGN)_l6_lp.toml
	$(MAKE) --no-print-directory lp-drop-share l6-drop-share-fails lp-power

check-scan-lp: export CHECK_SPARES = flow/spares_l6.tsv
check-scan-lp: lp-gds
	@mkdir -p $(LP)/check
	$(call check_scan,$(LP)/final/$(DESIGN).def,$(LP)/check/check_floorplan.log)

lp-drop-share: scripts/drop_share.py
	$(PYTHON) scripts/drop_share.py $(BUILD)/signoff/$(DESIGN)_l6_lp/ir $(LP)/final/$(DESIGN).def --bound 1.40

# Power tables of release 2.1's sign-off run, and its power over the
# streaming window
lp-power: scripts/power_classes.py scripts/power_split.tcl
	$(MAKE) --no-print-directory power-classes RUN=$(BUILD)/signoff/$(DESIGN)_l6_lp RUN_LAYOUT=$(LP)
	signoff run signoff/$(DESIGN)_l6_lp_stream.toml --only power --out $(BUILD)/signoff-lp-stream
	$(MAKE) --no-print-directory power-classes RUN=$(BUILD)/signoff-lp-stream RUN_LAYOUT=$(LP)

# SRAM power by pin class in release 2.0's power check (a power-only
# sign-off run of its final layout) and in release 2.1's sign-off run, each
# measured in a timing session of its own with the run's libraries,
# parasitics and workload activity, and tabulated side by side
.PHONY: sram-pins sram-pins-fails docs-check docs-check-fails
SRAM_PINS_L6_RUN := $(BUILD)/signoff-l6-power
SRAM_PINS_LP_RUN := $(BUILD)/signoff/$(DESIGN)_l6_lp
SRAM_PINS_OUT := $(BUILD)/sram_pins
sram_pins_table = @mkdir -p $(SRAM_PINS_OUT); SRAM_RUN=$(1) SRAM_PINS=$(SRAM_PINS_OUT)/$(2).tsv \
    openroad -no_splash -no_init -exit -threads 4 scripts/sram_pins.tcl > $(SRAM_PINS_OUT)/$(2).log 2>&1 \
    || { tail -n 20 $(SRAM_PINS_OUT)/$(2).log; echo "sram_pins: failed, see $(SRAM_PINS_OUT)/$(2).log"; exit 1; }; \
    grep '^sram_pins: ' $(SRAM_PINS_OUT)/$(2).log

sram-pins: scripts/sram_pins.tcl scripts/sram_pins.py l6-gds
	@test -s $(SRAM_PINS_LP_RUN)/report.json || { echo "sram_pins: no sign-off run in $(SRAM_PINS_LP_RUN)"; exit 1; }
	signoff run signoff/$(DESIGN)_l6.toml --only power --out $(SRAM_PINS_L6_RUN)
	$(call sram_pins_table,$(SRAM_PINS_L6_RUN),l6)
	$(call sram_pins_table,$(SRAM_PINS_LP_RUN),lp)
	$(PYTHON) scripts/sram_pins.py --clock-mhz 1062.5 --run 2.0 $(SRAM_PINS_OUT)/l6.tsv $(SRAM_PINS_L6_RUN)/power/macro0.lib \
	    --run 2.1 $(SRAM_PINS_OUT)/lp.tsv $(SRAM_PINS_LP_RUN)/power/macro0.lib \
	    --text $(SRAM_PINS_OUT)/sram_pins.txt --json $(SRAM_PINS_OUT)/sram_pins.json

# SRAM power by pin class in the sign-off runs of releases 1.0 and 1.4, each
# at its own clock, for the bus energy that the power check leaves unbooked.
# It reads the runs that make signoff and make signoff-rev2 leave.
.PHONY: sram-pins-4lanes
SRAM_PINS_10_RUN := $(BUILD)/signoff/$(DESIGN)
SRAM_PINS_14_RUN := $(BUILD)/signoff/$(DESIGN)_1g25_rev2

sram-pins-4lanes: scripts/sram_pins.tcl scripts/sram_pins.py
	@for run in $(SRAM_PINS_10_RUN) $(SRAM_PINS_14_RUN); do \
	    test -s $$run/report.json || { echo "sram_pins: no sign-off run in $$run"; exit 1; }; \
	done
	$(call sram_pins_table,$(SRAM_PINS_10_RUN),rev10)
	$(call sram_pins_table,$(SRAM_PINS_14_RUN),rev14)
	$(PYTHON) scripts/sram_pins.py --clock-mhz 1062.5 --run 1.0 $(SRAM_PINS_OUT)/rev10.tsv $(SRAM_PINS_10_RUN)/power/macro0.lib \
	    --text $(SRAM_PINS_OUT)/sram_pins_rev10.txt --json $(SRAM_PINS_OUT)/sram_pins_rev10.json
	$(PYTHON) scripts/sram_pins.py --clock-mhz 1250 --run 1.4 $(SRAM_PINS_OUT)/rev14.tsv $(SRAM_PINS_14_RUN)/power/macro0.lib \
	    --text $(SRAM_PINS_OUT)/sram_pins_rev14.txt --json $(SRAM_PINS_OUT)/sram_pins_rev14.json

# Documents parse without a warning, and the README is short and names only what exists
DOCS = $(wildcard doc/*.rst runs/*.rst) tools/README.rst

docs-check: scripts/check_docs.py README.md $(DOCS)
	$(PYTHON) scripts/check_docs.py --readme README.md $(DOCS)

# Fail on a malformed table, a missing picture and path, and a README over its size
docs-check-fails: scripts/check_docs.py
	@mkdir -p $(BUILD)/docs
	@if $(PYTHON) scripts/check_docs.py --readme tests/cases/docs_bad/README.md --root tests/cases/docs_bad \
	    --max-chars 100 tests/cases/docs_bad/notes.rst > $(BUILD)/docs/bad.log 2>&1; then \
	    cat $(BUILD)/docs/bad.log; echo "check_docs: passed the broken documents"; exit 1; \
	fi
	@for expected in 'notes.rst:.*Malformed table' 'no file or folder images/missing.png' \
	    'no file or folder flow/missing.tcl' 'characters, over 100'; do \
	    grep -q "check_docs: FAIL .*$$expected" $(BUILD)/docs/bad.log \
	        || { cat $(BUILD)/docs/bad.log; echo "check_docs: did not fail on $$expected"; exit 1; }; \
	done
	@echo "check_docs: failed the broken documents as it should"

# The tables must fail a pin that they cannot class
sram-pins-fails: scripts/sram_pins.py tests/cases/sram_pins_unknown.tsv
	@mkdir -p $(SRAM_PINS_OUT)
	@if $(PYTHON) scripts/sram_pins.py --clock-mhz 1062.5 --run bad tests/cases/sram_pins_unknown.tsv none.lib \
	    > $(SRAM_PINS_OUT)/unknown.log 2>&1; then \
	    cat $(SRAM_PINS_OUT)/unknown.log; echo "sram_pins: classed a pin of no class"; exit 1; \
	fi
	@grep 'sram_pins: FAIL bad: cannot class pin bist_en of g_lane\[0\].u_lane.u_table.u_macro' $(SRAM_PINS_OUT)/unknown.log \
	    || { cat $(SRAM_PINS_OUT)/unknown.log; echo "sram_pins: failed without naming bist_en"; exit 1; }
	@echo "sram_pins: failed the unknown pin bist_en as it should"

# A trial of release 2.1 for findings V1 and V2, not a release: the table
# read-back selected by polarization in nets that synthesis keeps and held
# in service (lp/trials/readback.patch over release 2.1's sources), and the
# fabric tree with its read gate sized beside the hand tree's cells
# (flow/lanes6_lp_readback.tcl). It builds the layout in build/lp_readback,
# times it, reports the fabric tree, runs sign-off's power check on it and
# tabulates its SRAM pins against release 2.1's sign-off run.
# make lp-readback-equivalence is its proof against release 2.0's RTL.
.PHONY: lp-readback-trial lp-readback-equivalence
LP_READBACK := build/lp_readback
LP_READBACK_MAKE = $(MAKE) --no-print-directory GRADE=lp BUILD=$(LP_READBACK) \
    RTL_SOURCES="$$(echo $(LP_READBACK)/src/rtl/*.sv)" FLOW_GRADE=flow/lanes6_lp_readback.tcl

$(LP_READBACK)/src/rtl/hdm_regs.sv: $(LP_SRC)/design.json lp/trials/readback.patch
	@rm -rf $(LP_READBACK)/src
	@mkdir -p $(LP_READBACK)/src
	@cp -r $(LP_SRC)/rtl $(LP_READBACK)/src/
	@patch -s -p1 -d $(LP_READBACK)/src < lp/trials/readback.patch
	@echo "lp_readback: sources of release 2.1 with lp/trials/readback.patch"

lp-readback-trial: $(LP_READBACK)/src/rtl/hdm_regs.sv flow/lanes6_lp_readback.tcl scripts/sram_pins.tcl scripts/sram_pins.py
	@$(MAKE) --no-print-directory l6-gds
	@$(LP_READBACK_MAKE) gds timing
	$(PYTHON) scripts/clock_figures.py $(foreach corner,$(CORNERS),$(LP_READBACK)/timing/func_$(corner).log) \
	    --port-spread 30 --slew 60 --insertion flow/insertion_l6.toml --insertion-tolerance 5
	@$(LP_READBACK_MAKE) tree-hclk
	signoff run signoff/$(DESIGN)_l6_lp_readback.toml --only power --out $(BUILD)/signoff-lp-readback
	$(call sram_pins_table,$(BUILD)/signoff-lp-readback,lp_readback)
	@test -s $(SRAM_PINS_OUT)/lp.tsv || { echo "sram_pins: run make sram-pins first for release 2.1's table"; exit 1; }
	$(PYTHON) scripts/sram_pins.py --clock-mhz 1062.5 --run 2.1 $(SRAM_PINS_OUT)/lp.tsv $(SRAM_PINS_LP_RUN)/power/macro0.lib \
	    --run trial $(SRAM_PINS_OUT)/lp_readback.tsv $(BUILD)/signoff-lp-readback/power/macro0.lib \
	    --text $(SRAM_PINS_OUT)/sram_pins_readback.txt

lp-readback-equivalence: $(LP_READBACK)/src/rtl/hdm_regs.sv $(L6_SRC)/design.json
	@$(LP_READBACK_MAKE) synth
	EQ_STAGES=$(LP_READBACK)/synth/stages $(LP_EQUIVALENCE) $(LP_READBACK)/synth/$(DESIGN).v lp_readback_against_l6

# Picture of release 2.1: the floorplan beside the routing
.PHONY: picture-lp
picture-lp: lp-gds scripts/draw_layout.py scripts/draw_floorplan.py
	@mkdir -p $(LP)/pictures
	$(PYTHON) scripts/draw_layout.py $(LP)/final/$(DESIGN).def $(LP)/pictures/routed.png --width 640
	$(PYTHON) scripts/draw_floorplan.py $(LP)/final/$(DESIGN).def $(LP)/pictures/floorplan.png --spares flow/spares_l6.tsv
	convert $(LP)/pictures/floorplan.png \( $(LP)/pictures/routed.png -resize x370 \) -background white \
	    -splice 8x0 +append +repage -resize 880x -colors 96 PNG8:doc/images/layout_lp.png

# Any target of the flow for release 2.1: make lp-synth, lp-cts and so on
lp-%: $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory GRADE=lp $*

# The -log unit's table build from a count alone in each corner bin, whose
# entry 3 is the only one whose search reads thresholds 1 and 2 (design
# review row W1), on the RTL of releases 1.1 to 2.1. The model writes the
# histogram words and both expected tables, and a copy with one entry
# raised for the test that must fail.
.PHONY: neglog-test neglog-test-fails neglog-coverage
NEGLOG_OUT := build/neglog
NEGLOG_CASES := tests/cases/neglog_corner.txt
NEGLOG_IMAGE := $(NEGLOG_OUT)/neglog_corner.hex
NEGLOG_WRONG := $(NEGLOG_OUT)/neglog_corner_wrong.hex

$(NEGLOG_IMAGE) $(NEGLOG_WRONG) &: scripts/neglog_cases.py $(NEGLOG_CASES) model/hdm_model.py model/prove_neglog.py
	$(PYTHON) scripts/neglog_cases.py $(NEGLOG_CASES) --out $(NEGLOG_IMAGE) --wrong $(NEGLOG_WRONG)

neglog-test: $(NEGLOG_IMAGE) $(REV11_SRC)/design.json $(GRADE_SRC)/design.json $(BASE_SRC)/design.json \
    $(REV2_SRC)/design.json $(L6_SRC)/design.json $(LP_SRC)/design.json
	$(NEGLOG) $(REV11_SRC) $(NEGLOG_IMAGE)
	$(NEGLOG) $(GRADE_SRC) $(NEGLOG_IMAGE)
	$(NEGLOG) $(BASE_SRC) $(NEGLOG_IMAGE)
	$(NEGLOG) $(REV2_SRC) $(NEGLOG_IMAGE)
	$(NEGLOG) $(L6_SRC) $(NEGLOG_IMAGE)
	$(NEGLOG) $(LP_SRC) $(NEGLOG_IMAGE)

# Release 1.1 against the raised entry must fail on that entry in both
# lanes of X and nowhere else. A copy of release 1.1 whose threshold 2 holds
# threshold 3's value must fail on the corner entries, which drop to 2.
NEGLOG_FAULT := $(NEGLOG_OUT)/threshold2/src

neglog-test-fails: $(NEGLOG_IMAGE) $(NEGLOG_WRONG) $(REV11_SRC)/design.json
	@mkdir -p $(NEGLOG_OUT)
	@if $(NEGLOG) $(REV11_SRC) $(NEGLOG_WRONG) > $(NEGLOG_OUT)/wrong.log 2>&1; then \
	    cat $(NEGLOG_OUT)/wrong.log; echo "neglog: passed a wrong expected entry"; exit 1; \
	fi
	@grep 'neglog: lane [01] word 0 point 0 reads 0x03, expected 0x04$$' $(NEGLOG_OUT)/wrong.log \
	    && test "$$(grep -c 'neglog: lane [0-9] word [0-9]* point [0-9]* reads' $(NEGLOG_OUT)/wrong.log)" = 2 \
	    || { tail -n 20 $(NEGLOG_OUT)/wrong.log; echo "neglog: failed without naming word 0 point 0 of both X lanes alone"; exit 1; }
	@echo "neglog: failed the wrong entry as it should"
	@rm -rf $(NEGLOG_FAULT)
	@mkdir -p $(NEGLOG_FAULT)
	@cp -r $(REV11_SRC)/rtl $(REV11_SRC)/tb $(NEGLOG_FAULT)/
	@sed -i "s/6'd2: threshold = 48'd62687932;/6'd2: threshold = 48'd80492898;/" $(NEGLOG_FAULT)/rtl/hdm_neglog.sv
	@grep -q "6'd2: threshold = 48'd80492898;" $(NEGLOG_FAULT)/rtl/hdm_neglog.sv \
	    || { echo "neglog: threshold 2 not found in the copy"; exit 1; }
	@sed 's#"$(REV11_SRC)/#"$(NEGLOG_FAULT)/#' $(REV11_SRC)/design.json > $(NEGLOG_FAULT)/design.json
	@if $(NEGLOG) $(NEGLOG_FAULT) $(NEGLOG_IMAGE) > $(NEGLOG_OUT)/threshold2.log 2>&1; then \
	    cat $(NEGLOG_OUT)/threshold2.log; echo "neglog: passed a wrong threshold 2"; exit 1; \
	fi
	@grep -m 1 'neglog: lane 0 word 0 point 0 reads 0x02, expected 0x03$$' $(NEGLOG_OUT)/threshold2.log \
	    || { tail -n 20 $(NEGLOG_OUT)/threshold2.log; echo "neglog: failed the wrong threshold 2 without entry 2 at word 0 point 0"; exit 1; }
	@echo "neglog: failed the wrong threshold 2 as it should"

# Release 1.1's coverage with the test beside the bench, not in CI
neglog-coverage: $(NEGLOG_IMAGE) $(REV11_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco_neglog.toml --only coverage --out $(BUILD)/signoff-neglog-coverage
	@grep hdm_neglog $(BUILD)/signoff-neglog-coverage/coverage/uncovered.txt || echo "neglog: every item of hdm_neglog covered"

# Same-cycle meetings of requests (Rabaul-HDM Interface, table Outcomes),
# on the compute side of every release with the register handshake driven
# in chosen cycles
.PHONY: meet-test meet-test-fails
MEET_COPIES := build/meet
MEET_LOGS := build/meet/logs

meet-test: $(REV11_SRC)/design.json $(GRADE_SRC)/design.json $(BASE_SRC)/design.json $(REV2_SRC)/design.json \
    $(L6_SRC)/design.json $(LP_SRC)/design.json
	$(MEET) . --name rev10
	$(MEET) $(REV11_SRC)
	$(MEET) $(GRADE_SRC)
	$(MEET) $(BASE_SRC)
	$(MEET) $(REV2_SRC)
	$(MEET) $(L6_SRC)
	$(MEET) $(LP_SRC)

# A copy of release 1.1 with one unit made faulty by a patch
$(MEET_COPIES)/%/src/design.json: $(REV11_SRC)/design.json tests/cases/meet_%.patch
	@rm -rf $(MEET_COPIES)/$*/src
	@mkdir -p $(MEET_COPIES)/$*/src
	@cp -r $(REV11_SRC)/rtl $(REV11_SRC)/tb $(MEET_COPIES)/$*/src/
	@patch -s -p1 -d $(MEET_COPIES)/$*/src < tests/cases/meet_$*.patch
	@sed 's#"$(REV11_SRC)/#"$(MEET_COPIES)/$*/src/#' $(REV11_SRC)/design.json > $@
	@echo "meet: faulty copy in $(MEET_COPIES)/$*/src"

# A run on a bad input must fail with each expected message. The arguments
# are the log name, the script's arguments and the variable that lists the
# messages, each an extended regular expression in single quotes.
define meet_fails
	@mkdir -p $(MEET_LOGS)
	@if $(MEET) $(2) > $(MEET_LOGS)/$(1).log 2>&1; then \
	    cat $(MEET_LOGS)/$(1).log; echo "meet: $(1) passed"; exit 1; \
	fi
	@for message in $($(3)); do \
	    grep -m 1 -E "^ERROR meet: $$message" $(MEET_LOGS)/$(1).log \
	        || { tail -n 5 $(MEET_LOGS)/$(1).log; echo "meet: $(1) failed without '$$message'"; exit 1; }; \
	done
	@echo "meet: $(1) failed as it should"
endef

# +wrong flips the first outcome bit that each test compares
MEET_WRONG := 'data_completion: MEM_DATA1 reads 0x12345678, expected 0x12345679' \
    'valid_last_word: STATUS after both builds reads 0x00000000, expected 0x00000001' \
    'fresh_window: STATUS after FRESH_X reads 0x00000010, expected 0x00000014' \
    'ctrl_stream: histogram X, bin of the sample 0 cycles after the cycle aimed at by COUNT_X, bits 31:0, reads 0x00000000, expected 0x00000001' \
    'overrun_clear: STATUS after the meeting reads 0x000000c0, expected 0x00000080' \
    'auto_last_word: STATUS read in the cycle after the last word reads 0x00000001, expected 0x00000000'

# +offset=-1 lands every aimed access one cycle early
MEET_EARLY := $(foreach test,data_completion valid_last_word fresh_window ctrl_stream overrun_clear auto_last_word,\
    '$(test): meeting not in the cycle')

# Each faulty copy reverses the rule of one row
MEET_CAPTURE_WINS := 'data_completion: MEM_DATA1 reads 0xb1b10101, expected 0x12345678'
MEET_LAST_WORD_WINS := 'valid_last_word: STATUS after both builds reads 0x00000003, expected 0x00000000'
MEET_WINDOW_WINS := 'fresh_window: STATUS after FRESH_X reads 0x00000004, expected 0x00000010'
MEET_COUNT_LATE := 'ctrl_stream: histogram X, bin of the sample 2 cycles after the cycle aimed at by COUNT_X, bits 63:32, reads 0x00000000, expected 0x00000100' \
    'ctrl_stream: histogram X, bin of the sample 14 cycles after the cycle aimed at by COUNT_X, bits 63:32, reads 0x00000100, expected 0x00000000'
MEET_CLEAR_WINS := 'overrun_clear: STATUS after the meeting reads 0x00000000, expected 0x000000c0'
MEET_BUSY_GAP := 'auto_last_word: rise of BUSY_X in cycle [0-9]+ came 2 cycles after fall of BUSY_X'

meet-test-fails: $(REV11_SRC)/design.json $(L6_SRC)/design.json \
    $(foreach copy,capture_wins last_word_wins window_wins count_late clear_wins busy_gap,$(MEET_COPIES)/$(copy)/src/design.json)
	$(call meet_fails,rev11_wrong,$(REV11_SRC) +wrong,MEET_WRONG)
	$(call meet_fails,l6_wrong,$(L6_SRC) +wrong,MEET_WRONG)
	$(call meet_fails,rev11_early,$(REV11_SRC) +offset=-1,MEET_EARLY)
	@if grep '^ERROR meet: overrun_clear: ' $(MEET_LOGS)/rev11_early.log | grep -v -q 'meeting not in the cycle'; then \
	    echo "meet: overrun_clear one cycle early failed an outcome as well"; exit 1; \
	fi
	@echo "meet: overrun_clear one cycle early keeps its outcome and fails on the cycle check alone"
	$(call meet_fails,capture_wins,$(MEET_COPIES)/capture_wins/src +test=data_completion,MEET_CAPTURE_WINS)
	$(call meet_fails,last_word_wins,$(MEET_COPIES)/last_word_wins/src +test=valid_last_word,MEET_LAST_WORD_WINS)
	$(call meet_fails,window_wins,$(MEET_COPIES)/window_wins/src +test=fresh_window,MEET_WINDOW_WINS)
	$(call meet_fails,count_late,$(MEET_COPIES)/count_late/src +test=ctrl_stream,MEET_COUNT_LATE)
	$(call meet_fails,clear_wins,$(MEET_COPIES)/clear_wins/src +test=overrun_clear,MEET_CLEAR_WINS)
	$(call meet_fails,busy_gap,$(MEET_COPIES)/busy_gap/src +test=auto_last_word,MEET_BUSY_GAP)

# Continuous integration
ci: model-test repair early-l6 lp-equivalence-config-fails xcheck xcheck-fails bench-check bench-check-rev11 bench-check-1g25 bench-check-base bench-check-rev2 rev2-hazard rev2-hazard-fails rev2-late-fails bench-check-l6 l6-config-check-fails l6-carry-guard-fails l6-hazard l6-hazard-fails l6-clock-figures-fails l6-insertion-fails rev11-config-check-fails check check-supply-pins-fails scan-flush scan-flush-fails spare-flop-checks xcheck-netlist equivalence-placed early bench-check-lp lp-hazard lp-late-fails pin-table-fails sram-pins-fails docs-check docs-check-fails neglog-test neglog-test-fails meet-test meet-test-fails grade-hazard grade-hazard-fails test-mode-reset-miss

# Constraints and taps before routing
early: $(BUILD)/repair/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/repair/$(DESIGN).def --out $(BUILD)/signoff-early

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/floorplan $(BUILD)/place $(BUILD)/repair $(BUILD)/cts $(BUILD)/cts_repair \
	    $(BUILD)/route $(BUILD)/eco $(BUILD)/eco_shift $(BUILD)/finish $(BUILD)/final $(BUILD)/timing \
	    $(BUILD)/report $(BUILD)/pictures $(BUILD)/check

FORCE:

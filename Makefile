# Rabaul-HDM build

DESIGN := rabaul_hdm
BUILD := build
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SDC := constraints/func.sdc
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk

.PHONY: all synth floorplan place repair cts cts-repair place-report picture check check-floorplan check-floorplan-fails slvt-share ci early clean FORCE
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

LIBRARY := flow/settings.tcl flow/setup.tcl flow/query.tcl $(SDC) tools/flow.mk

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(sort $(wildcard rtl/*.sv)) tools/synth.tcl $(SDC) tools/flow.mk FORCE
	$(checksum)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "== synth"
	@$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep '^synth: ' $(SYNTH_DIR)/synth.log

# Floorplan, power grid, taps and scan flops
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha256: $(NETLIST) $(LIBRARY) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl FORCE
	$(checksum)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call layout,floorplan,$(NETLIST))

# Global placement and scan stitching
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb $(LIBRARY) flow/place.tcl flow/scan_stitch.tcl FORCE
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

# Congestion and timing on global routes of the repaired placement
place-report: $(BUILD)/report/congestion.rpt

$(BUILD)/report/inputs.sha256: $(BUILD)/repair/$(DESIGN).odb $(LIBRARY) flow/report.tcl FORCE
	$(checksum)

$(BUILD)/report/congestion.rpt: $(BUILD)/report/inputs.sha256
	$(call layout,report,$(BUILD)/repair/$(DESIGN).odb)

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
check: check-floorplan check-floorplan-fails slvt-share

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

slvt-share: $(BUILD)/repair/$(DESIGN).odb
	$(PYTHON) scripts/slvt_share.py $(BUILD)/repair/$(DESIGN).def

# Continuous integration: the flow through placement and its checks
ci: repair check early

# Constraints and taps before routing
early: $(BUILD)/repair/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/repair/$(DESIGN).def

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/floorplan $(BUILD)/place $(BUILD)/repair $(BUILD)/cts $(BUILD)/cts_repair \
	    $(BUILD)/report $(BUILD)/pictures $(BUILD)/check

FORCE:

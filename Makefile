# Oder-BTQ implementation: synthesis through detailed placement, and the landing checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Tagged tables: the RTL's own default unless given, so that layout and sign-off see one design
ifeq ($(origin NUM_TABLES),undefined)
NUM_TABLES := $(shell sed -n 's/^ *parameter int NUM_TABLES = \([0-9]*\).*/\1/p' rtl/oder_btq.sv)
endif
ifeq ($(NUM_TABLES),)
$(error NUM_TABLES is neither given nor found in rtl/oder_btq.sv)
endif
FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
EQUIV_NETLIST ?= $(FLOW_DIR)/place.v
CHECK_DEF ?= $(FLOW_DIR)/place.def
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export FLOW_DIR NUM_TABLES

include tools/tools.mk
-include model/murphi/model.mk

.PHONY: synth floorplan pdn taps scan place repair dplace flow ci-flow eqcheck early check-floorplan FORCE

synth: $(FLOW_DIR)/synth/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
taps: $(FLOW_DIR)/taps.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
repair: $(FLOW_DIR)/repair.odb
dplace: $(FLOW_DIR)/dplace.odb
flow: dplace

# Through global placement, then the checks on constraints, macros and supplies
ci-flow: flow-checks

eqcheck: equivalence

early: $(FLOW_DIR)/place.def
	signoff run signoff/oder_btq.toml --early $(FLOW_DIR)/place.def

check-floorplan: $(CHECK_DEF) $(FLOW_DIR)/scan.def
	python3 scripts/check_floorplan.py $(CHECK_DEF) --start $(FLOW_DIR)/scan.def --settings flow/settings.tcl --tables $(NUM_TABLES)

# Each stage reruns only when the content of its inputs changes. A stamp holds the hash of the
# inputs and is rewritten only when that hash differs, so its date moves only then.
COMMON = flow/settings.tcl flow/open.tcl
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

$(FLOW_DIR)/stamps/synth.inputs: tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) flow/settings.tcl
$(FLOW_DIR)/stamps/floorplan.inputs: flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(COMMON) $(FLOW_DIR)/synth/synth.v
$(FLOW_DIR)/stamps/pdn.inputs: flow/pdn.tcl $(COMMON) $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/stamps/taps.inputs: flow/taps.tcl $(COMMON) $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/stamps/scan.inputs: flow/scan.tcl $(COMMON) $(FLOW_DIR)/taps.odb
$(FLOW_DIR)/stamps/place.inputs: flow/place.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/stamps/repair.inputs: flow/repair.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/place.odb
$(FLOW_DIR)/stamps/dplace.inputs: flow/dplace.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/repair.odb

$(FLOW_DIR)/stamps/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) NUM_TABLES=$(NUM_TABLES) SYNTH_EFFORT=$(SYNTH_EFFORT) $(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(FLOW_DIR)/scan.def: $(FLOW_DIR)/scan.odb ;
$(FLOW_DIR)/place.def $(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb ;
$(FLOW_DIR)/dplace.def $(FLOW_DIR)/dplace.v: $(FLOW_DIR)/dplace.odb ;

FORCE:

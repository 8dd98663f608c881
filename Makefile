# Oder-BTQ implementation: synthesis to GDS, the landing checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# No file is intermediate. With every file secondary instead, make took synthesis as out of date
# whenever the B0 stamp had to be remade, and rebuilt A0 under a finished sign-off.
.NOTINTERMEDIATE:

# Tagged tables: the RTL's own default unless given, so that layout and sign-off see one design
ifeq ($(origin NUM_TABLES),undefined)
NUM_TABLES := $(shell sed -n 's/^ *parameter int NUM_TABLES = \([0-9]*\).*/\1/p' rtl/oder_btq.sv)
endif
ifeq ($(NUM_TABLES),)
$(error NUM_TABLES is neither given nor found in rtl/oder_btq.sv)
endif
# The level that the stages build: A0 by default, or the 1.0 GHz grade with LEVEL=1g (see below).
# LEVEL=c0 synthesizes the patched RTL of the C0 functional ECO, whose layout is the ECO's own.
# LEVEL=compact lays out C0's netlist in the compact derivative's smaller die (see below).
# LEVEL=lp lays out the derivative's next base, E1's function with gated SRAM clocks, in that die.
# LEVEL=wide lays out the next base's netlist in an outline twice as wide as tall.
LEVEL ?= a0
GRADE_DIR = build/flow_1g
C0_DIR = build/flow_c0
C0_SRC = build/c0_src
C0_RTL_FILES = $(patsubst rtl/%,$(C0_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
E1_SRC = build/e1_src
E1_RTL_FILES = $(patsubst rtl/%,$(E1_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
COMPACT_DIR = build/flow_compact
LP_DIR = build/flow_lp
LP_SRC = build/lp_src
LP_RTL_FILES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
WIDE_DIR = build/flow_wide
ifeq ($(LEVEL),1g)
FLOW_DIR ?= $(GRADE_DIR)
else ifeq ($(LEVEL),compact)
FLOW_DIR ?= $(COMPACT_DIR)
RTL_FILES ?= $(C0_RTL_FILES)
SYNTH_RTL_FILES ?= $(patsubst rtl/%,build/compact_src/rtl/%,$(sort $(wildcard rtl/*.sv)))
else ifeq ($(LEVEL),lp)
FLOW_DIR ?= $(LP_DIR)
RTL_FILES ?= $(LP_RTL_FILES)
else ifeq ($(LEVEL),wide)
FLOW_DIR ?= $(WIDE_DIR)
RTL_FILES ?= $(LP_RTL_FILES)
else ifeq ($(LEVEL),c0)
FLOW_DIR ?= $(C0_DIR)
RTL_FILES ?= $(C0_RTL_FILES)
EQUIV_NETLIST ?= $(FLOW_DIR)/synth/synth.v
else
FLOW_DIR ?= build/flow
endif
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# The RTL that synthesis reads: the level's own, except for the compact derivative's kept nets
SYNTH_RTL_FILES ?= $(RTL_FILES)
EQUIV_NETLIST ?= $(FLOW_DIR)/stitch.v
CHECK_DEF ?= $(FLOW_DIR)/stitch.def
SCAN_NETLIST ?= $(FLOW_DIR)/stitch.v
ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CORNERS = SS TT FF
export FLOW_DIR NUM_TABLES

include tools/tools.mk
include tools/checks.mk
-include model/murphi/model.mk

.PHONY: synth floorplan pdn taps scan place stitch repair dplace cts postcts groute droute final gds flow ci-flow early check-floorplan check-scan check-clock pictures final-checks signoff FORCE

synth: $(FLOW_DIR)/synth/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
taps: $(FLOW_DIR)/taps.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
repair: $(FLOW_DIR)/repair.odb
dplace: $(FLOW_DIR)/dplace.odb
cts: $(FLOW_DIR)/cts.odb
postcts: $(FLOW_DIR)/postcts.odb
groute: $(FLOW_DIR)/groute.odb
droute: $(FLOW_DIR)/droute.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
flow: dplace

# Through global placement and scan stitching, then the checks on constraints, macros and supplies
ci-flow: flow-checks

# Constraints and taps of both levels on the placed design: B0 keeps A0's placement and taps, and its
# constraints carry the tighter hold uncertainty and transition limit. Both run even if the first fails.
early: $(FLOW_DIR)/stitch.def
	status=0; for level in oder_btq oder_btq_b0; do \
	  signoff run signoff/$$level.toml --early $(FLOW_DIR)/stitch.def || status=1; \
	done; exit $$status

check-scan: scan-shift

# The grade keeps the released outline, which its settings give, in place of one sized from its cells.
# The compact derivative's settings replace some of A0's, and it aims at its own utilization. Its
# next base takes the derivative's settings and keeps the derivative's die.
COMPACT_UTILIZATION = 0.68
COMPACT_SETTINGS ?= flow/compact/settings.tcl
# The wide derivative has its own check of outline, macro field, track phases and pins, and takes its
# ports from the synthesized netlist.
ifeq ($(LEVEL),wide)
check-floorplan: $(CHECK_DEF) $(FLOW_DIR)/scan.def $(FLOW_DIR)/synth/synth.v
	python3 scripts/check_floorplan_wide.py $(CHECK_DEF) --start $(FLOW_DIR)/scan.def \
	  --settings flow/settings.tcl flow/wide/settings.tcl --limits signoff/oder_btq_wide.limits.toml \
	  --netlist $(FLOW_DIR)/synth/synth.v --tables $(NUM_TABLES)
else
check-floorplan: $(CHECK_DEF) $(FLOW_DIR)/scan.def
	python3 scripts/check_floorplan.py $(CHECK_DEF) --start $(FLOW_DIR)/scan.def --settings flow/settings.tcl --tables $(NUM_TABLES) \
	  $(if $(filter 1g,$(LEVEL)),--outline-settings flow/grade_1g/settings.tcl) \
	  $(if $(filter compact lp,$(LEVEL)),--level-settings $(COMPACT_SETTINGS) --utilization $(COMPACT_UTILIZATION)) \
	  $(if $(filter lp,$(LEVEL)),--outline-settings flow/lp/settings.tcl)
endif

# Each stage reruns only when the content of its inputs changes. A stamp holds the hash of the
# inputs and is rewritten only when that hash differs, so its date moves only then.
COMMON = flow/settings.tcl flow/open.tcl
# The B0 and grade constraints are no input of the A0 stages, which must not run again because of them
CONSTRAINTS = $(filter-out constraints/%_b0.sdc constraints/%_1g.sdc,$(sort $(wildcard constraints/*.sdc))) /opt/signoff/sdc.tcl

# The 1.0 GHz grade runs A0's stage scripts through flow/grade_1g/stage.tcl, which applies the grade's
# settings and constraints, and synthesizes with its own script. Its stages hash these files too, so
# that the grade reruns when they change; A0's stage inputs stay as they were.
SYNTH_SCRIPT = tools/synth.tcl
LEVEL_INPUTS =
ifeq ($(LEVEL),1g)
SYNTH_SCRIPT = tools/synth_1g.tcl
LEVEL_INPUTS = $(sort $(wildcard flow/grade_1g/*.tcl))
CONSTRAINTS += constraints/func_1g.sdc constraints/flow_1g.sdc
endif
# The compact derivative runs A0's stage scripts through flow/compact/stage.tcl, which applies its
# settings and B0's layout constraints, in the same way
ifeq ($(LEVEL),compact)
LEVEL_INPUTS = $(sort $(wildcard flow/compact/*.tcl))
CONSTRAINTS += constraints/func_b0.sdc constraints/flow_b0.sdc
endif
# The derivative's next base runs the derivative's stages through flow/lp/stage.tcl, which adds the
# level's settings and steps
ifeq ($(LEVEL),lp)
LEVEL_INPUTS = $(sort $(wildcard flow/compact/*.tcl flow/lp/*.tcl))
CONSTRAINTS += constraints/func_b0.sdc constraints/flow_b0.sdc
endif
# The wide derivative runs the next base's stages through flow/wide/stage.tcl, with its own outline steps
ifeq ($(LEVEL),wide)
LEVEL_INPUTS = $(sort $(wildcard flow/compact/*.tcl flow/lp/*.tcl flow/wide/*.tcl))
CONSTRAINTS += constraints/func_b0.sdc constraints/flow_b0.sdc
endif
# The derivative's synthesis, its next base's and the wide derivative's read none of their layout settings
SYNTH_LEVEL_INPUTS = $(if $(filter compact lp wide,$(LEVEL)),,$(LEVEL_INPUTS))

# The B0 ECO rules name the stage inputs above, so they come after them, and the C0 ECO rules after B0's
include tools/eco.mk
-include tools/eco_c0.mk
-include tools/eco_e1.mk

$(FLOW_DIR)/stamps/synth.inputs: $(SYNTH_SCRIPT) $(SYNTH_RTL_FILES) $(CONSTRAINTS) flow/settings.tcl $(SYNTH_LEVEL_INPUTS)
$(FLOW_DIR)/stamps/floorplan.inputs: flow/floorplan.tcl flow/floorplan_procs.tcl flow/macros.tcl flow/pins.tcl $(COMMON) $(FLOW_DIR)/synth/synth.v $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/pdn.inputs: flow/pdn.tcl $(COMMON) $(FLOW_DIR)/floorplan.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/taps.inputs: flow/taps.tcl $(COMMON) $(FLOW_DIR)/pdn.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/scan.inputs: flow/scan.tcl $(COMMON) $(FLOW_DIR)/taps.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/place.inputs: flow/place.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/scan.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/stitch.inputs: flow/stitch.tcl $(COMMON) $(FLOW_DIR)/place.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/repair.inputs: flow/repair.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/stitch.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/dplace.inputs: flow/dplace.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/repair.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/cts.inputs: flow/cts.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/dplace.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/postcts.inputs: flow/postcts.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/cts.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/groute.inputs: flow/groute.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/postcts.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/droute.inputs: flow/droute.tcl $(COMMON) $(FLOW_DIR)/groute.odb $(LEVEL_INPUTS)
$(FLOW_DIR)/stamps/final.inputs: flow/final.tcl flow/reports.tcl $(COMMON) $(CONSTRAINTS) $(FLOW_DIR)/droute.odb $(LEVEL_INPUTS)

$(FLOW_DIR)/stamps/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) NUM_TABLES=$(NUM_TABLES) SYNTH_EFFORT=$(SYNTH_EFFORT) $(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# C0's layout is the ECO's on the B0 database, so at LEVEL=c0 the layout stages refuse to run, and
# their outputs in C0_DIR are never replaced by a layout built from the netlist
ifeq ($(LEVEL),c0)
C0_REFUSED_STAGES = floorplan pdn taps scan place stitch repair dplace cts postcts groute droute final
$(C0_REFUSED_STAGES:%=$(FLOW_DIR)/stamps/%.inputs): FORCE
	@echo "FAIL: the C0 layout comes from the ECO on the B0 database, not from the $(basename $(@F)) stage"; exit 1
endif

$(FLOW_DIR)/scan.def: $(FLOW_DIR)/scan.odb ;
$(FLOW_DIR)/place.def $(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb ;
$(FLOW_DIR)/stitch.def $(FLOW_DIR)/stitch.v: $(FLOW_DIR)/stitch.odb ;
$(FLOW_DIR)/dplace.def $(FLOW_DIR)/dplace.v: $(FLOW_DIR)/dplace.odb ;
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.odb ;
$(FLOW_DIR)/postcts.def $(FLOW_DIR)/postcts.v: $(FLOW_DIR)/postcts.odb ;
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

# GDS: the routed DEF with the kit's cell layouts, merged by KLayout. The SRAM macros have no
# layout in the kit and stay empty cells, which sign-off takes as black boxes.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(FLOW_DIR)/final.def $@ --empty 'fake.*' 2>&1 | tee $(FLOW_DIR)/logs/gds.log

# Pictures of the placed and the routed block for the documents, drawn large and scaled down to one
# scale at every level, 600 px for A0's die height of 272.43 um
# The grade's pictures are doc/layout_1g.png and doc/placement_1g.png, the derivative's
# doc/layout_compact.png and doc/placement_compact.png, the wide derivative's doc/layout_wide.png and
# doc/placement_wide.png
PICTURE_SUFFIX = $(if $(filter 1g compact wide,$(LEVEL)),_$(LEVEL))
pictures: $(FLOW_DIR)/final.def $(FLOW_DIR)/dplace.def
	mkdir -p $(FLOW_DIR)/pictures
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/pictures/layout.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/logs/picture_layout.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/dplace.def PICTURE_PNG=$(FLOW_DIR)/pictures/placement.png PICTURE_ROUTING=0 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/logs/picture_placement.log 2>&1
	height=$$(awk '$$1 == "DIEAREA" { print int(600 * $$8 / 272430 + 0.5) }' $(FLOW_DIR)/final.def); \
	for picture in layout placement; do \
	  klayout -zz -rd source=$(FLOW_DIR)/pictures/$$picture.png -rd target=doc/$${picture}$(PICTURE_SUFFIX).png -rd height=$$height \
	    -r scripts/scale_picture.py || exit 1; \
	done

# Sign-off of the eight levels: A0 rebuilt to GDS with its own checks and sign-off run, then the B0
# ECO on that database with its own checks, its equivalence with A0 and its sign-off run, then the
# 1.0 GHz grade to GDS with its own checks and sign-off run, then the C0 ECO on the B0 database with
# its own checks, its equivalence with the patched RTL and its sign-off run, then the compact
# derivative to GDS with its spares, its own checks, the routed netlist's proof among them, and its
# sign-off run, the metal-only ECO E1 on the derivative's routed database with its own checks and
# sign-off run (tools/eco_e1.mk), the derivative's next base with gated SRAM clocks to GDS with
# its own checks and sign-off run, and the wide derivative to GDS with its own checks and sign-off run.
# The levels run in two streams side by side, A0, B0, C0 and the next base in one (each ECO needs the
# level before) and the grade, the derivative, E1 and the wide derivative in the other, each stream
# one level after the other. A sign-off run took about 25 minutes and up to about 15 GB here, so two fit beside each
# other. The patched sources are made first, since both streams read them. Once both streams have
# ended, the next base's power by group is reported against the derivative's and the wide
# derivative's against the next base's, and the wide derivative's netlist is compared with the next
# base's synthesis. A failure of any of these counts as a failed own check of its level.
# Every level runs even when one before it fails, and the target fails unless each level says
# SIGNOFF PASS and every own check passes. SIGNOFF_FLAGS passes --record or --release through.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-floorplan check-scan check-clock check-vt check-hold-buffers reset-sim
SIGNOFF_CHECK_VARS = CHECK_DEF=$(FLOW_DIR)/final.def SCAN_NETLIST=$(FLOW_DIR)/final.v \
  CHECKS_DEF=$(FLOW_DIR)/final.def CHECKS_NETLIST=$(FLOW_DIR)/final.v RESET_SIM_NETLIST=$(FLOW_DIR)/final.v \
  CHECKS_DIR=$(FLOW_DIR)/checks
# The compact derivative's routed netlist is also proved equal to the patched RTL
ifneq ($(filter compact lp wide,$(LEVEL)),)
SIGNOFF_CHECKS += equivalence
SIGNOFF_CHECK_VARS += EQUIV_NETLIST=$(FLOW_DIR)/final.v EQUIV_DIR=$(FLOW_DIR)/equivalence_final \
  EQUIV_LOG=$(FLOW_DIR)/logs/equivalence_final.log
endif
# The next base and the wide derivative also list their gated macro clock pins from the clock check
# of every corner
ifneq ($(filter lp wide,$(LEVEL)),)
SIGNOFF_CHECKS += gated-clock-pins
endif

# A level that runs A0's stages: its layout to GDS with its own checks, then its sign-off run, with
# $(1) the level's make command, $(2) its folder and $(3) its sign-off name
define level_signoff
rm -f $(2)/logs/signoff.log
$(1) final-checks
signoff run signoff/$(3).toml -j 4 --out build/signoff/$(3) $(SIGNOFF_FLAGS) 2>&1 | tee $(2)/logs/signoff.log
@if [ -s $(2)/logs/final_checks.failed ]; then echo "own checks failed:"; cat $(2)/logs/final_checks.failed; exit 1; fi
endef

# Constraints and taps of such a level on its placed design
define level_early
$(1) stitch
signoff run signoff/$(3).toml --early $(2)/stitch.def
endef

.PHONY: signoff-a0 signoff-b0 signoff-1g signoff-c0 signoff-compact

# Each own check runs even when an earlier one fails; the list of failures is read after sign-off.
final-checks: $(FLOW_DIR)/final.gds
	rm -f $(FLOW_DIR)/logs/final_checks.failed
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_CHECK_VARS) || echo $$check >> $(FLOW_DIR)/logs/final_checks.failed; \
	done

signoff-a0: final-checks
	signoff run signoff/oder_btq.toml -j 4 --out build/signoff/oder_btq $(SIGNOFF_FLAGS) 2>&1 | tee $(FLOW_DIR)/logs/signoff.log
	@if [ -s $(FLOW_DIR)/logs/final_checks.failed ]; then echo "own checks failed:"; cat $(FLOW_DIR)/logs/final_checks.failed; exit 1; fi

signoff-b0: b0-checks
	signoff run signoff/oder_btq_b0.toml -j 4 --out build/signoff/oder_btq_b0 $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_DIR)/logs/signoff.log
	@if [ -s $(ECO_DIR)/logs/final_checks.failed ]; then echo "own checks failed:"; cat $(ECO_DIR)/logs/final_checks.failed; exit 1; fi

signoff:
	@rm -f build/signoff/verdicts.txt $(FLOW_DIR)/logs/signoff.log $(ECO_DIR)/logs/signoff.log $(GRADE_DIR)/logs/signoff.log \
	  $(C0_DIR)/logs/signoff.log $(COMPACT_DIR)/logs/signoff.log $(E1_DIR)/logs/signoff.log $(LP_DIR)/logs/signoff.log \
	  $(WIDE_DIR)/logs/signoff.log
	$(MAKE) --no-print-directory c0-sources compact-sources e1-sources lp-sources
	mkdir -p build/signoff
	@status=0; \
	{ $(MAKE) --no-print-directory signoff-a0; $(MAKE) --no-print-directory signoff-b0; \
	  $(MAKE) --no-print-directory signoff-c0; $(MAKE) --no-print-directory signoff-lp; } > build/signoff/stream_a0.log 2>&1 & \
	stream_a0=$$!; \
	{ $(MAKE) --no-print-directory signoff-1g; $(MAKE) --no-print-directory signoff-compact; \
	  $(MAKE) --no-print-directory signoff-e1; $(MAKE) --no-print-directory signoff-wide; } > build/signoff/stream_1g.log 2>&1 & \
	stream_1g=$$!; \
	wait $$stream_a0; wait $$stream_1g; \
	cat build/signoff/stream_a0.log build/signoff/stream_1g.log; \
	$(MAKE) --no-print-directory power-groups-lp > build/signoff/power_groups_lp.log 2>&1 \
	  || echo power-groups-lp >> $(LP_DIR)/logs/final_checks.failed; \
	cat build/signoff/power_groups_lp.log; \
	$(MAKE) --no-print-directory power-groups-wide > build/signoff/power_groups_wide.log 2>&1 \
	  || echo power-groups-wide >> $(WIDE_DIR)/logs/final_checks.failed; \
	cat build/signoff/power_groups_wide.log; \
	$(MAKE) --no-print-directory wide-netlist > build/signoff/wide_netlist.log 2>&1 \
	  || echo wide-netlist >> $(WIDE_DIR)/logs/final_checks.failed; \
	cat build/signoff/wide_netlist.log; \
	for level in oder_btq:$(FLOW_DIR) oder_btq_b0:$(ECO_DIR) oder_btq_1g:$(GRADE_DIR) oder_btq_c0:$(C0_DIR) \
	  oder_btq_compact:$(COMPACT_DIR) oder_btq_compact_e1:$(E1_DIR) oder_btq_compact_lp:$(LP_DIR) \
	  oder_btq_wide:$(WIDE_DIR); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  verdict=$$(grep -o '^SIGNOFF [A-Z]*' $$folder/logs/signoff.log 2>/dev/null | tail -1); \
	  failed=$$(cat $$folder/logs/final_checks.failed 2>/dev/null | tr '\n' ' '); \
	  echo "$$name: $${verdict:-no verdict}; own checks: $${failed:-passed}" | tee -a build/signoff/verdicts.txt; \
	  [ "$$verdict" = "SIGNOFF PASS" ] && [ -z "$$failed" ] || status=1; \
	done; \
	exit $$status

# Clock insertion, skew and transition at every corner, on the extracted final layout
check-clock: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/clock
	status=0; for corner in $(CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(FLOW_DIR)/final.def CLOCK_SPEF=$(FLOW_DIR)/final.spef \
	    CLOCK_REPORT=$(FLOW_DIR)/clock/final_$$corner.txt \
	    openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl > $(FLOW_DIR)/logs/clock_$$corner.log 2>&1 \
	    || { status=1; grep 'cannot check' $(FLOW_DIR)/logs/clock_$$corner.log; }; \
	  sed -n '/^Clock tree at/,/^\(PASS\|FAIL\)$$/p' $(FLOW_DIR)/logs/clock_$$corner.log; \
	done; exit $$status

# Gated macro clock pins, counted by the level's settings (lp_macro_clock_pins). The count is read
# where a recipe uses it, so that a missing or unparsed line fails that target and no other.
MACRO_CLOCK_SETTINGS ?= flow/lp/settings.tcl
macro_clock_pins_found = $(shell sed -n 's/^set lp_macro_clock_pins \([0-9][0-9]*\) *$$/\1/p' $(MACRO_CLOCK_SETTINGS))
macro_clock_pins = $(if $(filter 1,$(words $(macro_clock_pins_found))),$(macro_clock_pins_found),$(error FAIL: no single lp_macro_clock_pins line in $(MACRO_CLOCK_SETTINGS)))

# The macro clock pins with their arrival at every corner, from the clock check's list of sinks, beside
# the gate and buffer in front of each. It fails unless every corner's report lists as many pins as
# the settings count.
GATED_PINS_REPORT ?= $(FLOW_DIR)/clock/gated_pins.txt
.PHONY: gated-clock-pins gated-clock-pins-bad
gated-clock-pins:
	@test -f $(FLOW_DIR)/reports/macro_clock_gates.txt || { echo "FAIL: missing $(FLOW_DIR)/reports/macro_clock_gates.txt"; exit 1; }
	for corner in $(CORNERS); do \
	  report=$(FLOW_DIR)/clock/final_$$corner.txt; \
	  test -f $$report || { echo "FAIL: missing $$report"; exit 1; }; \
	  awk -v corner=$$corner -v pins=$(macro_clock_pins) \
	    'NR == FNR { gsub(/\\/, ""); pin[$$1] = $$3 ", buffer " $$8; next } \
	    $$3 in pin { printf "%s %-48s %7.1f ps  gate %s\n", corner, $$3, $$2, pin[$$3]; found++ } \
	    END { if (found != pins) { printf "FAIL: %d of %d macro clock pins in the %s report\n", found, pins, corner; exit 1 } }' \
	    $(FLOW_DIR)/reports/macro_clock_gates.txt $$report || exit 1; \
	done | tee $(GATED_PINS_REPORT)

# The same list against settings that count one pin less, and against settings without the count.
# Both must fail, the first on the count of the first corner.
gated-clock-pins-bad:
	mkdir -p $(FLOW_DIR)/clock/bad
	grep -v '^set lp_macro_clock_pins ' $(MACRO_CLOCK_SETTINGS) > $(FLOW_DIR)/clock/bad/missing.tcl
	short=$$(($(macro_clock_pins) - 1)); \
	sed "s/^set lp_macro_clock_pins .*/set lp_macro_clock_pins $$short/" $(MACRO_CLOCK_SETTINGS) > $(FLOW_DIR)/clock/bad/short.tcl; \
	status=0; \
	for entry in "short:FAIL: $(macro_clock_pins) of $$short macro clock pins in the SS report" \
	  "missing:FAIL: no single lp_macro_clock_pins line in $(FLOW_DIR)/clock/bad/missing.tcl"; do \
	  case=$${entry%%:*}; fault=$${entry#*:}; \
	  $(MAKE) --no-print-directory gated-clock-pins MACRO_CLOCK_SETTINGS=$(FLOW_DIR)/clock/bad/$$case.tcl \
	    GATED_PINS_REPORT=$(FLOW_DIR)/clock/bad/$$case.txt > $(FLOW_DIR)/clock/bad/$$case.log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -qF "$$fault" $(FLOW_DIR)/clock/bad/$$case.log; then \
	    echo "gated-clock-pins-bad: $$case fails as it must: $$(grep -m1 -F "$$fault" $(FLOW_DIR)/clock/bad/$$case.log)"; \
	  else \
	    echo "gated-clock-pins-bad: $$case exits $$result without '$$fault', see $(FLOW_DIR)/clock/bad/$$case.log"; status=1; \
	  fi; \
	done; exit $$status

include tools/handoff.mk

FORCE:

# The 1.0 GHz grade, oder_btq_1g: the released RTL and outline at a 1000 ps core clock, built in its
# own folder (GRADE_DIR) by the same stages. `make grade-STAGE` runs any target above for it, such as
# grade-place, grade-gds, grade-equivalence or grade-final-checks.
GRADE_MAKE = $(MAKE) --no-print-directory LEVEL=1g FLOW_DIR=$(GRADE_DIR)

grade-%: FORCE
	$(GRADE_MAKE) $*

# Its description for sign-off is design.json at 1.0 ns, written by scripts/level_design.py
GRADE_DESIGN = designs/oder_btq_1g.json
.PHONY: grade-design early-1g

grade-design:
	python3 scripts/level_design.py $(GRADE_DESIGN) --period-ns 1.0 --check

# Constraints and taps of the grade on its placed design
early-1g:
	$(call level_early,$(GRADE_MAKE),$(GRADE_DIR),oder_btq_1g)

# The grade to GDS, its own checks and its sign-off run
signoff-1g: grade-design
	$(call level_signoff,$(GRADE_MAKE),$(GRADE_DIR),oder_btq_1g)

# Worst setup paths by class on one stage's database (PATHS_STAGE, place by default), with the port
# paths against the block's share of the period: make path-classes, or grade-path-classes
PATHS_STAGE ?= place
.PHONY: path-classes
path-classes: $(FLOW_DIR)/$(PATHS_STAGE).odb
	PATHS_STAGE=$(PATHS_STAGE) $(call STAGE_RUN,path_classes) 2>&1 | tee $(FLOW_DIR)/logs/path_classes_$(PATHS_STAGE).log

# Power without a workload at TT, and leakage at SS, of the final layout, for comparing levels
.PHONY: power-summary
power-summary: $(FLOW_DIR)/final.odb
	$(call STAGE_RUN,power_summary) 2>&1 | tee $(FLOW_DIR)/logs/power_summary.log

# The grade's own checks on bad inputs: a die 0.27 um taller than the released outline, and the
# committed description held to A0's period. Each check must fail and name the fault.
.PHONY: grade-checks-bad
grade-checks-bad:
	python3 scripts/check_floorplan.py $(GRADE_DIR)/final.def --start $(GRADE_DIR)/scan.def --settings flow/settings.tcl \
	  --tables $(NUM_TABLES) --outline-settings tests/cases/grade_outline_moved.tcl > build/grade_outline_bad.log 2>&1; \
	  status=$$?; cat build/grade_outline_bad.log; \
	  [ $$status -eq 1 ] && grep -q "not the released outline" build/grade_outline_bad.log
	python3 scripts/level_design.py $(GRADE_DESIGN) --period-ns 1.176 --check > build/grade_design_bad.log 2>&1; \
	  status=$$?; cat build/grade_design_bad.log; \
	  [ $$status -eq 1 ] && grep -q "differs from design.json" build/grade_design_bad.log
	@echo "PASS: both checks failed on their bad inputs"

# C0, the functional ECO on B0: the released RTL, testbench and reference model copied to C0_SRC
# with the patches of eco/ applied. The released files stay as they are.
C0_PATCHES = eco/c0_rtl.patch eco/c0_model.patch eco/c0_tb.patch
.PHONY: c0-sources

c0-sources: $(C0_SRC)/patched

$(C0_SRC)/patched: $(sort $(wildcard rtl/*.sv tb/* model/*.py)) $(C0_PATCHES)
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r rtl tb model $(C0_SRC)/
	for patch in $(C0_PATCHES); do \
	  patch -d $(C0_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The patched RTL comes from c0-sources
$(C0_RTL_FILES): $(C0_SRC)/patched ;

# E1, the metal-only ECO on the compact derivative: C0's patched sources copied to E1_SRC with the
# patches of E1 applied on top. C0's copy stays as it is.
E1_PATCHES = eco/e1_rtl.patch eco/e1_model.patch eco/e1_tb.patch
.PHONY: e1-sources

e1-sources: $(E1_SRC)/patched

$(E1_SRC)/patched: $(C0_SRC)/patched $(wildcard $(E1_PATCHES))
	rm -rf $(E1_SRC)
	mkdir -p $(E1_SRC)
	cp -r $(C0_SRC)/rtl $(C0_SRC)/tb $(C0_SRC)/model $(E1_SRC)/
	for patch in $(E1_PATCHES); do \
	  test -f $$patch || { echo "missing $$patch"; exit 1; }; \
	  patch -d $(E1_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(E1_RTL_FILES): $(E1_SRC)/patched ;

# Its description for sign-off is design.json with E1's patched sources, C0's run and the run of the
# new command register
E1_DESIGN = designs/oder_btq_compact_e1.json
E1_DESIGN_ARGS = --period-ns 1.176 --sources $(E1_SRC) --run +test=table_ctrl --run +test=age_cmd
.PHONY: e1-design

e1-design:
	python3 scripts/level_design.py $(E1_DESIGN) $(E1_DESIGN_ARGS) --check

# Its synthesis: A0's script and settings on the patched RTL, in C0_DIR (make c0-synth, or make
# LEVEL=c0 synth). The other levels reach the netlist through a make of its own, so that the ECO rules
# can name it.
C0_MAKE = $(MAKE) --no-print-directory LEVEL=c0 FLOW_DIR=$(C0_DIR)
.PHONY: c0-synth c0-design c0-design-bad c0-equivalence-rtl early-c0

c0-synth: $(C0_DIR)/synth/synth.v

ifneq ($(LEVEL),c0)
$(C0_DIR)/synth/synth.v: FORCE
	$(C0_MAKE) synth
endif

# Its description for sign-off is design.json with the patched sources and the run of the new register
C0_DESIGN = designs/oder_btq_c0.json
C0_DESIGN_ARGS = --period-ns 1.176 --sources $(C0_SRC) --run +test=table_ctrl

c0-design:
	python3 scripts/level_design.py $(C0_DESIGN) $(C0_DESIGN_ARGS) --check

# The same check on a copy of the description whose bench top is the released one. It must fail.
c0-design-bad:
	mkdir -p $(C0_DIR)/design_bad
	sed 's#"$(C0_SRC)/tb/tb_oder_btq.sv"#"tb/tb_oder_btq.sv"#' $(C0_DESIGN) > $(C0_DIR)/design_bad/oder_btq_c0.json
	! cmp -s $(C0_DESIGN) $(C0_DIR)/design_bad/oder_btq_c0.json
	python3 scripts/level_design.py $(C0_DIR)/design_bad/oder_btq_c0.json $(C0_DESIGN_ARGS) --check \
	  > $(C0_DIR)/design_bad/check.log 2>&1; \
	  status=$$?; cat $(C0_DIR)/design_bad/check.log; \
	  [ $$status -eq 1 ] && grep -q "differs from design.json" $(C0_DIR)/design_bad/check.log
	@echo "PASS: the check failed on the released bench top"

# The patched synthesis netlist proved equal to the patched RTL
c0-equivalence-rtl:
	$(C0_MAKE) equivalence EQUIV_NETLIST=$(C0_DIR)/synth/synth.v EQUIV_DIR=$(C0_DIR)/equivalence_rtl \
	  EQUIV_LOG=$(C0_DIR)/logs/equivalence_rtl.log

# Constraints of C0 on its synthesized netlist, since CI does not run the ECO
early-c0: $(C0_DIR)/synth/synth.v
	signoff run signoff/oder_btq_c0.toml --early $(C0_DIR)/synth/synth.v

# The C0 ECO, its own checks and its sign-off run. The checks run even when one fails, and their
# failures are read after sign-off, as at the other levels.
signoff-c0: c0-design c0-sources $(C0_DIR)/synth/synth.v c0
	rm -f $(C0_DIR)/logs/signoff.log
	$(MAKE) --no-print-directory c0-checks || [ -s $(C0_DIR)/logs/final_checks.failed ] \
	  || echo c0-checks >> $(C0_DIR)/logs/final_checks.failed
	signoff run signoff/oder_btq_c0.toml -j 4 --out build/signoff/oder_btq_c0 $(SIGNOFF_FLAGS) 2>&1 | tee $(C0_DIR)/logs/signoff.log
	@if [ -s $(C0_DIR)/logs/final_checks.failed ]; then echo "own checks failed:"; cat $(C0_DIR)/logs/final_checks.failed; exit 1; fi

# The placed cells of a routed layout in $(1), with the cells that $(2) lists outlined in red, drawn
# into $(3) at the scale of the other pictures (600 px for A0's die height)
define marked_picture
PICTURE_DEF=$(1)/final.def PICTURE_PNG=$(1)/pictures/layout.png PICTURE_ROUTING=0 \
  PICTURE_MARK=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init scripts/layout_picture.tcl > $(1)/logs/picture_layout.log 2>&1 \
  || { tail -5 $(1)/logs/picture_layout.log; exit 1; }
klayout -zz -rd source=$(1)/pictures/layout.png -rd marks=$(1)/pictures/layout.png.marks \
  -rd target=$(1)/pictures/layout_marked.png -r scripts/mark_picture.py
height=$$(awk '$$1 == "DIEAREA" { print int(600 * $$8 / 272430 + 0.5) }' $(1)/final.def); \
  klayout -zz -rd source=$(1)/pictures/layout_marked.png -rd target=$(3) -rd height=$$height -r scripts/scale_picture.py
endef

# C0's picture for the documents: the placed cells of the routed C0 layout, with every cell that the
# ECO added (logic, bar gates, registers and repair buffers) outlined in red
.PHONY: c0-picture
c0-picture: $(C0_DIR)/final.def
	mkdir -p $(C0_DIR)/pictures
	awk '$$1 == "added" {print $$2}' $(C0_DIR)/reports/eco_c0_changes.txt > $(C0_DIR)/pictures/added.txt
	$(call marked_picture,$(C0_DIR),$(C0_DIR)/pictures/added.txt,doc/layout_c0.png)

# The compact derivative, oder_btq_compact: C0's function (its patched RTL and synthesis) laid out from
# the netlist to GDS in a die at 68% starting utilization, by A0's stage scripts with the derivative's
# settings (flow/compact/), in its own folder (COMPACT_DIR). `make compact-STAGE` runs any target
# above for it, such as compact-place, compact-gds or compact-final-checks.
COMPACT_MAKE = $(MAKE) --no-print-directory LEVEL=compact FLOW_DIR=$(COMPACT_DIR)

compact-%: FORCE
	$(COMPACT_MAKE) $*

# Its synthesis is its own: A0's script on a copy of C0's patched RTL in which the nets where the
# metal-only ECO E1 inserts its gates are kept (eco/compact_keep.patch), so that each is one net of
# the netlist. The netlist is still proved against C0's patched RTL.
COMPACT_SRC = build/compact_src
COMPACT_RTL_FILES = $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
.PHONY: compact-sources

compact-sources: $(COMPACT_SRC)/patched

$(COMPACT_SRC)/patched: $(C0_SRC)/patched eco/compact_keep.patch
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(C0_SRC)/rtl $(COMPACT_SRC)/
	patch -d $(COMPACT_SRC) -p1 --forward --batch --no-backup-if-mismatch < eco/compact_keep.patch
	touch $@

$(COMPACT_RTL_FILES): $(COMPACT_SRC)/patched ;

# Constraints and taps of the derivative on its placed design
.PHONY: early-compact compact-checks-bad compact-regions

early-compact:
	$(call level_early,$(COMPACT_MAKE),$(COMPACT_DIR),oder_btq_compact)

# The derivative to GDS, its own checks and its sign-off run. Its description is C0's.
signoff-compact: c0-design c0-sources
	$(call level_signoff,$(COMPACT_MAKE),$(COMPACT_DIR),oder_btq_compact)

# Power by group from a sign-off run: the derivative's with the RTL duty of its macro clock pins, and
# the next base's against the derivative's, with its gated pins' activity against that duty. Both
# read the sign-off folders as they stand, and a missing report fails them.
.PHONY: power-groups power-groups-lp power-groups-wide
power-groups: macro-duty
	python3 scripts/power_groups.py build/signoff/oder_btq_compact --duty $(POWER_STUDY_DIR)/duty_e1/duty.csv \
	  | tee $(POWER_STUDY_DIR)/groups_compact.txt

power-groups-lp: macro-duty
	python3 scripts/power_groups.py build/signoff/oder_btq_compact_lp --baseline build/signoff/oder_btq_compact \
	  --duty $(POWER_STUDY_DIR)/duty_e1/duty.csv | tee $(POWER_STUDY_DIR)/groups_lp.txt

power-groups-wide: macro-duty
	python3 scripts/power_groups.py build/signoff/oder_btq_wide --baseline build/signoff/oder_btq_compact_lp \
	  --duty $(POWER_STUDY_DIR)/duty_e1/duty.csv | tee $(POWER_STUDY_DIR)/groups_wide.txt

# Placed-cell density of each floorplan region (lane channels, queue channel, north-east, the gap over
# the west column, beside the queue) on one stage's DEF (REGIONS_STAGE, dplace by default)
REGIONS_STAGE ?= dplace
compact-regions: $(COMPACT_DIR)/$(REGIONS_STAGE).def
	mkdir -p $(COMPACT_DIR)/reports
	python3 scripts/region_density.py $< --csv $(COMPACT_DIR)/reports/regions_$(REGIONS_STAGE).csv \
	  | tee $(COMPACT_DIR)/reports/regions_$(REGIONS_STAGE).txt

# The floorplan check on the derivative's placed design with settings that aim at 66%. It must fail
# and name the target.
compact-checks-bad:
	mkdir -p $(COMPACT_DIR)/checks_bad
	$(COMPACT_MAKE) check-floorplan CHECK_DEF=$(COMPACT_DIR)/stitch.def COMPACT_SETTINGS=tests/cases/compact_utilization_66.tcl \
	  > $(COMPACT_DIR)/checks_bad/floorplan.log 2>&1; \
	  status=$$?; cat $(COMPACT_DIR)/checks_bad/floorplan.log; \
	  [ $$status -ne 0 ] && grep -q "aim at 0.66 starting utilization, not 0.68" $(COMPACT_DIR)/checks_bad/floorplan.log
	@echo "PASS: the floorplan check failed on settings that aim at 66%"

# The derivative's next base, oder_btq_compact_lp: E1's patched sources with the macro clock gates of
# eco/lp_rtl.patch on top, copied to LP_SRC, synthesized with A0's script and laid out by the
# derivative's stages with the level's settings and steps (flow/lp/), in its own folder (LP_DIR).
# `make lp-STAGE` runs any target above for it, such as lp-place, lp-gds or lp-final-checks.
LP_MAKE = $(MAKE) --no-print-directory LEVEL=lp FLOW_DIR=$(LP_DIR)
LP_PATCHES = eco/lp_rtl.patch
.PHONY: lp-sources lp-design early-lp signoff-lp

lp-%: FORCE
	$(LP_MAKE) $*

lp-sources: $(LP_SRC)/patched

$(LP_SRC)/patched: $(E1_SRC)/patched $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(E1_SRC)/rtl $(E1_SRC)/tb $(E1_SRC)/model $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(LP_RTL_FILES): $(LP_SRC)/patched ;

# Its description for sign-off is E1's with the level's sources
LP_DESIGN = designs/oder_btq_compact_lp.json
LP_DESIGN_ARGS = --period-ns 1.176 --sources $(LP_SRC) --run +test=table_ctrl --run +test=age_cmd

lp-design:
	python3 scripts/level_design.py $(LP_DESIGN) $(LP_DESIGN_ARGS) --check

# Constraints and taps of the level on its placed design
early-lp:
	$(call level_early,$(LP_MAKE),$(LP_DIR),oder_btq_compact_lp)

# The level to GDS, its own checks and its sign-off run
signoff-lp: lp-design lp-sources
	$(call level_signoff,$(LP_MAKE),$(LP_DIR),oder_btq_compact_lp)

# The wide derivative, oder_btq_wide: the next base's sources and synthesis, laid out by the next
# base's stages in an outline twice as wide as tall, with the outline steps that its settings name
# (flow/wide/), in its own folder (WIDE_DIR). `make wide-STAGE` runs any target above for it.
WIDE_MAKE = $(MAKE) --no-print-directory LEVEL=wide FLOW_DIR=$(WIDE_DIR)
.PHONY: wide-netlist wide-design early-wide signoff-wide

wide-%: FORCE
	$(WIDE_MAKE) $*

# Its netlist must be the next base's synthesis, byte for byte
wide-netlist: lp-sources
	$(LP_MAKE) synth
	$(WIDE_MAKE) synth
	cmp $(LP_DIR)/synth/synth.v $(WIDE_DIR)/synth/synth.v
	@echo "PASS: $(WIDE_DIR)/synth/synth.v equals the next base's synthesis"

# Its description for sign-off is the next base's with the level's name
WIDE_DESIGN = designs/oder_btq_wide.json

wide-design:
	python3 scripts/level_design.py $(WIDE_DESIGN) $(LP_DESIGN_ARGS) --check

early-wide:
	$(call level_early,$(WIDE_MAKE),$(WIDE_DIR),oder_btq_wide)

signoff-wide: wide-design lp-sources
	$(call level_signoff,$(WIDE_MAKE),$(WIDE_DIR),oder_btq_wide)

# The floorplan check on two bad copies of the level's placed design: queue word 2 moved 0.048 um east,
# off its track phase, and test_mode moved to the east edge. Each must fail and name its fault.
WIDE_BAD_DIR = $(WIDE_DIR)/checks_bad
.PHONY: wide-floorplan-bad wide-regions

wide-floorplan-bad: $(WIDE_DIR)/stitch.def
	mkdir -p $(WIDE_BAD_DIR)
	python3 tests/cases/wide_floorplan_bad.py moved-macro $< $(WIDE_BAD_DIR)/moved_macro.def --name 'u_mdq.u_word\[2\].u_macro'
	python3 tests/cases/wide_floorplan_bad.py east-pin $< $(WIDE_BAD_DIR)/east_pin.def --name test_mode
	status=0; \
	for entry in moved_macro:'(queue word 2, .* has phase ' east_pin:'pin test_mode is on the east edge'; do \
	  case=$${entry%%:*}; fault=$${entry#*:}; \
	  $(WIDE_MAKE) check-floorplan CHECK_DEF=$(WIDE_BAD_DIR)/$$case.def > $(WIDE_BAD_DIR)/$$case.log 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "$$fault" $(WIDE_BAD_DIR)/$$case.log; then \
	    echo "wide-floorplan-bad: $$case fails as it must: $$(grep -m1 "$$fault" $(WIDE_BAD_DIR)/$$case.log)"; \
	  else \
	    echo "wide-floorplan-bad: $$case exits $$result without naming '$$fault', see $(WIDE_BAD_DIR)/$$case.log"; status=1; \
	  fi; \
	done; exit $$status
	@echo "PASS: the floorplan check failed on a queue word off its track phase and on a pin on the east edge"

# Placed-cell density of each region of the wide floorplan (lane channels, queue channel, north strip,
# above the queue column and above the base tile) on one stage's DEF (REGIONS_STAGE, dplace by default)
wide-regions: $(WIDE_DIR)/$(REGIONS_STAGE).def
	mkdir -p $(WIDE_DIR)/reports
	python3 scripts/region_density.py $< --arrangement wide --settings flow/wide/settings.tcl \
	  --csv $(WIDE_DIR)/reports/regions_$(REGIONS_STAGE).csv | tee $(WIDE_DIR)/reports/regions_$(REGIONS_STAGE).txt

# The placed cells of the wide derivative's routed layout with its regions outlined and named, at
# twice the scale of the other pictures, for the release record
.PHONY: wide-regions-picture
wide-regions-picture: $(WIDE_DIR)/final.def
	mkdir -p $(WIDE_DIR)/pictures $(WIDE_DIR)/reports
	python3 scripts/region_density.py $< --arrangement wide --settings flow/wide/settings.tcl \
	  --marks $(WIDE_DIR)/pictures/regions.marks > $(WIDE_DIR)/reports/regions_final.txt \
	  || { cat $(WIDE_DIR)/reports/regions_final.txt; exit 1; }
	PICTURE_DEF=$< PICTURE_PNG=$(WIDE_DIR)/pictures/regions.png PICTURE_ROUTING=0 PICTURE_DIE=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(WIDE_DIR)/logs/picture_regions.log 2>&1 \
	  || { tail -5 $(WIDE_DIR)/logs/picture_regions.log; exit 1; }
	klayout -zz -rd source=$(WIDE_DIR)/pictures/regions.png -rd marks=$(WIDE_DIR)/pictures/regions.marks \
	  -rd target=$(WIDE_DIR)/pictures/regions_marked.png -r scripts/mark_picture.py
	height=$$(awk '$$1 == "DIEAREA" { print int(1200 * $$8 / 272430 + 0.5) }' $<); \
	  klayout -zz -rd source=$(WIDE_DIR)/pictures/regions_marked.png -rd target=doc/layout_wide_regions.png -rd height=$$height \
	  -r scripts/scale_picture.py

# E1's picture for the documents: the placed cells of the routed layout at the derivative's scale, with every spare cell
# that E1 uses outlined in red
.PHONY: e1-picture
e1-picture: $(E1_DIR)/final.def
	mkdir -p $(E1_DIR)/pictures
	sed -n 's/^  [^ ]* [a-z]* -> \(spare_c[0-9]*_[a-z]*[0-9]*\) .*/\1/p' \
	  $(E1_DIR)/reports/spares_used.txt > $(E1_DIR)/pictures/used.txt
	test -s $(E1_DIR)/pictures/used.txt
	$(call marked_picture,$(E1_DIR),$(E1_DIR)/pictures/used.txt,doc/layout_e1.png)

# The next base's picture: placed cells at the derivative's scale, with the macro clock gates and
# their buffers outlined
.PHONY: lp-picture
lp-picture: $(LP_DIR)/final.def
	mkdir -p $(LP_DIR)/pictures
	awk '$$2 == "gate" && $$7 == "buffer" { print $$3; print $$8 }' $(LP_DIR)/reports/macro_clock_gates.txt \
	  > $(LP_DIR)/pictures/gates.txt
	test $$(wc -l < $(LP_DIR)/pictures/gates.txt) -eq $$((2 * $(macro_clock_pins))) \
	  || { echo "FAIL: $(LP_DIR)/pictures/gates.txt does not list a gate and a buffer for each of $(macro_clock_pins) pins"; exit 1; }
	$(call marked_picture,$(LP_DIR),$(LP_DIR)/pictures/gates.txt,doc/layout_lp.png)

# The first global route of a level again, on its post-tree database with the stage's settings, with
# the overflowing gcell edges of every extra round in build/.../overflow (make lp-groute-overflow)
OVERFLOW_SETTINGS = $(if $(filter compact lp wide,$(LEVEL)),flow/compact/settings.tcl)$(if $(filter lp wide,$(LEVEL)), flow/lp/settings.tcl)
OVERFLOW_SDC = $(if $(filter compact lp wide,$(LEVEL)),constraints/flow_b0.sdc,constraints/flow.sdc)
.PHONY: groute-overflow
groute-overflow: $(FLOW_DIR)/postcts.odb
	rm -rf $(FLOW_DIR)/overflow
	mkdir -p $(FLOW_DIR)/overflow
	OVERFLOW_DB=$< OVERFLOW_SETTINGS="$(OVERFLOW_SETTINGS)" OVERFLOW_SDC=$(OVERFLOW_SDC) \
	  OVERFLOW_REPORT=$(FLOW_DIR)/overflow/groute.rpt $(PNR) -exit -threads 4 scripts/groute_overflow.tcl \
	  > $(FLOW_DIR)/logs/groute_overflow.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/groute_overflow.log; exit 1; }
	grep -E "GRT-9038|groute_overflow:" $(FLOW_DIR)/logs/groute_overflow.log

# Congestion map of the global routes of any level (make congestion-map, or compact-congestion-map):
# the fill of every gcell on the horizontal and the vertical layers, with the macros outlined. The
# rails and pins fill M2 and M3 nearly everywhere, and the router counts the macros' own grid over
# them as used, so the picture draws M4 to M7 beside the macros, and the report counts every layer
# everywhere.
CONGESTION_LAYERS = M4 M5 M6 M7
.PHONY: congestion-map congestion-map-bad
congestion-map: $(FLOW_DIR)/groute.odb
	mkdir -p $(FLOW_DIR)/pictures $(FLOW_DIR)/reports
	CONGESTION_DB=$< CONGESTION_CSV=$(FLOW_DIR)/reports/congestion.csv $(PNR) -exit scripts/congestion_map.tcl \
	  > $(FLOW_DIR)/logs/congestion_map.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py $(FLOW_DIR)/reports/congestion.csv $(FLOW_DIR)/pictures/congestion_all.png \
	  | tee $(FLOW_DIR)/reports/congestion.txt
	python3 scripts/congestion_map.py $(FLOW_DIR)/reports/congestion.csv $(FLOW_DIR)/pictures/congestion.png \
	  --layers $(CONGESTION_LAYERS) --over-macros > $(FLOW_DIR)/reports/congestion_upper.txt

# The map of a database before global routing. It must fail, since there is no gcell grid.
congestion-map-bad: $(FLOW_DIR)/place.odb
	mkdir -p $(FLOW_DIR)/logs
	CONGESTION_DB=$< CONGESTION_CSV=$(FLOW_DIR)/reports/congestion_bad.csv $(PNR) -exit scripts/congestion_map.tcl \
	  > $(FLOW_DIR)/logs/congestion_map_bad.log 2>&1; status=$$?; tail -2 $(FLOW_DIR)/logs/congestion_map_bad.log; \
	  [ $$status -ne 0 ] && grep -q "has no gcell grid" $(FLOW_DIR)/logs/congestion_map_bad.log
	@echo "PASS: the map failed on a database before global routing"

# Metal-only check of E1 against the derivative's routed database: every instance, the rows, pins and
# outline equal in the DEF, every GDS layer below M1 equal by XOR, the changed metal and via layers
# counted as masks. The checks read the layouts as they stand and rebuild nothing, and a missing
# file fails them. Each run of the check takes 4 threads, so run these targets one at a time.
METAL_ONLY_DIR = build/metal_only
METAL_ONLY_BASE ?= $(COMPACT_DIR)
METAL_ONLY_ECO ?= build/flow_e1
METAL_ONLY_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_ONLY_CHECK = $(METAL_ONLY_PYTHON) scripts/check_metal_only.py --threads 4
metal_only_inputs = --base-def $(1)/final.def --eco-def $(2)/final.def --base-gds $(1)/final.gds --eco-gds $(2)/final.gds

# The abstracts are compared once both are named, e.g.
# METAL_ONLY_BASE_LEF=build/handoff/oder_btq_compact/oder_btq.lef METAL_ONLY_ECO_LEF=<E1's hand-off>/oder_btq.lef
METAL_ONLY_BASE_LEF ?=
METAL_ONLY_ECO_LEF ?=
METAL_ONLY_ABSTRACTS = $(if $(METAL_ONLY_BASE_LEF)$(METAL_ONLY_ECO_LEF),--base-lef $(METAL_ONLY_BASE_LEF) --eco-lef $(METAL_ONLY_ECO_LEF))

.PHONY: metal-only metal-only-base metal-only-good metal-only-bad

metal-only:
	mkdir -p $(METAL_ONLY_DIR)
	$(METAL_ONLY_CHECK) $(call metal_only_inputs,$(METAL_ONLY_BASE),$(METAL_ONLY_ECO)) $(METAL_ONLY_ABSTRACTS) \
	  2>&1 | tee $(METAL_ONLY_DIR)/e1.log

# CI has no routed derivative, so there the bad cases start from its placed and stitched DEF and a GDS
# merged from it (make metal-only-bad METAL_ONLY_BASE=build/metal_only/placed)
.PHONY: metal-only-placed
metal-only-placed: $(COMPACT_DIR)/stitch.def
	mkdir -p $(METAL_ONLY_DIR)/placed
	cp $(COMPACT_DIR)/stitch.def $(METAL_ONLY_DIR)/placed/final.def
	$(GDS_PYTHON) scripts/merge_gds.py $(METAL_ONLY_DIR)/placed/final.def $(METAL_ONLY_DIR)/placed/final.gds --empty 'fake.*' \
	  > $(METAL_ONLY_DIR)/placed/gds.log 2>&1 || { tail -5 $(METAL_ONLY_DIR)/placed/gds.log; exit 1; }

# The cases are made from a copy of the base, so that a layout rebuilt meanwhile cannot mix into them
metal-only-base:
	rm -rf $(METAL_ONLY_DIR)/base
	mkdir -p $(METAL_ONLY_DIR)/base
	cp $(METAL_ONLY_BASE)/final.def $(METAL_ONLY_BASE)/final.gds $(METAL_ONLY_DIR)/base/

# The base against itself passes with no mask, and one M4 wire taken out passes with M4 as the one mask
metal-only-good: metal-only-base
	$(METAL_ONLY_CHECK) $(call metal_only_inputs,$(METAL_ONLY_DIR)/base,$(METAL_ONLY_DIR)/base) \
	  2>&1 | tee $(METAL_ONLY_DIR)/self.log
	grep -q "mask count 0$$" $(METAL_ONLY_DIR)/self.log
	python3 tests/cases/metal_only_rerouted_net.py $(METAL_ONLY_DIR)/base $(METAL_ONLY_DIR)/rerouted_net
	$(METAL_ONLY_PYTHON) scripts/merge_gds.py $(METAL_ONLY_DIR)/rerouted_net/final.def \
	  $(METAL_ONLY_DIR)/rerouted_net/final.gds --empty 'fake.*' > $(METAL_ONLY_DIR)/rerouted_net/gds.log
	$(METAL_ONLY_CHECK) $(call metal_only_inputs,$(METAL_ONLY_DIR)/base,$(METAL_ONLY_DIR)/rerouted_net) \
	  2>&1 | tee $(METAL_ONLY_DIR)/rerouted_net.log
	grep -q "mask count 1 (M4)$$" $(METAL_ONLY_DIR)/rerouted_net.log
	@echo "PASS: the check passed on the base itself and on a rerouted net, with M4 counted"

# Each bad case must fail with exit status 1 and name its fault
metal-only-bad: metal-only-base
	$(METAL_ONLY_PYTHON) tests/cases/metal_only_moved_cell.py $(METAL_ONLY_DIR)/base $(METAL_ONLY_DIR)/moved_cell
	$(METAL_ONLY_PYTHON) tests/cases/metal_only_resized_cell.py $(METAL_ONLY_DIR)/base $(METAL_ONLY_DIR)/resized_cell
	$(METAL_ONLY_PYTHON) tests/cases/metal_only_base_shape.py $(METAL_ONLY_DIR)/base $(METAL_ONLY_DIR)/base_shape
	status=0; \
	for entry in moved_cell:'DIFF moved: ' resized_cell:'DIFF resized: .* INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R' \
	  base_shape:'DIFF below M1: layer 7/0 Gate'; do \
	  case=$${entry%%:*}; fault=$${entry#*:}; \
	  $(METAL_ONLY_CHECK) $(call metal_only_inputs,$(METAL_ONLY_DIR)/base,$(METAL_ONLY_DIR)/$$case) \
	    > $(METAL_ONLY_DIR)/$$case.log 2>&1; result=$$?; \
	  if [ $$result -eq 1 ] && grep -q "$$fault" $(METAL_ONLY_DIR)/$$case.log; then \
	    echo "metal-only-bad: $$case fails as it must: $$(grep -m1 "$$fault" $(METAL_ONLY_DIR)/$$case.log)"; \
	  else \
	    echo "metal-only-bad: $$case exits $$result without naming '$$fault', see $(METAL_ONLY_DIR)/$$case.log"; status=1; \
	  fi; \
	done; exit $$status
	@echo "PASS: the check failed on a moved cell, a resized cell and a changed gate shape"

# The spare checks on a copy of the derivative's routed netlist in which one spare flop has its clock on
# a clock net. Three spare clusters are added first when the netlist has none. The scan check and the
# reset simulation must each fail and name that flop and pin.
SPARE_CHECKS_DIR = build/spare_checks
SPARE_BASE_NETLIST ?= $(COMPACT_DIR)/final.v
SPARE_BASE_CHAINS ?= $(COMPACT_DIR)/reports/scan_chains.txt
SPARE_BAD_FLOP ?= spare_c002_flop0
.PHONY: spare-checks-bad

spare-checks-bad:
	mkdir -p $(SPARE_CHECKS_DIR)
	python3 tests/cases/spare_netlist.py clusters $(SPARE_BASE_NETLIST) $(SPARE_CHECKS_DIR)/spares.v --clusters 3
	python3 tests/cases/spare_netlist.py clock-on-signal $(SPARE_CHECKS_DIR)/spares.v $(SPARE_CHECKS_DIR)/bad_clock.v \
	  --flop $(SPARE_BAD_FLOP)
	python3 scripts/check_scan_shift.py $(SPARE_CHECKS_DIR)/bad_clock.v --chains $(SPARE_BASE_CHAINS) \
	  --models $(wildcard sim/models/*.v) --work $(SPARE_CHECKS_DIR)/scan_bad --simulator "$(SCAN_SHIFT_SIM)" \
	  > $(SPARE_CHECKS_DIR)/scan_bad.log 2>&1; \
	  status=$$?; cat $(SPARE_CHECKS_DIR)/scan_bad.log; \
	  [ $$status -eq 1 ] && grep -q "MISS $(SPARE_BAD_FLOP) pin CLK is on" $(SPARE_CHECKS_DIR)/scan_bad.log
	$(COMPACT_MAKE) reset-sim RESET_SIM_NETLIST=$(SPARE_CHECKS_DIR)/bad_clock.v CHECKS_DIR=$(SPARE_CHECKS_DIR)/checks_bad \
	  > $(SPARE_CHECKS_DIR)/reset_bad.log 2>&1; \
	  status=$$?; cat $(SPARE_CHECKS_DIR)/reset_bad.log; \
	  [ $$status -ne 0 ] && grep -q "MISS $(SPARE_BAD_FLOP) pin CLK is on" $(SPARE_CHECKS_DIR)/reset_bad.log
	@echo "PASS: the scan check and the reset simulation failed on $(SPARE_BAD_FLOP) with its clock on a clock net"

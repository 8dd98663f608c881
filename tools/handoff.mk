# Hand-off views of the routed block for chip integration, one folder a level
#
# B0, the 1.0 GHz grade, C0, the compact derivative, E1, the derivative's next base and the wide
# derivative each replace A0 in the core, so the views of every level name the cell oder_btq and only
# the folder tells them apart. Each level is made by a make of its own, with HANDOFF_LEVEL choosing
# its layout and modes, one after the other.

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_DESIGN = oder_btq
HANDOFF_LEVEL ?= a0

ifeq ($(HANDOFF_LEVEL),a0)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq
HANDOFF_LAYOUT = $(FLOW_DIR)
HANDOFF_MODE_SUFFIX =
else ifeq ($(HANDOFF_LEVEL),b0)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq_b0
HANDOFF_LAYOUT = $(ECO_DIR)
HANDOFF_MODE_SUFFIX = _b0
else ifeq ($(HANDOFF_LEVEL),1g)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq_1g
HANDOFF_LAYOUT = $(GRADE_DIR)
HANDOFF_MODE_SUFFIX = _1g
else ifeq ($(HANDOFF_LEVEL),c0)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq_c0
HANDOFF_LAYOUT = $(C0_DIR)
HANDOFF_MODE_SUFFIX = _b0
else ifeq ($(HANDOFF_LEVEL),compact)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq_compact
HANDOFF_LAYOUT = $(COMPACT_DIR)
HANDOFF_MODE_SUFFIX = _b0
else ifeq ($(HANDOFF_LEVEL),e1)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq_compact_e1
HANDOFF_LAYOUT = $(E1_DIR)
HANDOFF_MODE_SUFFIX = _b0
else ifeq ($(HANDOFF_LEVEL),lp)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq_compact_lp
HANDOFF_LAYOUT = $(LP_DIR)
HANDOFF_MODE_SUFFIX = _b0
else ifeq ($(HANDOFF_LEVEL),wide)
HANDOFF_FOLDER = $(HANDOFF_DIR)/oder_btq_wide
HANDOFF_LAYOUT = $(WIDE_DIR)
HANDOFF_MODE_SUFFIX = _b0
else
$(error HANDOFF_LEVEL is $(HANDOFF_LEVEL), not a0, b0, 1g, c0, compact, e1, lp or wide)
endif

HANDOFF_PNR = FLOW_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_FOLDER) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  $(PNR) -exit flow/handoff.tcl
HANDOFF_INPUTS = flow/handoff.tcl $(COMMON) $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef
HANDOFF_VIEWS = $(addprefix $(HANDOFF_FOLDER)/$(HANDOFF_DESIGN),.gds .lef .v _pins.csv _func.sdc _shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff handoff-a0 handoff-b0 handoff-1g handoff-c0 handoff-compact handoff-e1 handoff-lp handoff-wide \
  handoff-level handoff-frozen handoff-frozen-bad handoff-wide-plan handoff-wide-bad

handoff:
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=a0
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=b0
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=1g
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=c0
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=compact
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=e1
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=lp
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=wide
	$(MAKE) --no-print-directory handoff-frozen
	$(MAKE) --no-print-directory handoff-wide-plan

handoff-a0 handoff-b0 handoff-1g handoff-c0 handoff-compact handoff-e1 handoff-lp handoff-wide: handoff-%:
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=$*

handoff-level: $(HANDOFF_FOLDER)/logs/check.log

$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN).gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN).v: $(HANDOFF_LAYOUT)/final.v
	mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules are one set for every corner, so each corner gets the routed SPEF.
$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN)_%.spef: $(HANDOFF_LAYOUT)/final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN)_pins.csv: $(HANDOFF_LAYOUT)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< $@

$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN).lef: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_FOLDER)/logs
	HANDOFF_STEP=abstract $(HANDOFF_PNR) 2>&1 | tee $(HANDOFF_FOLDER)/logs/abstract.log

# Each mode from the level's own SDC: constraints/func.sdc for A0, func_b0.sdc for B0 and C0, which adds
# no port, and func_1g.sdc for the grade
$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN)_func.sdc $(HANDOFF_FOLDER)/$(HANDOFF_DESIGN)_shift.sdc: \
  $(HANDOFF_FOLDER)/$(HANDOFF_DESIGN)_%.sdc: constraints/%$(HANDOFF_MODE_SUFFIX).sdc $(HANDOFF_INPUTS) $(CONSTRAINTS)
	mkdir -p $(HANDOFF_FOLDER)/logs
	HANDOFF_STEP=constraints HANDOFF_MODE=$* HANDOFF_SDC=$< $(HANDOFF_PNR) 2>&1 | tee $(HANDOFF_FOLDER)/logs/sdc_$*.log

# One corner a session: with several loaded, each model would take the slow clock-to-output.
$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_FOLDER)/$(HANDOFF_DESIGN)_func.sdc
	mkdir -p $(HANDOFF_FOLDER)/logs
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(HANDOFF_PNR) 2>&1 | tee $(HANDOFF_FOLDER)/logs/model_$*.log

# Each view read back once: the abstract beside the technology LEF, every model, the pin order
$(HANDOFF_FOLDER)/logs/check.log: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)/final.def flow/handoff.tcl
	mkdir -p $(@D)
	HANDOFF_STEP=check FLOW_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_FOLDER) \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff.tcl 2>&1 | tee $@

# B0 and the grade keep A0's pins and outline, so their pin order and abstract must equal A0's, and C0
# keeps B0's. The compact derivative keeps A0's tile arrangement in its smaller die, so each of its
# pins must stand on A0's edge at A0's place in the order along it, and E1, in metal alone, keeps the
# derivative's pins and abstract, as its next base does in the derivative's die. Both targets read the
# views as they stand and rebuild nothing, and a missing view fails them.
HANDOFF_A0 = $(HANDOFF_DIR)/oder_btq
HANDOFF_B0 = $(HANDOFF_DIR)/oder_btq_b0
HANDOFF_1G = $(HANDOFF_DIR)/oder_btq_1g
HANDOFF_C0 = $(HANDOFF_DIR)/oder_btq_c0
HANDOFF_COMPACT = $(HANDOFF_DIR)/oder_btq_compact
HANDOFF_E1 = $(HANDOFF_DIR)/oder_btq_compact_e1
HANDOFF_LP = $(HANDOFF_DIR)/oder_btq_compact_lp
HANDOFF_COMPARE_TO = python3 scripts/compare_frozen_views.py --design $(HANDOFF_DESIGN)
HANDOFF_COMPARE = $(HANDOFF_COMPARE_TO) $(HANDOFF_A0)

handoff-frozen:
	rm -f $(HANDOFF_DIR)/frozen.log
	status=0; for level in $(HANDOFF_B0) $(HANDOFF_1G); do \
	  $(HANDOFF_COMPARE) $$level 2>&1 | tee -a $(HANDOFF_DIR)/frozen.log || status=1; \
	done; \
	$(HANDOFF_COMPARE_TO) $(HANDOFF_B0) $(HANDOFF_C0) 2>&1 | tee -a $(HANDOFF_DIR)/frozen.log || status=1; \
	$(HANDOFF_COMPARE) $(HANDOFF_COMPACT) --order-only 2>&1 | tee -a $(HANDOFF_DIR)/frozen.log || status=1; \
	for level in $(HANDOFF_E1) $(HANDOFF_LP); do \
	  $(HANDOFF_COMPARE_TO) $(HANDOFF_COMPACT) $$level 2>&1 | tee -a $(HANDOFF_DIR)/frozen.log || status=1; \
	done; \
	exit $$status

# The comparison on copies of the B0 views with clk moved 10 um west, once in the pin order and once
# in the abstract, and the order comparison on a copy of the derivative's pin order with clk moved just
# west of its neighbour on the north edge. It passes only when each comparison fails and names clk.
HANDOFF_BAD = $(HANDOFF_DIR)/frozen_bad

handoff-frozen-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/pins $(HANDOFF_BAD)/lef
	awk -F, -v OFS=, '$$1 == "clk" { $$5 = sprintf("%.3f", $$5 - 10) } 1' $(HANDOFF_B0)/$(HANDOFF_DESIGN)_pins.csv \
	  > $(HANDOFF_BAD)/pins/$(HANDOFF_DESIGN)_pins.csv
	cp $(HANDOFF_B0)/$(HANDOFF_DESIGN).lef $(HANDOFF_BAD)/pins/
	awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } pin == "clk" && $$1 == "RECT" { $$2 -= 10; $$4 -= 10 } 1' \
	  $(HANDOFF_B0)/$(HANDOFF_DESIGN).lef > $(HANDOFF_BAD)/lef/$(HANDOFF_DESIGN).lef
	cp $(HANDOFF_B0)/$(HANDOFF_DESIGN)_pins.csv $(HANDOFF_BAD)/lef/
	for copy in pins lef; do \
	  $(HANDOFF_COMPARE) $(HANDOFF_BAD)/$$copy > $(HANDOFF_BAD)/$$copy.log 2>&1; status=$$?; cat $(HANDOFF_BAD)/$$copy.log; \
	  if [ $$status -ne 1 ] || ! grep -q "MISS.*\bclk\b" $(HANDOFF_BAD)/$$copy.log; then \
	    echo "FAIL: the comparison did not fail on clk moved in the $$copy copy"; exit 1; fi; \
	done
	mkdir -p $(HANDOFF_BAD)/order
	awk -F, -v OFS=, 'NR == FNR { if ($$3 == "north" && $$1 != "clk" && $$5 > last) last = $$5; next } \
	  $$1 == "clk" { $$5 = sprintf("%.3f", last - 0.01) } 1' \
	  $(HANDOFF_COMPACT)/$(HANDOFF_DESIGN)_pins.csv $(HANDOFF_COMPACT)/$(HANDOFF_DESIGN)_pins.csv \
	  > $(HANDOFF_BAD)/order/$(HANDOFF_DESIGN)_pins.csv
	$(HANDOFF_COMPARE) $(HANDOFF_BAD)/order --order-only > $(HANDOFF_BAD)/order.log 2>&1; status=$$?; cat $(HANDOFF_BAD)/order.log; \
	  if [ $$status -ne 1 ] || ! grep -q "MISS.*\bclk\b" $(HANDOFF_BAD)/order.log; then \
	    echo "FAIL: the order comparison did not fail on clk moved past its neighbour"; exit 1; fi
	@echo "PASS: the comparison failed on clk moved in the pin order and in the abstract, and the order comparison on clk moved along its edge"

# The wide derivative has an outline of its own, so its pin order and abstract are held to its plan
# instead: every pin on its planned edge and layer, each group in bit order, and the abstract's pin
# shapes where the pin order has them.
HANDOFF_WIDE = $(HANDOFF_DIR)/oder_btq_wide
HANDOFF_WIDE_CHECK = python3 scripts/check_wide_views.py --design $(HANDOFF_DESIGN)

handoff-wide-plan:
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_WIDE_CHECK) $(HANDOFF_WIDE) --def $(WIDE_DIR)/final.def 2>&1 | tee $(HANDOFF_DIR)/wide_plan.log

# The plan check on copies of the wide views with clk moved, in the pin order and the abstract alike,
# once to the middle of the east edge and once to M4 in its own place. It passes only when the check
# fails on each copy and every miss names clk.
HANDOFF_WIDE_BAD = $(HANDOFF_DIR)/wide_bad

handoff-wide-bad:
	rm -rf $(HANDOFF_WIDE_BAD)
	mkdir -p $(HANDOFF_WIDE_BAD)/east $(HANDOFF_WIDE_BAD)/m4
	awk -F, -v OFS=, 'NR == FNR { split($$0, words, " "); if (words[1] == "SIZE") { width = words[2]; height = words[4] } next } \
	  $$1 == "clk" { $$3 = "east"; $$5 = sprintf("%.3f", width - (height - $$6)); $$6 = sprintf("%.3f", height / 2) } 1' \
	  $(HANDOFF_WIDE)/$(HANDOFF_DESIGN).lef $(HANDOFF_WIDE)/$(HANDOFF_DESIGN)_pins.csv \
	  > $(HANDOFF_WIDE_BAD)/east/$(HANDOFF_DESIGN)_pins.csv
	awk '$$1 == "SIZE" { width = $$2; height = $$4 } $$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	  pin == "clk" && $$1 == "RECT" { depth = $$5 - $$3; span = $$4 - $$2; \
	    $$2 = width - depth; $$3 = height / 2 - span / 2; $$4 = width; $$5 = height / 2 + span / 2 } 1' \
	  $(HANDOFF_WIDE)/$(HANDOFF_DESIGN).lef > $(HANDOFF_WIDE_BAD)/east/$(HANDOFF_DESIGN).lef
	awk -F, -v OFS=, '$$1 == "clk" { $$4 = "M4" } 1' $(HANDOFF_WIDE)/$(HANDOFF_DESIGN)_pins.csv \
	  > $(HANDOFF_WIDE_BAD)/m4/$(HANDOFF_DESIGN)_pins.csv
	awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } pin == "clk" && $$1 == "LAYER" { $$2 = "M4" } 1' \
	  $(HANDOFF_WIDE)/$(HANDOFF_DESIGN).lef > $(HANDOFF_WIDE_BAD)/m4/$(HANDOFF_DESIGN).lef
	for copy in east m4; do \
	  $(HANDOFF_WIDE_CHECK) $(HANDOFF_WIDE_BAD)/$$copy > $(HANDOFF_WIDE_BAD)/$$copy.log 2>&1; status=$$?; \
	  grep -E "MISS|PASS|FAIL" $(HANDOFF_WIDE_BAD)/$$copy.log; \
	  if [ $$status -ne 1 ] || ! grep -q "MISS clk:" $(HANDOFF_WIDE_BAD)/$$copy.log \
	    || grep "MISS" $(HANDOFF_WIDE_BAD)/$$copy.log | grep -qv "MISS clk:"; then \
	    echo "FAIL: the plan check did not fail on clk alone in the $$copy copy"; exit 1; fi; \
	done
	@echo "PASS: the plan check failed on clk moved to the east edge and on clk moved to M4"

# Hand-off views of the routed block for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_DESIGN = oder_btq
HANDOFF_PNR = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR) -exit flow/handoff.tcl
HANDOFF_INPUTS = flow/handoff.tcl $(COMMON) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.gds .lef .v _pins.csv _func.sdc _shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff

handoff: $(HANDOFF_DIR)/logs/check.log

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v: $(FLOW_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules are one set for every corner, so each corner gets the routed SPEF.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.spef: $(FLOW_DIR)/final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_pins.csv: $(FLOW_DIR)/final.def scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=abstract $(HANDOFF_PNR) 2>&1 | tee $(HANDOFF_DIR)/logs/abstract.log

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift.sdc: $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.sdc: $(HANDOFF_INPUTS) $(CONSTRAINTS)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=constraints HANDOFF_MODE=$* $(HANDOFF_PNR) 2>&1 | tee $(HANDOFF_DIR)/logs/sdc_$*.log

# One corner a session: with several loaded, each model would take the slow clock-to-output.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func.sdc
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(HANDOFF_PNR) 2>&1 | tee $(HANDOFF_DIR)/logs/model_$*.log

# Each view read back once: the abstract beside the technology LEF, every model, the pin order
$(HANDOFF_DIR)/logs/check.log: $(HANDOFF_VIEWS) $(FLOW_DIR)/final.def flow/handoff.tcl
	mkdir -p $(@D)
	HANDOFF_STEP=check HANDOFF_DIR=$(HANDOFF_DIR) openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff.tcl 2>&1 | tee $@

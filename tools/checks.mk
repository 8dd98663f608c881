# The project's own checks on a placed design: threshold share, hold buffers, reset simulation, IR estimate
#
# The checks read the files that they are given and never rebuild them, so that they can run on copies
# while a layout runs in the flow's folder. Each fails when a file is missing.

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SIM ?= poppy
PNR ?= laypnr
CHECKS_DIR ?= build/checks
CHECKS_DEF ?= $(FLOW_DIR)/dplace.def
CHECKS_NETLIST ?= $(FLOW_DIR)/dplace.v
RESET_SIM_NETLIST ?=
IR_FEED_PITCH ?= 50

.PHONY: own-checks check-vt check-hold-buffers reset-sim ir-estimate

own-checks: RESET_SIM_NETLIST = $(CHECKS_NETLIST)
own-checks: check-vt check-hold-buffers reset-sim ir-estimate

check-vt:
	python3 scripts/check_vt_share.py $(CHECKS_DEF)

check-hold-buffers:
	python3 scripts/check_hold_buffers.py $(CHECKS_DEF)

# Four-state reset simulation of the RTL and, when RESET_SIM_NETLIST names one, of a netlist. The kit's
# cell models are written for the R flavour only, so the L and SL copies are made by renaming, in the
# build folder. dff.v is left out, since it defines the SEQ file's flops a second time.
RESET_SIM_DIR = $(CHECKS_DIR)/reset_sim
RESET_SIM_BENCH = tests/cases/reset_xcheck_tb.sv
RESET_SIM_MODELS = $(sort $(wildcard sim/models/*.v))
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(CELL_MODEL_DIR)/empty.v

reset-sim:
	@test -n "$(FLOW_HOME)" || { echo "FAIL: FLOW_HOME is not set"; exit 1; }
	@for file in $(RESET_SIM_BENCH) $(RESET_SIM_MODELS) $(RTL_FILES) $(CELL_MODELS) $(RESET_SIM_NETLIST); do \
	  test -f $$file || { echo "FAIL: missing $$file"; exit 1; }; done
	mkdir -p $(RESET_SIM_DIR)
	timeout 600 $(SIM) sim --top reset_xcheck_tb --seed 1 $(RTL_FILES) $(RESET_SIM_MODELS) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(RESET_SIM_BENCH) > $(RESET_SIM_DIR)/rtl.log 2>&1 || { tail -15 $(RESET_SIM_DIR)/rtl.log; exit 1; }
	@grep "RESET XCHECK PASS" $(RESET_SIM_DIR)/rtl.log || { echo "FAIL: no verdict in $(RESET_SIM_DIR)/rtl.log"; exit 1; }
	@if [ -n "$(RESET_SIM_NETLIST)" ]; then \
	  for file in $(CELL_MODELS); do cat $$file; for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; done; done \
	    > $(RESET_SIM_DIR)/cells.v || exit 1; \
	  echo "$(SIM) sim --top reset_xcheck_tb --seed 1 -nospecify $(RESET_SIM_NETLIST) ..."; \
	  timeout 900 $(SIM) sim --top reset_xcheck_tb --seed 1 -nospecify $(RESET_SIM_NETLIST) -v $(RESET_SIM_DIR)/cells.v \
	    $(RESET_SIM_MODELS) $(RESET_SIM_BENCH) > $(RESET_SIM_DIR)/netlist.log 2>&1 || { tail -15 $(RESET_SIM_DIR)/netlist.log; exit 1; }; \
	  grep "RESET XCHECK PASS" $(RESET_SIM_DIR)/netlist.log || { echo "FAIL: no verdict in $(RESET_SIM_DIR)/netlist.log"; exit 1; }; \
	fi

# Standard-cell power at the typical corner, then the mesh solution of the grid
ir-estimate:
	@test -f $(CHECKS_DEF) || { echo "FAIL: missing $(CHECKS_DEF)"; exit 1; }
	mkdir -p $(CHECKS_DIR)/power
	rm -f $(CHECKS_DIR)/power/cell_power.txt
	FLOW_DIR=$(FLOW_DIR) POWER_DEF=$(CHECKS_DEF) POWER_REPORT=$(CHECKS_DIR)/power/cell_power.txt \
	  $(PNR) -exit scripts/cell_power.tcl > $(CHECKS_DIR)/power/cell_power.log 2>&1 || { tail -15 $(CHECKS_DIR)/power/cell_power.log; exit 1; }
	python3 scripts/ir_estimate.py $(CHECKS_DEF) --power-report $(CHECKS_DIR)/power/cell_power.txt --feed-pitch $(IR_FEED_PITCH) \
	  > $(CHECKS_DIR)/ir_estimate.txt; status=$$?; cat $(CHECKS_DIR)/ir_estimate.txt; exit $$status

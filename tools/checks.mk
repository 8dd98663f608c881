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
USED_SPARES ?=
SCAN_SHIFT_SIM = $(SIM) sim -nospecify --threads 4 --top scan_shift_tb -f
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
# build folder. dff.v is left out, since it defines the SEQ file's flops a second time. The bench judges
# control outputs only and never sees a spare flop, so the netlist's spare flops are counted apart first
# and each must have its clock, data, scan-in and scan-enable on tie nets, except those in USED_SPARES.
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
	@if [ -n "$(RESET_SIM_NETLIST)" ]; then \
	  python3 scripts/check_spares.py $(RESET_SIM_NETLIST) $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
	    > $(RESET_SIM_DIR)/spares.log 2>&1; status=$$?; \
	  grep -v "^check_spares: flop .* unused," $(RESET_SIM_DIR)/spares.log; exit $$status; \
	fi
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

# The own checks that the ECO levels share, on the layout in $(1): the floorplan targets against A0's
# starting DEF, the shift through the chains that $(2) lists and the clock tree at every corner. The
# threshold share, hold buffers and reset simulation follow by the make that is $(2) of
# eco_cell_checks, a line of its own, since make runs a line that names a make even under -n. Every
# check runs, and each failure is added to $(1)/logs/final_checks.failed.
define eco_layout_checks
mkdir -p $(1)/logs $(1)/clock
python3 scripts/check_floorplan.py $(1)/final.def --start $(FLOW_DIR)/scan.def --settings flow/settings.tcl \
  --tables $(NUM_TABLES) 2>&1 | tee $(1)/logs/check_floorplan.log || echo check-floorplan >> $(1)/logs/final_checks.failed
python3 scripts/check_scan_shift.py $(1)/final.v --chains $(2) $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
  --models $(wildcard sim/models/*.v) --work $(1)/scan_shift \
  --simulator "$(SIM) sim -nospecify --top scan_shift_tb -f" 2>&1 | tee $(1)/logs/scan_shift.log \
  || echo check-scan >> $(1)/logs/final_checks.failed
$(call eco_clock_checks,$(1))
endef

# The clock tree of the layout in $(1) at every corner, each failure added to its list
define eco_clock_checks
for corner in $(CORNERS); do \
  CLOCK_CORNER=$$corner CLOCK_DEF=$(1)/final.def CLOCK_SPEF=$(1)/final.spef \
    CLOCK_REPORT=$(1)/clock/final_$$corner.txt \
    openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl > $(1)/logs/clock_$$corner.log 2>&1 \
    || echo check-clock-$$corner >> $(1)/logs/final_checks.failed; \
  sed -n '/^Clock tree at/,/^\(PASS\|FAIL\)$$/p' $(1)/logs/clock_$$corner.log; \
done
endef

define eco_cell_checks
for check in check-vt check-hold-buffers reset-sim; do \
  $(2) $$check CHECKS_DEF=$(1)/final.def RESET_SIM_NETLIST=$(1)/final.v \
    CHECKS_DIR=$(1)/checks $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES)) || echo $$check >> $(1)/logs/final_checks.failed; \
done
endef

# The project's own checks on the C0 layout, as on B0, with the chains that the ECO wrote, A0's starting
# DEF, whose floorplan C0 keeps, and the patched RTL. They read the ECO's files as they stand, and -o
# keeps make from remaking the C0 netlist for the proof. Every check runs, and the target fails at the
# end if one did.
.PHONY: c0-checks

c0-checks:
	mkdir -p $(C0_DIR)/logs
	rm -f $(C0_DIR)/logs/final_checks.failed
	$(call eco_layout_checks,$(C0_DIR),$(C0_DIR)/reports/scan_chains.txt)
	$(call eco_cell_checks,$(C0_DIR),$(C0_MAKE))
	$(C0_MAKE) -o $(C0_DIR)/final.v equivalence EQUIV_NETLIST=$(C0_DIR)/final.v \
	  || echo c0-equivalence >> $(C0_DIR)/logs/final_checks.failed
	python3 scripts/frozen_except.py $(C0_DIR)/reports/eco_c0_changes.txt signoff/oder_btq_c0.toml --check \
	  || echo c0-frozen-except >> $(C0_DIR)/logs/final_checks.failed
	@if [ -s $(C0_DIR)/logs/final_checks.failed ]; then echo "own checks failed:"; cat $(C0_DIR)/logs/final_checks.failed; exit 1; fi
	@echo "PASS: every own check of C0"

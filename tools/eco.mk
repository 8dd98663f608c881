# The B0 timing ECO on the routed A0 database, its equivalence with A0 and its sign-off

ECO_DIR ?= build/flow_b0

ECO_CONSTRAINTS = constraints/flow_b0.sdc constraints/func_b0.sdc constraints/shift_b0.sdc $(CONSTRAINTS)

.PHONY: b0 b0-equivalence b0-checks

b0: $(ECO_DIR)/final.gds

# Hold repair only at the ends under its margin, with no cell moved and no logic rebuilt. These are
# options of the router's own, so they reach flow/eco_b0.tcl through ECO_HOLD_ARGS.
ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves -skip_remap

# Reruns only when its script, settings, constraints or the A0 database change, as the A0 stages do
$(ECO_DIR)/stamps/eco_b0.inputs: flow/eco_b0.tcl flow/reports.tcl $(COMMON) $(ECO_CONSTRAINTS) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(ECO_HOLD_ARGS) $(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco_b0 changed"; fi

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/eco_b0.inputs
	rm -f $@
	mkdir -p $(ECO_DIR)/logs
	ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_START=$(FLOW_DIR) FLOW_DIR=$(ECO_DIR) $(PNR) -exit flow/eco_b0.tcl 2>&1 | tee $(ECO_DIR)/logs/eco_b0.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(ECO_DIR)/final.def $@ --empty 'fake.*' 2>&1 | tee $(ECO_DIR)/logs/gds.log

# Equivalence of the B0 netlist with the frozen A0 netlist, register by register. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real folder, with its inputs one
# level below.
ECO_EQUIV_DIR = $(ECO_DIR)/equivalence

b0-equivalence: $(ECO_DIR)/final.v $(FLOW_DIR)/final.v
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	python3 tools/eqcheck_eco_job.py --frozen $(FLOW_DIR)/final.v --netlist $(ECO_DIR)/final.v \
	  --folder $(ECO_EQUIV_DIR) $(addprefix --lib ,$(EQUIV_LIBS))
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee $(CURDIR)/$(ECO_DIR)/logs/eqcheck.log

# The project's own checks on the B0 layout, as on A0, with every file in the B0 folder. The chains
# and the starting DEF are A0's, since B0 keeps its scan chains and floorplan.
b0-checks: $(ECO_DIR)/final.gds
	rm -f $(ECO_DIR)/logs/final_checks.failed
	$(call eco_layout_checks,$(ECO_DIR),$(FLOW_DIR)/reports/scan_chains.txt)
	$(call eco_cell_checks,$(ECO_DIR),$(MAKE) --no-print-directory)
	$(MAKE) --no-print-directory b0-equivalence || echo b0-equivalence >> $(ECO_DIR)/logs/final_checks.failed

# The C0 functional ECO on the routed B0 database, in two stages with a database each

C0_DIR ?= build/flow_c0
C0_SYNTH = $(C0_DIR)/synth/synth.v
# B0 keeps the scan chains of A0, which the edit extends
C0_CHAINS_START = build/flow/reports/scan_chains.txt

.PHONY: c0 c0-edit

c0: $(C0_DIR)/final.gds
c0-edit: $(C0_DIR)/edit.odb

# Edit: the logical patch of scripts/eco_patch.py on B0's routed netlist, applied, placed, clocked
# and stitched by flow/eco_c0_edit.tcl, then proved equal to the patched synthesis. Registers that
# the proof finds different, where the random patterns did not, join the changed sinks, and the
# patch is made again from B0, in four rounds at most. Only a proved edit is kept.
C0_EDIT_INPUTS = scripts/eco_patch.py flow/eco_c0_edit.tcl tools/eqcheck_c0_job.py $(COMMON) \
  $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(C0_SYNTH) $(C0_CHAINS_START)
C0_ROUTE_INPUTS = flow/eco_c0_route.tcl flow/reports.tcl $(COMMON) $(ECO_CONSTRAINTS) $(C0_DIR)/edit.odb \
  $(ECO_DIR)/final.spef

$(C0_DIR)/stamps/eco_c0_edit.inputs: $(C0_EDIT_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco_c0_edit changed"; fi

$(C0_DIR)/stamps/eco_c0_route.inputs: $(C0_ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(ECO_HOLD_ARGS) $(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco_c0_route changed"; fi

$(C0_DIR)/edit.odb: $(C0_DIR)/stamps/eco_c0_edit.inputs
	rm -f $@ $(C0_DIR)/edit.v
	rm -rf $(C0_DIR)/patch
	mkdir -p $(C0_DIR)/patch $(C0_DIR)/logs $(C0_DIR)/reports
	: > $(C0_DIR)/patch/changed.txt
	for round in 1 2 3 4; do \
	  echo "eco_c0_edit: round $$round"; \
	  python3 scripts/eco_patch.py $(ECO_DIR)/final.v $(C0_SYNTH) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-port 'scan_out*' \
	    --changed $(C0_DIR)/patch/changed.txt --patch $(C0_DIR)/patch/patch.tcl --report $(C0_DIR)/patch/patch_$$round.txt \
	    || exit 1; \
	  ECO_START=$(ECO_DIR) ECO_PATCH=$(C0_DIR)/patch/patch.tcl ECO_CHAINS_IN=$(C0_CHAINS_START) FLOW_DIR=$(C0_DIR) \
	    $(PNR) -exit flow/eco_c0_edit.tcl > $(C0_DIR)/logs/eco_c0_edit_$$round.log 2>&1 || { tail -5 $(C0_DIR)/logs/eco_c0_edit_$$round.log; exit 1; }; \
	  grep '^eco: [0-9]' $(C0_DIR)/logs/eco_c0_edit_$$round.log; \
	  folder=$(C0_DIR)/patch/equivalence_$$round; \
	  python3 tools/eqcheck_c0_job.py --reference $(C0_SYNTH) --netlist $(C0_DIR)/edit.v --folder $$folder \
	    $(addprefix --lib ,$(EQUIV_LIBS)) || exit 1; \
	  ( cd $$(realpath $$folder) && $(EQUIV) --config job.yaml ) > $(C0_DIR)/logs/eqcheck_edit_$$round.log 2>&1; \
	  status=$$?; grep 'Verdict' $(C0_DIR)/logs/eqcheck_edit_$$round.log; \
	  if [ $$status -eq 0 ]; then cp $(C0_DIR)/patch/patch_$$round.txt $(C0_DIR)/reports/eco_c0_patch.txt; exit 0; fi; \
	  if [ $$status -ne 1 ]; then echo "eco_c0_edit: the equivalence checker gave no answer (exit $$status)"; rm -f $@; exit 1; fi; \
	  python3 tools/eqcheck_c0_job.py --points $$folder/report.json > $(C0_DIR)/patch/points_$$round.txt || { rm -f $@; exit 1; }; \
	  cat $(C0_DIR)/patch/points_$$round.txt >> $(C0_DIR)/patch/changed.txt; \
	done; \
	echo "eco_c0_edit: the edit is not equal to the patched synthesis after four rounds"; rm -f $@; exit 1

$(C0_DIR)/edit.v: $(C0_DIR)/edit.odb ;

# Route: repair, incremental routing of the nets whose pins changed, fill and views
$(C0_DIR)/final.odb: $(C0_DIR)/stamps/eco_c0_route.inputs
	rm -f $@
	mkdir -p $(C0_DIR)/logs
	ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_START=$(ECO_DIR) FLOW_DIR=$(C0_DIR) $(PNR) -exit flow/eco_c0_route.tcl 2>&1 \
	  | tee $(C0_DIR)/logs/eco_c0_route.log

# At LEVEL=c0 the flow's own rules for the final views and the GDS name these files already
ifneq ($(LEVEL),c0)
$(C0_DIR)/final.def $(C0_DIR)/final.v $(C0_DIR)/final.spef: $(C0_DIR)/final.odb ;

$(C0_DIR)/final.gds: $(C0_DIR)/final.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(C0_DIR)/final.def $@ --empty 'fake.*' 2>&1 | tee $(C0_DIR)/logs/gds.log
endif

# The except list of signoff/oder_btq_c0.toml, written from the ECO's list of changes, and the check
# that it is current on a list with one removed cell too many, which must fail
.PHONY: c0-frozen-except c0-frozen-except-bad

c0-frozen-except: $(C0_DIR)/final.odb
	python3 scripts/frozen_except.py $(C0_DIR)/reports/eco_c0_changes.txt signoff/oder_btq_c0.toml

c0-frozen-except-bad: $(C0_DIR)/final.odb
	mkdir -p $(C0_DIR)/frozen_bad
	{ cat $(C0_DIR)/reports/eco_c0_changes.txt; echo "removed _frozen_bad_ INVx1_ASAP7_75t_R"; } > $(C0_DIR)/frozen_bad/changes.txt
	! python3 scripts/frozen_except.py $(C0_DIR)/frozen_bad/changes.txt signoff/oder_btq_c0.toml --check
	@echo "PASS: the check failed on a list with one cell more"

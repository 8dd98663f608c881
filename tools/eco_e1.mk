# E1, the metal-only ECO on the compact derivative's routed database

E1_DIR = build/flow_e1
E1_GATES = eco/e1_gates.txt

# E1's RTL synthesized with A0's script, for the hints of the proofs
E1_SYNTH_DIR = build/e1_synth
E1_SYNTH_MAKE = $(MAKE) --no-print-directory LEVEL=c0 FLOW_DIR=$(E1_SYNTH_DIR) RTL_FILES="$(E1_RTL_FILES)"

ifneq ($(FLOW_DIR),$(E1_SYNTH_DIR))
$(E1_SYNTH_DIR)/synth/synth.v: $(E1_SRC)/patched FORCE
	$(E1_SYNTH_MAKE) synth
endif

# Dry run on the derivative's placed database, before its base is final: E1 bound to the spares
# there, with the flop on the clk net itself since no tree is built yet, applied in a scratch
# session and proved equal to E1's RTL
E1_DRY_DIR = build/e1_dry
.PHONY: e1-dry-run

e1-dry-run: $(E1_SRC)/patched $(E1_SYNTH_DIR)/synth/synth.v
	$(COMPACT_MAKE) dplace
	rm -rf $(E1_DRY_DIR)
	mkdir -p $(E1_DRY_DIR)/logs
	python3 scripts/eco_spares.py --gates $(E1_GATES) --netlist $(COMPACT_DIR)/dplace.v --def $(COMPACT_DIR)/dplace.def \
	  --chains $(COMPACT_DIR)/reports/scan_chains.txt --chains-out $(E1_DRY_DIR)/scan_chains.txt --ideal-clock \
	  --patch $(E1_DRY_DIR)/patch.tcl --report $(E1_DRY_DIR)/binding.txt
	E1_DRY_DB=$(COMPACT_DIR)/dplace.odb E1_PATCH=$(E1_DRY_DIR)/patch.tcl E1_DRY_NETLIST=$(E1_DRY_DIR)/netlist.v \
	  FLOW_DIR=$(E1_DRY_DIR) $(PNR) -exit flow/e1/dry_run.tcl > $(E1_DRY_DIR)/logs/edit.log 2>&1 \
	  || { tail -5 $(E1_DRY_DIR)/logs/edit.log; exit 1; }
	grep '^eco:' $(E1_DRY_DIR)/logs/edit.log
	python3 scripts/spare_proof_copy.py $(E1_DRY_DIR)/netlist.v $(E1_DRY_DIR)/netlist_named.v --binding $(E1_DRY_DIR)/binding.txt \
	  --synthesis $(E1_SYNTH_DIR)/synth/synth.v
	$(E1_SYNTH_MAKE) -o $(E1_SYNTH_DIR)/synth/synth.v equivalence EQUIV_NETLIST=$(E1_DRY_DIR)/netlist_named.v \
	  EQUIV_DIR=$(E1_DRY_DIR)/equivalence EQUIV_LOG=$(E1_DRY_DIR)/logs/equivalence.log

# The ECO: E1 bound to the spares of the routed derivative, the edit applied and the touched nets
# routed again with every cell locked (flow/e1/eco.tcl). The flop joins the shortest scan chain,
# whose length in the chain list grows by one.
E1_INPUTS = scripts/eco_spares.py $(E1_GATES) flow/e1/edit.tcl flow/e1/eco.tcl flow/reports.tcl $(COMMON) \
  constraints/flow_b0.sdc $(COMPACT_DIR)/final.odb $(COMPACT_DIR)/final.def $(COMPACT_DIR)/final.v \
  $(COMPACT_DIR)/reports/scan_chains.txt
.PHONY: e1

e1: $(E1_DIR)/final.gds

$(E1_DIR)/stamps/eco_e1.inputs: $(E1_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco_e1 changed"; fi

$(E1_DIR)/final.odb: $(E1_DIR)/stamps/eco_e1.inputs
	rm -f $@
	mkdir -p $(E1_DIR)/logs $(E1_DIR)/reports $(E1_DIR)/patch
	python3 scripts/eco_spares.py --gates $(E1_GATES) --netlist $(COMPACT_DIR)/final.v --def $(COMPACT_DIR)/final.def \
	  --chains $(COMPACT_DIR)/reports/scan_chains.txt --chains-out $(E1_DIR)/reports/scan_chains.txt \
	  --patch $(E1_DIR)/patch/patch.tcl --report $(E1_DIR)/reports/spares_used.txt
	E1_BASE=$(COMPACT_DIR) E1_PATCH=$(E1_DIR)/patch/patch.tcl FLOW_DIR=$(E1_DIR) $(PNR) -exit flow/e1/eco.tcl 2>&1 \
	  | tee $(E1_DIR)/logs/eco_e1.log

$(E1_DIR)/final.def $(E1_DIR)/final.v $(E1_DIR)/final.spef: $(E1_DIR)/final.odb ;

$(E1_DIR)/final.gds: $(E1_DIR)/final.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(E1_DIR)/final.def $@ --empty 'fake.*' 2>&1 | tee $(E1_DIR)/logs/gds.log

# E1's own checks on its routed database: the floorplan targets of the derivative, the shift through
# the chains with the flop that E1 stitched in, the clock tree at every corner, the cells, the
# four-state reset simulation, the proof of the routed netlist against E1's RTL, the metal-only
# comparison with the derivative, and the except list of the frozen table. The spare flop that E1
# uses counts with the chains. Every check runs, and the target fails at the end if one did.
E1_USED_SPARES = $(E1_DIR)/reports/spares_used_flops.txt
.PHONY: e1-checks e1-equivalence e1-metal-only e1-frozen-except

e1-checks: USED_SPARES = $(E1_USED_SPARES)

e1-checks: $(E1_DIR)/final.gds
	mkdir -p $(E1_DIR)/logs $(E1_DIR)/clock
	rm -f $(E1_DIR)/logs/final_checks.failed
	sed -n 's/^flop .* -> \(spare_c[0-9]*_flop[0-9]*\):.*/\1/p' $(E1_DIR)/reports/spares_used.txt > $(E1_USED_SPARES)
	test -s $(E1_USED_SPARES) || echo spares-used >> $(E1_DIR)/logs/final_checks.failed
	python3 scripts/check_floorplan.py $(E1_DIR)/final.def --start $(COMPACT_DIR)/scan.def --settings flow/settings.tcl \
	  --tables $(NUM_TABLES) --level-settings flow/compact/settings.tcl --utilization $(COMPACT_UTILIZATION) 2>&1 \
	  | tee $(E1_DIR)/logs/check_floorplan.log || echo check-floorplan >> $(E1_DIR)/logs/final_checks.failed
	python3 scripts/check_scan_shift.py $(E1_DIR)/final.v --chains $(E1_DIR)/reports/scan_chains.txt --used-spares $(E1_USED_SPARES) \
	  --models $(wildcard sim/models/*.v) --work $(E1_DIR)/scan_shift --simulator "$(SCAN_SHIFT_SIM)" 2>&1 \
	  | tee $(E1_DIR)/logs/scan_shift.log || echo check-scan >> $(E1_DIR)/logs/final_checks.failed
	$(call eco_clock_checks,$(E1_DIR))
	$(call eco_cell_checks,$(E1_DIR),$(COMPACT_MAKE) RTL_FILES="$(E1_RTL_FILES)")
	$(MAKE) --no-print-directory e1-equivalence || echo e1-equivalence >> $(E1_DIR)/logs/final_checks.failed
	$(MAKE) --no-print-directory e1-metal-only || echo e1-metal-only >> $(E1_DIR)/logs/final_checks.failed
	$(MAKE) --no-print-directory e1-frozen-except || echo e1-frozen-except >> $(E1_DIR)/logs/final_checks.failed
	@if [ -s $(E1_DIR)/logs/final_checks.failed ]; then echo "own checks failed:"; cat $(E1_DIR)/logs/final_checks.failed; exit 1; fi
	@echo "PASS: every own check of E1"

# The routed E1 netlist proved equal to E1's RTL, with the hints of E1's own synthesis (A0's script on
# E1's RTL), whose register names the derivative's netlist shares. The checker pairs registers by
# name, so the proof's copy of the netlist gives the spare flop the name of the register it stands for.
e1-equivalence: $(E1_SYNTH_DIR)/synth/synth.v
	python3 scripts/spare_proof_copy.py $(E1_DIR)/final.v $(E1_DIR)/proof/final_named.v --binding $(E1_DIR)/reports/spares_used.txt \
	  --synthesis $(E1_SYNTH_DIR)/synth/synth.v
	$(E1_SYNTH_MAKE) -o $(E1_SYNTH_DIR)/synth/synth.v equivalence EQUIV_NETLIST=$(E1_DIR)/proof/final_named.v \
	  EQUIV_DIR=$(E1_DIR)/equivalence EQUIV_LOG=$(E1_DIR)/logs/equivalence.log

# Metal alone against the derivative's routed database
e1-metal-only: $(E1_DIR)/final.gds
	$(METAL_ONLY_CHECK) $(call metal_only_inputs,$(COMPACT_DIR),$(E1_DIR)) 2>&1 | tee $(E1_DIR)/logs/metal_only.log

# The except list of the frozen table names exactly the spare flop that E1 clocked
e1-frozen-except:
	@used=$$(cat $(E1_USED_SPARES)); listed=$$(sed -n '/^except = \[/,/^\]/p' signoff/oder_btq_compact_e1.toml | grep -o '"[^"]*"' | tr -d '"'); \
	  if [ "$$used" = "$$listed" ] && [ -n "$$used" ]; then echo "PASS: the frozen table excepts $$used, the clock sink that E1 added"; \
	  else echo "FAIL: the frozen table excepts '$$listed', E1 clocked '$$used'"; exit 1; fi

# E1 to GDS, its own checks and its sign-off run
.PHONY: signoff-e1
signoff-e1: e1-design $(E1_SYNTH_DIR)/synth/synth.v
	rm -f $(E1_DIR)/logs/signoff.log
	$(MAKE) --no-print-directory e1-checks || [ -s $(E1_DIR)/logs/final_checks.failed ] \
	  || { mkdir -p $(E1_DIR)/logs; echo e1-checks >> $(E1_DIR)/logs/final_checks.failed; }
	signoff run signoff/oder_btq_compact_e1.toml -j 4 --out build/signoff/oder_btq_compact_e1 $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(E1_DIR)/logs/signoff.log
	@if [ -s $(E1_DIR)/logs/final_checks.failed ]; then echo "own checks failed:"; cat $(E1_DIR)/logs/final_checks.failed; exit 1; fi

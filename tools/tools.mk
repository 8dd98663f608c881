# The team's tools and the rules that run them

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_EFFORT ?= high
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1; $(EQUIV) --version 2>&1)

# C0, the compact derivative and its next base synthesize with A0's script and settings, which ask
# gatesyn for eight threads, so their runs are held to four cores. gatesyn writes the same netlist at
# any thread count. Their equivalence jobs take four threads.
ifneq ($(filter c0 compact lp,$(LEVEL)),)
SYNTH := taskset -c 0-3 $(SYNTH)
EQUIV_JOB_ARGS = --threads 4
endif

# Synthesis, of the RTL that the level's synthesis reads (Makefile)
$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/stamps/synth.inputs
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	NUM_TABLES=$(NUM_TABLES) RTL_FILES="$(SYNTH_RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(FLOW_DIR)/logs/synth.log

# Synthesis with each unit kept as a module, and the size of each unit beside the flat netlist of
# `make synth`, which it reads but does not rebuild
UNITS_DIR = build/units
UNITS_THREADS ?= 4
.PHONY: unit-size

unit-size:
	rm -rf $(UNITS_DIR)/synth
	mkdir -p $(UNITS_DIR)/synth
	UNITS_DIR=$(UNITS_DIR)/synth UNITS_THREADS=$(UNITS_THREADS) NUM_TABLES=$(NUM_TABLES) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) tools/synth_units.tcl 2>&1 | tee $(UNITS_DIR)/synth.log
	python3 scripts/unit_size.py $(UNITS_DIR)/synth/synth.v --top oder_btq --flat $(FLOW_DIR)/synth/synth.v \
	  | tee $(UNITS_DIR)/unit_size.txt

# Every testbench run of design.json in the simulator. Its known fault 1357 (a late cell result
# beside an always block of btq_pub.sv that waits on it) can make values part from run to run, so
# the linking that it names is turned off, as the simulator's note advises.
BENCH_SIM = $(SIM) sim --top tb_oder_btq --seed 1
.PHONY: bench c0-bench c0-bench-bad
bench: export POPPY_OFF = link
bench:
	mkdir -p build
	bash tests/run_bench.sh --simulator "$(BENCH_SIM)" 2>&1 | tee build/bench_sim.log

# C0's eleven runs from its description, on the patched testbench and RTL with build/c0_src as the
# include folder, in build/bench_sim_c0
c0-bench: export POPPY_OFF = link
c0-bench: $(C0_SRC)/patched
	bash tests/run_bench.sh --design $(C0_DESIGN) --simulator "$(BENCH_SIM)" 2>&1 | tee build/bench_sim_c0.log

# The same runs from a copy of the description without the include folder. The patched top then
# includes the released list of tests, so the run of the new register must fail.
C0_BENCH_BAD = tests/cases/oder_btq_c0_no_include.json
c0-bench-bad: export POPPY_OFF = link
c0-bench-bad: $(C0_SRC)/patched
	bash tests/run_bench.sh --design $(C0_BENCH_BAD) --simulator "$(BENCH_SIM)" > build/bench_sim_c0_no_include.log 2>&1; \
	  status=$$?; cat build/bench_sim_c0_no_include.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL test=table_ctrl " build/bench_sim_c0_no_include.log \
	  && grep -q "unknown run table_ctrl" "build/bench_sim_c0_no_include/test=table_ctrl.log"
	@echo "PASS: the bench failed on the description without the include folder"

# E1's twelve runs from its description, on its patched testbench and RTL, in build/bench_sim_compact_e1
.PHONY: e1-bench e1-bench-bad
e1-bench: export POPPY_OFF = link
e1-bench: e1-sources
	bash tests/run_bench.sh --design $(E1_DESIGN) --simulator "$(BENCH_SIM)" 2>&1 | tee build/bench_sim_compact_e1.log

# The run of AGE_CMD on C0's RTL and on every wrong variant of E1's RTL in tests/cases, each patched onto a
# copy of E1's RTL in build/e1_variants. Every one must fail with the bench's own verdict, so a variant
# that does not patch or build counts against the target.
E1_VARIANTS = $(patsubst tests/cases/e1_variant_%.patch,%,$(sort $(wildcard tests/cases/e1_variant_*.patch)))
E1_VARIANT_DIR = build/e1_variants
e1-bench-bad: export POPPY_OFF = link
e1-bench-bad: e1-sources
	@[ -n "$(E1_VARIANTS)" ] || { echo "FAIL: no tests/cases/e1_variant_*.patch"; exit 1; }
	status=0; \
	for variant in c0_rtl $(E1_VARIANTS); do \
	  folder=$(E1_VARIANT_DIR)/$$variant; \
	  description=$$folder/oder_btq_compact_e1_$$variant.json; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  if [ $$variant = c0_rtl ]; then \
	    rtl=$(C0_SRC)/rtl; \
	  else \
	    rtl=$$folder/rtl; \
	    cp -r $(E1_SRC)/rtl $$folder/; \
	    if ! patch -d $$folder -p1 --batch --no-backup-if-mismatch < tests/cases/e1_variant_$$variant.patch > $$folder/patch.log 2>&1; then \
	      echo "FAIL $$variant: the patch does not apply (see $$folder/patch.log)"; status=1; continue; \
	    fi; \
	  fi; \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [path.replace(sys.argv[2], sys.argv[3], 1) for path in design["files"]]; \
	    design["bench"]["plusargs"] = ["+test=age_cmd"]; \
	    open(sys.argv[4], "w").write(json.dumps(design, indent=2) + "\n")' \
	    $(E1_DESIGN) $(E1_SRC)/rtl/ $$rtl/ $$description || { status=1; continue; }; \
	  bash tests/run_bench.sh --design $$description --simulator "$(BENCH_SIM)" > $$folder/bench.log 2>&1; \
	  run_status=$$?; \
	  log="build/bench_sim_compact_e1_$$variant/test=age_cmd.log"; \
	  if [ $$run_status -eq 1 ] && grep -q "^FAIL test=age_cmd " $$folder/bench.log && grep -q "^BENCH FAIL" "$$log"; then \
	    echo "caught $$variant: $$(grep -m 1 "^ERROR" "$$log")"; \
	  else \
	    echo "FAIL $$variant: the run did not fail on its own verdict (see $$folder/bench.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
	@echo "PASS: the run of AGE_CMD failed on C0's RTL and on every variant"

# The twelve runs of the derivative's next base from its description, on E1's testbench and the
# level's RTL with its gating assertions, in build/bench_sim_compact_lp
.PHONY: lp-bench
lp-bench: export POPPY_OFF = link
lp-bench: lp-sources
	bash tests/run_bench.sh --design $(LP_DESIGN) --simulator "$(BENCH_SIM)" 2>&1 | tee build/bench_sim_compact_lp.log

# The twelve runs on each wrong variant of the level's gating in tests/cases (a gate enable a cycle
# late in every tagged bank, and one tied high in the base banks), each patched onto a copy of the
# level's RTL in build/lp_variants. Every variant must fail, with a gating assertion among the errors,
# so a variant that does not patch or build counts against the target.
LP_VARIANTS = $(patsubst tests/cases/lp_variant_%.patch,%,$(sort $(wildcard tests/cases/lp_variant_*.patch)))
LP_VARIANT_DIR = build/lp_variants
.PHONY: lp-bench-bad
lp-bench-bad: export POPPY_OFF = link
lp-bench-bad: lp-sources
	@[ -n "$(LP_VARIANTS)" ] || { echo "FAIL: no tests/cases/lp_variant_*.patch"; exit 1; }
	status=0; \
	for variant in $(LP_VARIANTS); do \
	  folder=$(LP_VARIANT_DIR)/$$variant; \
	  description=$$folder/oder_btq_compact_lp_$$variant.json; \
	  rm -rf $$folder build/bench_sim_compact_lp_$$variant; \
	  mkdir -p $$folder; \
	  cp -r $(LP_SRC)/rtl $$folder/; \
	  if ! patch -d $$folder -p1 --batch --no-backup-if-mismatch < tests/cases/lp_variant_$$variant.patch > $$folder/patch.log 2>&1; then \
	    echo "FAIL $$variant: the patch does not apply (see $$folder/patch.log)"; status=1; continue; \
	  fi; \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [path.replace(sys.argv[2], sys.argv[3], 1) for path in design["files"]]; \
	    open(sys.argv[4], "w").write(json.dumps(design, indent=2) + "\n")' \
	    $(LP_DESIGN) $(LP_SRC)/rtl/ $$folder/rtl/ $$description || { status=1; continue; }; \
	  bash tests/run_bench.sh --design $$description --simulator "$(BENCH_SIM)" > $$folder/bench.log 2>&1; \
	  run_status=$$?; \
	  failed=$$(grep -c "^FAIL " $$folder/bench.log); \
	  caught=$$(grep -l "\(missed a rising edge with\|rose with\) .*_enable" build/bench_sim_compact_lp_$$variant/*.log 2>/dev/null | wc -l); \
	  if [ $$run_status -eq 1 ] && [ $$caught -gt 0 ]; then \
	    echo "caught $$variant: $$failed of 12 runs failed, $$caught with a gating assertion: $$(grep -h -m 1 "\(missed a rising edge with\|rose with\)" build/bench_sim_compact_lp_$$variant/*.log | head -1)"; \
	  else \
	    echo "FAIL $$variant: no run failed on a gating assertion (see $$folder/bench.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
	@echo "PASS: the runs failed on every wrong variant of the gating, each on a gating assertion"

# Duty of the 24 SRAM macro clock pins on the workload run, from a probe bound to the macro models
# beside the bench (tests/cases/macro_duty_probe.sv). macro-duty counts E1's RTL and macro-duty-lp
# the next base's, whose pins are gated, so that it counts the gated clocks' own edges.
POWER_STUDY_DIR = build/power_study
.PHONY: macro-duty macro-duty-lp macro-duty-bad
macro-duty: export POPPY_OFF = link
macro-duty: e1-sources
	mkdir -p $(POWER_STUDY_DIR)
	python3 scripts/macro_duty.py --design $(E1_DESIGN) --simulator "$(BENCH_SIM)" \
	  --work $(POWER_STUDY_DIR)/duty_e1 2>&1 | tee $(POWER_STUDY_DIR)/duty_e1.log

macro-duty-lp: export POPPY_OFF = link
macro-duty-lp: lp-sources
	mkdir -p $(POWER_STUDY_DIR)
	python3 scripts/macro_duty.py --design $(LP_DESIGN) --simulator "$(BENCH_SIM)" \
	  --work $(POWER_STUDY_DIR)/duty_lp 2>&1 | tee $(POWER_STUDY_DIR)/duty_lp.log

# The count must fail on a run that does not pass and on a saved run with one pin's count taken out
macro-duty-bad: export POPPY_OFF = link
macro-duty-bad: macro-duty
	python3 scripts/macro_duty.py --design $(E1_DESIGN) --simulator "$(BENCH_SIM)" --run +test=no_such_run \
	  --work $(POWER_STUDY_DIR)/duty_bad > $(POWER_STUDY_DIR)/duty_bad.log 2>&1; \
	  status=$$?; cat $(POWER_STUDY_DIR)/duty_bad.log; \
	  [ $$status -eq 1 ] && grep -q "does not end with BENCH PASS" $(POWER_STUDY_DIR)/duty_bad.log
	grep -v "u_word\[2\]\.u_macro\.u_duty_rclk" $(POWER_STUDY_DIR)/duty_e1/simulation.log \
	  > $(POWER_STUDY_DIR)/duty_missing_pin.log
	python3 scripts/macro_duty.py --log $(POWER_STUDY_DIR)/duty_missing_pin.log \
	  --work $(POWER_STUDY_DIR)/duty_missing_pin > $(POWER_STUDY_DIR)/duty_missing_pin.txt 2>&1; \
	  status=$$?; cat $(POWER_STUDY_DIR)/duty_missing_pin.txt; \
	  [ $$status -eq 1 ] && grep -q "3 queue read clocks" $(POWER_STUDY_DIR)/duty_missing_pin.txt
	@echo "PASS: the duty count failed on a failing run and on a missing pin"

# Layout stages, one script and one database each. The tree builder's skew bound is an option of
# the router's own, so it reaches flow/cts.tcl through CTS_ARGS. The grade runs each stage script
# through flow/grade_1g/stage.tcl.
$(FLOW_DIR)/cts.odb: export CTS_ARGS = -max_skew 40
# The compact derivative runs each through flow/compact/stage.tcl, its next base through
# flow/lp/stage.tcl, which runs the derivative's, and the wide derivative through flow/wide/stage.tcl,
# which runs the next base's.
STAGE_RUN = $(if $(filter 1g,$(LEVEL)),GRADE_STAGE=$(1) $(PNR) -exit flow/grade_1g/stage.tcl,$(if $(filter compact,$(LEVEL)),COMPACT_STAGE=$(1) $(PNR) -exit flow/compact/stage.tcl,$(if $(filter lp,$(LEVEL)),COMPACT_STAGE=$(1) $(PNR) -exit flow/lp/stage.tcl,$(if $(filter wide,$(LEVEL)),COMPACT_STAGE=$(1) $(PNR) -exit flow/wide/stage.tcl,$(PNR) -exit flow/$(1).tcl))))
$(FLOW_DIR)/%.odb: $(FLOW_DIR)/stamps/%.inputs
	rm -f $@
	mkdir -p $(FLOW_DIR)/logs
	$(call STAGE_RUN,$*) 2>&1 | tee $(FLOW_DIR)/logs/$*.log

# Landing checks on the placed design
.PHONY: flow-checks equivalence

flow-checks: $(FLOW_DIR)/stitch.odb
	$(call STAGE_RUN,checks) 2>&1 | tee $(FLOW_DIR)/logs/checks.log

# Equivalence of the flow's last netlist with the RTL, with scan held off and its outputs removed.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder, with its inputs one level below.
EQUIV_DIR = $(FLOW_DIR)/equivalence
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7_LIBS)/asap7sc7p5t_$(kind))) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,$(ASAP7_LIBS)/$(macro).lib)

EQUIV_LOG = $(FLOW_DIR)/logs/eqcheck.log

equivalence: $(EQUIV_NETLIST) $(FLOW_DIR)/synth/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top oder_btq -G NUM_TABLES=$(NUM_TABLES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
	python3 tools/eqcheck_job.py --netlist $(EQUIV_NETLIST) --stages $(FLOW_DIR)/synth/stages \
	  --folder $(EQUIV_DIR) $(addprefix --lib ,$(EQUIV_LIBS))$(if $(EQUIV_JOB_ARGS), $(EQUIV_JOB_ARGS))
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee $(CURDIR)/$(EQUIV_LOG)


# Scan shift through every chain of a netlist, in the simulator with the kit's cell models
.PHONY: scan-shift

scan-shift: $(SCAN_NETLIST) $(FLOW_DIR)/stitch.odb
	python3 scripts/check_scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_DIR)/reports/scan_chains.txt \
	  --models $(wildcard sim/models/*.v) --work $(FLOW_DIR)/scan_shift \
	  --simulator "$(SIM) sim -nospecify --top scan_shift_tb -f" 2>&1 | tee $(FLOW_DIR)/logs/scan_shift.log

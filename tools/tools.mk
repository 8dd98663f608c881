# The team's tools and the rules that run them

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_EFFORT ?= high
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1; $(EQUIV) --version 2>&1)

# C0 synthesizes with A0's script and settings, which ask gatesyn for eight threads, so its runs are held
# to four cores. gatesyn writes the same netlist at any thread count. The equivalence jobs of C0 take
# four threads.
ifeq ($(LEVEL),c0)
SYNTH := taskset -c 0-3 $(SYNTH)
EQUIV_JOB_ARGS = --threads 4
endif

# Synthesis. The compact derivative synthesizes nothing of its own: it takes C0's netlist (Makefile).
ifneq ($(LEVEL),compact)
$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/stamps/synth.inputs
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	NUM_TABLES=$(NUM_TABLES) RTL_FILES="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(FLOW_DIR)/logs/synth.log
endif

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

# Layout stages, one script and one database each. The tree builder's skew bound is an option of
# the router's own, so it reaches flow/cts.tcl through CTS_ARGS. The grade runs each stage script
# through flow/grade_1g/stage.tcl.
$(FLOW_DIR)/cts.odb: export CTS_ARGS = -max_skew 40
# The compact derivative runs each through flow/compact/stage.tcl.
STAGE_RUN = $(if $(filter 1g,$(LEVEL)),GRADE_STAGE=$(1) $(PNR) -exit flow/grade_1g/stage.tcl,$(if $(filter compact,$(LEVEL)),COMPACT_STAGE=$(1) $(PNR) -exit flow/compact/stage.tcl,$(PNR) -exit flow/$(1).tcl))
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

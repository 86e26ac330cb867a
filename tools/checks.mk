# ----------------------------------------------------------------------
# checks.mk: equivalence and simulation checks of the netlists
# ----------------------------------------------------------------------

EQUIV_EXE = eqcheck
SIM_EXE   = poppy

CHECKS_DIR = build/checks

# A sed script named here edits the copy of the netlist that a check
# reads, so that a known fault can be planted.
EQUIV_NETLIST_EDIT ?=
SCAN_NETLIST_EDIT  ?=

# RTL files named here take the place of the design's file of the same
# name in the unknown-output simulation.
RESET_X_SUBSTITUTE ?=

.PHONY: equiv reset-x reset-x-rtl reset-x-netlist scan-shift

# ----------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------

# The last netlist of the CI flow: scan flops swapped and stitched,
# resized and buffered in placement.
PLACED_NETLIST = $(CHECKS_DIR)/netlist/$(DESIGN_NAME)_placed.v

$(PLACED_NETLIST): $(PLACE_DIR)/$(DESIGN_NAME)_placed.def
	mkdir -p $(@D)
	DB_FILE=$(ORFS_RESULTS)/3_place.odb VERILOG_FILE=$@ $(PNR_COMMAND) scripts/write_verilog.tcl 2>&1 \
	  | tee $(@D)/write_verilog.log

# ----------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its working
# folder, so it runs in the real folder with its inputs one below.
EQUIV_DIR = $(CHECKS_DIR)/equiv

# A proof takes under a minute. A fault can run to the budget and end
# without an answer, which fails as well.
EQUIV_BUDGET_S = 900

checks_empty :=
checks_space := $(checks_empty) $(checks_empty)
checks_comma := ,
EQUIV_LIBRARIES = [$(subst $(checks_space),$(checks_comma)$(checks_space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]

# Scan is held off and the scan outputs are left out of both designs.
# With two clocks the glitch rule is off. An x of the RTL (reads past
# the end of a table) lets the netlist take any value there.
EQUIV_NETLIST ?= $(PLACED_NETLIST)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --threads $(NUM_THREADS) --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  2>&1 | tee $(EQUIV_DIR)/ref.log
	sed -e '' $(addprefix -f ,$(EQUIV_NETLIST_EDIT)) $(EQUIV_NETLIST) > $(EQUIV_DIR)/netlist_scan.v
	python3 scripts/drop_output.py --port scan_out $(EQUIV_DIR)/netlist_scan.v $(EQUIV_DIR)/in/netlist.v
	rm -f $(EQUIV_DIR)/netlist_scan.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; golden_x=dont_care; \
	else \
	  golden_x=free; \
	fi; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(EQUIV_LIBRARIES)"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_host']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && start=$$SECONDS && \
	  $(EQUIV_EXE) --config job.yaml 2>&1 | tee run.log && \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' run.log && \
	  echo "equivalence: $(notdir $(EQUIV_NETLIST)) proved equal to the RTL in $$((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Cell models for gate-level simulation
# ----------------------------------------------------------------------

# The kit ships models of its RVT cells only. The LVT and SLVT cells
# have the same function, so their models are renamed copies, made
# outside the checkout.
CELL_MODEL_DIR   = $(CHECKS_DIR)/cells
KIT_CELL_MODELS  = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT_DIR)/verilog/stdcell/empty.v
CELL_MODEL_STAMP = $(CELL_MODEL_DIR)/models.f

$(CELL_MODEL_STAMP): $(KIT_CELL_MODELS)
	rm -rf $(CELL_MODEL_DIR)
	mkdir -p $(CELL_MODEL_DIR)
	for model in $(KIT_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELL_MODEL_DIR)/$${name}_$$vt.v; \
	  done; \
	done
	ls $(CELL_MODEL_DIR)/*.v > $@

MACRO_MODELS = $(wildcard $(RTL_DIR)/macro_models/*.sv)

# ----------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------

RESET_X_DIR   = $(CHECKS_DIR)/reset_x
RESET_X_BENCH = tests/reset_x/cdec_reset_x_tb.sv
RESET_X_RTL   = $(filter-out $(addprefix %/,$(notdir $(RESET_X_SUBSTITUTE))),$(RTL_FILES)) $(RESET_X_SUBSTITUTE)
RESET_X_PLUSARGS ?=
RESET_X_SIM   = $(SIM_EXE) sim --top cdec_reset_x_tb --seed 1 --threads $(NUM_THREADS) $(RESET_X_PLUSARGS)

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	rm -rf $(RESET_X_DIR)/rtl
	mkdir -p $(RESET_X_DIR)/rtl
	printf '%s\n' $(RESET_X_RTL) $(MACRO_MODELS) tests/models/ICGx1_ASAP7_75t_R.v $(RESET_X_BENCH) \
	  > $(RESET_X_DIR)/rtl/files.f
	$(RESET_X_SIM) -f $(RESET_X_DIR)/rtl/files.f 2>&1 | tee $(RESET_X_DIR)/rtl/sim.log
	grep -q '^reset_x: PASS' $(RESET_X_DIR)/rtl/sim.log

# The netlist starts from x in every register, with the kit's models and
# no timing.
reset-x-netlist: $(SYNTH_NETLIST) $(CELL_MODEL_STAMP)
	rm -rf $(RESET_X_DIR)/netlist
	mkdir -p $(RESET_X_DIR)/netlist
	{ cat $(CELL_MODEL_STAMP); printf '%s\n' $(MACRO_MODELS) $(SYNTH_NETLIST) $(RESET_X_BENCH); } \
	  > $(RESET_X_DIR)/netlist/files.f
	$(RESET_X_SIM) -nospecify -f $(RESET_X_DIR)/netlist/files.f 2>&1 | tee $(RESET_X_DIR)/netlist/sim.log
	grep -q '^reset_x: PASS' $(RESET_X_DIR)/netlist/sim.log

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

SCAN_DIR    = $(CHECKS_DIR)/scan_shift
SCAN_BENCH  = tests/scan_shift/cdec_scan_shift_tb.sv
SCAN_CHAINS = $(PLACE_DIR)/scan_chains.txt

# CI shifts the placed netlist. Sign-off names the final one, whose hold
# buffers may sit in the chains.
SCAN_NETLIST ?= $(PLACED_NETLIST)

# Chain lengths come from the stitching report, and together they must
# hold every scan flop of the netlist. Spare flops (spare_ prefix) stand
# outside the chains on purpose until a metal fix stitches one in, so
# they are counted apart, except those that the fix's map of used spares
# (SPARE_USED) names.
scan-shift: $(SCAN_NETLIST) $(CELL_MODEL_STAMP)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^clk_/ { printf "@%x %x\n", $$1, $$3; total += $$3 } \
	  END { print total > "$(SCAN_DIR)/chained.txt" }' $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.hex
	test "$$(wc -l < $(SCAN_DIR)/lengths.hex)" -eq 16
	sed -e '' $(addprefix -f ,$(SCAN_NETLIST_EDIT)) $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	used=$$( $(if $(SPARE_USED),awk -F'$(checks_comma)' '$$2 ~ /^SDF/ { print $$1 }' $(SPARE_USED) | sort -u | wc -l,echo 0) ); \
	  plain=$$(grep -E '^ *SDF[A-Za-z0-9_]+ ' $(SCAN_DIR)/netlist.v | grep -cvE '^ *SDF[A-Za-z0-9_]+ +spare_'); \
	  spares=$$(grep -cE '^ *SDF[A-Za-z0-9_]+ +spare_' $(SCAN_DIR)/netlist.v || true); \
	  echo $$((plain + used)) > $(SCAN_DIR)/scan_flops.txt; \
	  echo $$((spares - used)) > $(SCAN_DIR)/spare_flops.txt
	echo "scan_shift: $$(cat $(SCAN_DIR)/scan_flops.txt) scan flops, $$(cat $(SCAN_DIR)/chained.txt) in chains," \
	  "$$(cat $(SCAN_DIR)/spare_flops.txt) spare flops apart"
	cmp -s $(SCAN_DIR)/scan_flops.txt $(SCAN_DIR)/chained.txt
	{ cat $(CELL_MODEL_STAMP); printf '%s\n' $(MACRO_MODELS) $(SCAN_DIR)/netlist.v $(SCAN_BENCH); } \
	  > $(SCAN_DIR)/files.f
	$(SIM_EXE) sim --top cdec_scan_shift_tb --seed 1 --threads $(NUM_THREADS) -nospecify \
	  -f $(SCAN_DIR)/files.f +lengths=$(SCAN_DIR)/lengths.hex 2>&1 | tee $(SCAN_DIR)/sim.log
	grep -q '^scan_shift: PASS' $(SCAN_DIR)/sim.log

# ----------------------------------------------------------------------
# Bench runs beyond sign-off's bench check
# ----------------------------------------------------------------------

# Runs that sign-off's bench check can't make: the design runs of
# design.json again with the probes bound into the design (output FIFO
# occupancy and its full points, late reset views at the user ports);
# sign-off's extra runs, which it makes only under coverage and mutants;
# the reset views late at each user port (+spread), which needs a
# simulator that forces an input port apart from its net; the same
# inside the users, on copies of their RTL written by
# tests/reset_spread/spread_views.py (+spread=phase); and the one-lane
# build against the model, with the lane probe. Each entry is one run,
# its plusargs joined by commas.
BENCH_RUN_DIR       = $(CHECKS_DIR)/bench_runs
BENCH_PROBES        = tests/bench_probes/cdec_fifo_probe.sv tests/bench_probes/cdec_spread_probe.sv
BENCH_ONE_LANE      = tests/bench_probes/cdec_lane_probe.sv tests/bench_probes/cdec_one_lane.sv
BENCH_RUNS          = +test=test_mode +test=causes
BENCH_SPREAD_SEEDS  = 1 2 3 4
BENCH_SPREAD_TESTS  = core_sweep host_sweep core_reset host_reset
BENCH_ONE_LANE_RUNS = +test=basic +test=workload +test=errors +test=one_lane
BENCH_RUN_SIM       = $(SIM_EXE) sim --top cdec_slice_tb --threads $(NUM_THREADS)
BENCH_ONE_LANE_TOPS = --top cdec_one_lane -G LANES=1

# Summary lines that show a probe ran
BENCH_FIFO_SEEN   = ^output FIFO probe: at most
BENCH_SPREAD_SEEN = ^reset spread probe: user ports spread
BENCH_LANE_SEEN   = ^lane probe: [0-9]+ lane 0 table packets

# One run: $(1) files, $(2) seed, $(3) plusargs with commas, $(4) more
# options, $(5) log name, $(6) summary line of a probe that must run
# besides the FIFO probe. A run passes only when the simulator exits
# with 0 and its log has BENCH PASS, the probes' summary lines, and no
# BENCH FAIL or ERROR line, since the probes report after BENCH PASS.
# The shell stops at a failing command, so the exit code is caught and
# every run is made.
define bench_run
	plusargs=$$(echo "$(3)" | tr ',' ' '); log=$(BENCH_RUN_DIR)/$(5).log; \
	  $(BENCH_RUN_SIM) --seed $(2) $(4) -f $(1) $$plusargs +seed=$(2) +period_ns=1.176 > $$log 2>&1 \
	    && code=0 || code=$$?; \
	  runs=$$((runs + 1)); \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|^ERROR' $$log \
	    && grep -qE '$(BENCH_FIFO_SEEN)' $$log $(if $(6),&& grep -qE '$(6)' $$log); then \
	    echo "bench run $(5): PASS"; \
	  else \
	    echo "bench run $(5): FAIL (exit $$code, $$log)"; \
	    grep -m 5 -E 'BENCH FAIL|^ERROR' $$log || true; tail -n 3 $$log; failed=$$((failed + 1)); \
	  fi;
endef

.PHONY: bench-runs

bench-runs: bench-sources
	rm -rf $(BENCH_RUN_DIR)
	mkdir -p $(BENCH_RUN_DIR)/spread
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  design.json > $(BENCH_RUN_DIR)/files.f
	printf '%s\n' $(MACRO_MODELS) tests/models/ICGx1_ASAP7_75t_R.v $(BENCH_PROBES) >> $(BENCH_RUN_DIR)/files.f
	{ cat $(BENCH_RUN_DIR)/files.f; printf '%s\n' $(BENCH_ONE_LANE); } > $(BENCH_RUN_DIR)/one_lane.f
	python3 -c 'import json, sys; print("\n".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  design.json > $(BENCH_RUN_DIR)/design_runs.txt
	test "$$(wc -l < $(BENCH_RUN_DIR)/design_runs.txt)" -gt 0
	python3 tests/reset_spread/spread_views.py --rtl $(RTL_DIR) --out $(BENCH_RUN_DIR)/spread > $(BENCH_RUN_DIR)/spread.log
	{ cat $(BENCH_RUN_DIR)/spread/files.f; printf '%s\n' $(MACRO_MODELS) tests/models/ICGx1_ASAP7_75t_R.v $(BENCH_FILE) $(BENCH_PROBES); } \
	  > $(BENCH_RUN_DIR)/spread_all.f
	runs=0; failed=0; \
	for run in $$(cat $(BENCH_RUN_DIR)/design_runs.txt) $(BENCH_RUNS); do \
	  $(call bench_run,$(BENCH_RUN_DIR)/files.f,1,$$run,,$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' '_')) \
	done; \
	for test in $(BENCH_SPREAD_TESTS); do \
	  for seed in $(BENCH_SPREAD_SEEDS); do \
	    $(call bench_run,$(BENCH_RUN_DIR)/files.f,$$seed,+test=$$test$(checks_comma)+spread,,$${test}_spread_$$seed,$(BENCH_SPREAD_SEEN)) \
	    $(call bench_run,$(BENCH_RUN_DIR)/spread_all.f,$$seed,+test=$$test$(checks_comma)+spread=phase,,$${test}_spread_phase_$$seed) \
	  done; \
	done; \
	for run in $(BENCH_ONE_LANE_RUNS); do \
	  $(call bench_run,$(BENCH_RUN_DIR)/one_lane.f,1,$$run,$(BENCH_ONE_LANE_TOPS),one_lane_$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' '_'),$(BENCH_LANE_SEEN)) \
	done; \
	echo "bench runs: $$((runs - failed)) of $$runs pass"; \
	test $$failed -eq 0

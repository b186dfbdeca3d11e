# -----------------------------------------------------------------------------
# tools.mk : synthesis, equivalence and simulator commands
# -----------------------------------------------------------------------------
# Included by the Makefile, which defines BUILD and content_stamp.

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
PNR_EXE   := /usr/local/bin/laypnr
SYNTH_EXE := gatesyn
EQ_EXE    := eqcheck
SIM_RUN   := poppy sim

# Gate-level netlists run with the kit's cell models and no delays
SIM_NETLIST_FLAGS := -nospecify

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

KIT_DIR      := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P       := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_2P       := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P_SLOW  := $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
SRAM_1P_DEEP  := RM_IHPSG13_1P_1024x32_c2_bm_bist
SRAM_1P_DEEP_SLOW := $(SRAM_DIR)/lib/$(SRAM_1P_DEEP)_slow_1p08V_125C.lib
SRAM_2P_SLOW  := $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib

PHY_SLOW_LIB := views/rx_phy/rx_phy_slow.lib
PHY_LEF      := views/rx_phy/rx_phy.lef

# -----------------------------------------------------------------------------
# Sources of each level
# -----------------------------------------------------------------------------
COMMON_RTL    := rtl/kde_pkg.sv $(sort $(wildcard rtl/common/*.sv))
PARTITION_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/partition/*.sv))
ENGINE_RTL    := $(PARTITION_RTL) $(sort $(wildcard rtl/top/*.sv))

# The partition's slow view, once it exists, times the top's side of the
# broadcast and result buses.
PARTITION_SLOW_LIB ?=
DEEP_PARTITION_SLOW_LIB ?=

# Settings by level: sources, macro views, black boxes, clocks and resets
kde_partition_RTL    := $(PARTITION_RTL)
kde_partition_LIBS   := $(SRAM_1P_SLOW)
kde_partition_LEFS   := $(SRAM_DIR)/lef/$(SRAM_1P).lef
kde_partition_BOXES  :=
kde_partition_CLOCKS := clk
kde_partition_RESETS := rst_n

kde_engine_RTL    := $(ENGINE_RTL)
kde_engine_LIBS   := $(SRAM_1P_SLOW) $(SRAM_2P_SLOW) $(PHY_SLOW_LIB) $(PARTITION_SLOW_LIB)
kde_engine_LEFS   := $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef $(PHY_LEF)
kde_engine_BOXES  := kde_partition rx_phy
kde_engine_CLOCKS := core_clk sc_clk scan_clk
kde_engine_RESETS := core_rst_n phy_rst_n sc_rst_n

# The deep-bank derivative: the same sources elaborated with KDE_DEEP_BANKS
kde_deep_partition_RTL     := $(PARTITION_RTL)
kde_deep_partition_LIBS    := $(SRAM_1P_DEEP_SLOW)
kde_deep_partition_LEFS    := $(SRAM_DIR)/lef/$(SRAM_1P_DEEP).lef
kde_deep_partition_BOXES   :=
kde_deep_partition_CLOCKS  := clk
kde_deep_partition_RESETS  := rst_n
kde_deep_partition_DEFINES := KDE_DEEP_BANKS

kde_deep_engine_RTL     := $(ENGINE_RTL)
kde_deep_engine_LIBS    := $(SRAM_1P_SLOW) $(SRAM_2P_SLOW) $(PHY_SLOW_LIB) $(DEEP_PARTITION_SLOW_LIB)
kde_deep_engine_LEFS    := $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef $(PHY_LEF)
kde_deep_engine_BOXES   := kde_deep_partition rx_phy
kde_deep_engine_CLOCKS  := $(kde_engine_CLOCKS)
kde_deep_engine_RESETS  := $(kde_engine_RESETS)
kde_deep_engine_DEFINES := KDE_DEEP_BANKS

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# A level is synthesized again when its stamp changes, which holds the hash
# of its sources, SDC, script and settings.
synth_settings = SYNTH_TOP=$(1) \
	SYNTH_RTL="$($(1)_RTL)" \
	SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_CELL_LIB=$(KIT_SLOW_LIB) \
	SYNTH_MACRO_LIBS="$($(1)_LIBS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $($(1)_LEFS)" \
	SYNTH_BLACKBOXES="$($(1)_BOXES)" \
	SYNTH_RESETS="$($(1)_RESETS)" \
	SYNTH_DEFINES="$($(1)_DEFINES)"

define synthesize_level
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synth_settings,$(1)) SYNTH_OUT=$(@D) \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth_results.txt
endef

#   $(1) level, $(2) further inputs
define synth_rules
$$(BUILD)/$(1)/stamps/synth: $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl $(2) FORCE
	$$(call content_stamp,,$$(call synth_settings,$(1)))

$$(BUILD)/$(1)/synth/synth.v: $$(BUILD)/$(1)/stamps/synth
	$$(call synthesize_level,$(1))
endef

$(eval $(call synth_rules,kde_partition))
$(eval $(call synth_rules,kde_engine,$(PHY_SLOW_LIB) $(PHY_LEF)))
$(eval $(call synth_rules,kde_deep_partition))
$(eval $(call synth_rules,kde_deep_engine,$(PHY_SLOW_LIB) $(PHY_LEF)))

# -----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# -----------------------------------------------------------------------------
# make equiv EQ_TOP=kde_partition EQ_NETLIST=build/kde_partition/synth/synth.v
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs in in/. Scan is held off and
# the scan outputs are compared on neither side. Where the reference holds x
# (an unreachable case arm, an index past an array), any value may stand in
# for it, and registers without a reset may hold any value after the reset.
EQ_TOP     ?= kde_partition
EQ_NETLIST ?= $(BUILD)/$(EQ_TOP)/synth/synth.v
EQ_STAGES  ?= $(BUILD)/$(EQ_TOP)/synth/stages
EQ_DIR     ?= $(BUILD)/$(EQ_TOP)/equiv
EQ_WALL_S  ?= 3600

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_list   = [$(subst $(eq_space),$(eq_comma) ,$(foreach word,$(1),'$(word)'))]
eq_zeros  = {$(subst @, ,$(subst $(eq_space),$(eq_comma)@,$(foreach word,$(1),$(word):@0)))}
eq_libs  := $(KIT_SLOW_LIB) $($(EQ_TOP)_LIBS)

.PHONY: equiv
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_EXE) ref --top $(EQ_TOP) $(foreach lib,$(eq_libs),--lib $(lib)) \
	  $(foreach name,$($(EQ_TOP)_DEFINES),-D $(name)) \
	  $(foreach box,$($(EQ_TOP)_BOXES),--blackbox $(box)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $($(EQ_TOP)_RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_TOP) scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	then golden_x=dont_care; else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQ_TOP)'"; \
	  echo "verilog_design2_top: '$(EQ_TOP)'"; \
	  echo "liberty_files: $(call eq_list,$(abspath $(eq_libs)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eq_list,$($(EQ_TOP)_CLOCKS))"; \
	  echo "reset: $(call eq_zeros,$($(EQ_TOP)_RESETS))"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: $(call eq_zeros,scan_en)"; \
	  $(if $(word 2,$($(EQ_TOP)_CLOCKS)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQ_EXE) --config job.yaml

# -----------------------------------------------------------------------------
# Equivalence of the base's netlists with a release's
# -----------------------------------------------------------------------------
# make equiv-release: the release's sources, taken from its commit, are
# synthesized in their own folder, and each base level's netlist is proved
# equal to that release's, register by register. The black boxes' ports come
# from the reference writer, as in make equiv.
EQ_RELEASE        ?= 273a3d9
EQ_RELEASE_DIR    ?= $(BUILD)/release_$(EQ_RELEASE)
EQ_RELEASE_LEVELS ?= kde_partition kde_engine

.PHONY: equiv-release
equiv-release: $(foreach level,$(EQ_RELEASE_LEVELS),$(BUILD)/$(level)/synth/synth.v)
	rm -rf $(EQ_RELEASE_DIR) && mkdir -p $(EQ_RELEASE_DIR)/project
	git archive $(EQ_RELEASE) | tar -x -C $(EQ_RELEASE_DIR)/project
	$(MAKE) --no-print-directory -C $(EQ_RELEASE_DIR)/project \
	  $(foreach level,$(EQ_RELEASE_LEVELS),build/$(level)/synth/synth.v) > $(EQ_RELEASE_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(EQ_RELEASE_DIR)/synth.log; exit 1; }
	$(foreach level,$(EQ_RELEASE_LEVELS),$(call equiv_release_level,$(level)) &&) true

#   $(1) level
define equiv_release_level
	mkdir -p $(EQ_RELEASE_DIR)/$(1)/in && \
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(KIT_SLOW_LIB) $($(1)_LIBS),--lib $(lib)) \
	  $(foreach box,$($(1)_BOXES),--blackbox $(box)) \
	  -o $(EQ_RELEASE_DIR)/$(1)/in/ref.v $($(1)_RTL) > $(EQ_RELEASE_DIR)/$(1)/ref.log 2>&1 && \
	cp $(EQ_RELEASE_DIR)/project/build/$(1)/synth/synth.v $(EQ_RELEASE_DIR)/$(1)/in/release.v && \
	cp $(BUILD)/$(1)/synth/synth.v $(EQ_RELEASE_DIR)/$(1)/in/head.v && \
	{ echo "input_paths:"; \
	  echo "  - ['in/release.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/head.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call eq_list,$(abspath $(KIT_SLOW_LIB) $($(1)_LIBS)))"; \
	  echo "clock: $(call eq_list,$($(1)_CLOCKS))"; \
	  $(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQ_RELEASE_DIR)/$(1)/job.yaml && \
	( cd "$$(realpath $(EQ_RELEASE_DIR)/$(1))" && $(EQ_EXE) --config job.yaml ) && \
	echo "PASS  $(1): netlist equivalent to release $(EQ_RELEASE)'s"
endef

# =============================================================================
# Simulation checks of the engine
# =============================================================================

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The PHY model replaces the PHY's port view, and the kit's functional models
# stand in for the SRAM macros and the instantiated cells.
CELL_VERILOG_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SIM_KIT_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_DIR)/verilog/$(SRAM_1P).v \
                  $(SRAM_DIR)/verilog/$(SRAM_1P_DEEP).v \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SRAM_DIR)/verilog/$(SRAM_2P).v \
                  $(CELL_VERILOG_DIR)/sg13g2_udp.v \
                  $(CELL_VERILOG_DIR)/sg13g2_stdcell.v
# SIM_ROOT holds the rtl/ and tb/ folders and the design file that the
# simulations read, the project's own by default.
SIM_ROOT       ?= .
SIM_ENGINE_RTL  = $(addprefix $(SIM_ROOT)/,$(filter-out rtl/top/rx_phy.sv,$(ENGINE_RTL)))
SIM_BENCH_BASE  = $(SIM_ROOT)/tb/kde_tb_pkg.sv views/rx_phy/rx_phy_model.sv
SIM_SOURCES     = $(SIM_KIT_MODELS) $(SIM_ENGINE_RTL) $(SIM_BENCH_BASE)

SIM_THREADS := 4
SIM_FLAGS    = +define+FUNCTIONAL $(foreach name,$($(TOP_LEVEL)_DEFINES),+define+$(name)) -nospecify --timescale 1ns/1ps \
               --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# -----------------------------------------------------------------------------
# Unknown outputs after reset
# -----------------------------------------------------------------------------
XCHECK_DIR    ?= $(BUILD)/$(TOP_LEVEL)/xcheck
XCHECK_WALL_S ?= 60

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	timeout $(XCHECK_WALL_S) $(SIM_RUN) $(SIM_FLAGS) --top kde_xcheck_tb \
	  $(SIM_SOURCES) $(SIM_ROOT)/tb/kde_xcheck_tb.sv $(SIM_ROOT)/tb/kde_xcheck_enables.sv > $(XCHECK_DIR)/sim.log 2>&1 \
	  || { tail -n 30 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(XCHECK_DIR)/sim.log || { tail -n 30 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep -E '^(\[|BENCH)' $(XCHECK_DIR)/sim.log

# -----------------------------------------------------------------------------
# Reset runs from a random start state
# -----------------------------------------------------------------------------
# Every register of the engine starts from a value drawn by the seed
# instead of x. A run passes only with exit status 0 and the bench's pass
# line, so an assertion that fires ahead of the bench's own checks fails it.
RANDOM_START_DIR    ?= $(BUILD)/$(TOP_LEVEL)/random_start
RANDOM_START_TESTS  ?= reset_all reset_core
RANDOM_START_SEEDS  ?= 1 2 3
RANDOM_START_WALL_S ?= 300

.PHONY: random-start
random-start:
	@mkdir -p $(RANDOM_START_DIR)
	@failed=0; \
	for test in $(RANDOM_START_TESTS); do \
	  for seed in $(RANDOM_START_SEEDS); do \
	    log=$(RANDOM_START_DIR)/$$test.seed$$seed.log; \
	    timeout $(RANDOM_START_WALL_S) $(SIM_RUN) $(SIM_FLAGS) --top kde_tb \
	      --two-state=random:$$seed --two-state-module $(TOP_LEVEL) \
	      $(SIM_SOURCES) $(SIM_ROOT)/tb/kde_tb.sv +test=$$test > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	      echo "random-start $$test seed $$seed: pass"; \
	    else \
	      failed=1; \
	      echo "random-start $$test seed $$seed: FAIL, exit status $$status, $$log"; \
	      if grep -q -E '^(ERROR|BENCH FAIL)' $$log; \
	      then grep -A1 -E '^(ERROR|BENCH FAIL)' $$log | head -n 20; \
	      else tail -n 10 $$log; fi; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Datapath clock gates
# -----------------------------------------------------------------------------
# The bench's runs with tb/kde_gate_check.sv bound into every partition,
# which counts the edges of its gated clock against the operations at its
# ports, and tb/kde_gate_watch.sv, which holds every other clock gate to its
# load condition. The runs and their arguments are the bench's own, read from
# the part's design description, so that the two lists cannot drift; an unreadable or empty list
# fails. A run passes with exit status 0, the bench's pass line, no failure
# line and exactly GATE_PASSES pass lines: two from each of the four
# partitions (datapath and capture gates) and one from each of the top's 16
# gates (5 in the dispatcher, 3 in the ranker, 3 entries and the output
# register of the result queue, 4 in the register port). A mutated module can
# stand in for its RTL through SIM_ENGINE_RTL.
GATE_DIR      ?= $(BUILD)/$(TOP_LEVEL)/gate_check
GATE_WALL_S   ?= 300
GATE_PASSES   := 24
GATE_CHECKERS := $(SIM_ROOT)/tb/kde_gate_check.sv $(SIM_ROOT)/tb/kde_gate_watch.sv
bench_runs_read = python3 -c 'import json; runs = json.load(open("$(SIM_ROOT)/$(1)"))["bench"]["plusargs"]; \
  assert runs and all(r.startswith("+test=") and "," not in r for r in runs); \
  print(" ".join(r.replace(" ", ",") for r in runs))'
GATE_RUNS_READ = $(call bench_runs_read,$(PART_DESIGN))

.PHONY: gate-check
gate-check:
	@mkdir -p $(GATE_DIR)
	@runs=$$($(GATE_RUNS_READ)) && [ -n "$$runs" ] \
	  || { echo "gate-check: FAIL, the bench's runs could not be read from $(PART_DESIGN)"; exit 1; }; \
	failed=0; \
	for run in $$runs; do \
	  args=$$(echo $$run | tr , ' '); \
	  test=$${run#+test=}; test=$${test%%,*}; \
	  log=$(GATE_DIR)/$$test.log; \
	  timeout $(GATE_WALL_S) $(SIM_RUN) $(SIM_FLAGS) --top kde_tb \
	    $(SIM_SOURCES) $(SIM_ROOT)/tb/kde_tb.sv $(GATE_CHECKERS) $$args > $$log 2>&1; \
	  status=$$?; \
	  passes=$$(grep -c '^GATE PASS' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log \
	     && [ "$$passes" -eq $(GATE_PASSES) ] && ! grep -q 'GATE FAIL' $$log; then \
	    echo "gate-check $$args: pass, $$passes gates"; \
	  else \
	    failed=1; \
	    echo "gate-check $$args: FAIL, exit status $$status, $$passes of $(GATE_PASSES) gates passed, $$log"; \
	    grep -E '^(GATE FAIL|BENCH FAIL)' $$log | head -n 10; \
	  fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Register-port request held while the core reads it
# -----------------------------------------------------------------------------
# The bench's register-port and reset runs with tb/kde_request_hold.sv bound
# into the core side of the register port. It fails when the request's write
# flag, address or data change in a core cycle that may read them: one that
# begins with the synchronized request up, an access under way or a map or
# bank request out to the dispatcher. Each run named must be one of the
# part's bench runs in its design description. A run passes with exit status
# 0, the bench's pass line, exactly HOLD_PASSES pass lines (one core side)
# and no failure line. A mutated module can stand in for its RTL through
# SIM_ENGINE_RTL.
HOLD_DIR     ?= $(BUILD)/$(TOP_LEVEL)/request_hold
HOLD_WALL_S  ?= 300
HOLD_RUNS    ?= +test=regport +test=reset_core +test=reset_sc +test=reset_all
HOLD_PASSES  := 1
HOLD_CHECKER := $(SIM_ROOT)/tb/kde_request_hold.sv

.PHONY: request-hold
request-hold:
	@mkdir -p $(HOLD_DIR)
	@runs=$$($(call bench_runs_read,$(PART_DESIGN))) && [ -n "$$runs" ] \
	  || { echo "request-hold: FAIL, the bench's runs could not be read from $(PART_DESIGN)"; exit 1; }; \
	[ -n "$(strip $(HOLD_RUNS))" ] || { echo "request-hold: FAIL, HOLD_RUNS names no run"; exit 1; }; \
	failed=0; \
	for run in $(HOLD_RUNS); do \
	  case " $$runs " in \
	    *" $$run "*) ;; \
	    *) failed=1; echo "request-hold $$run: FAIL, not a bench run of $(PART_DESIGN)"; continue;; \
	  esac; \
	  args=$$(echo $$run | tr , ' '); \
	  test=$${run#+test=}; test=$${test%%,*}; \
	  log=$(HOLD_DIR)/$$test.log; \
	  timeout $(HOLD_WALL_S) $(SIM_RUN) $(SIM_FLAGS) --top kde_tb \
	    $(SIM_SOURCES) $(SIM_ROOT)/tb/kde_tb.sv $(HOLD_CHECKER) $$args > $$log 2>&1; \
	  status=$$?; \
	  passes=$$(grep -c '^HOLD PASS' $$log); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log \
	     && [ "$$passes" -eq $(HOLD_PASSES) ] && ! grep -q -E '(HOLD|BENCH) FAIL' $$log; then \
	    echo "request-hold $$args: pass, $$(grep '^HOLD PASS' $$log | sed 's/^[^]]*\]: //')"; \
	  else \
	    failed=1; \
	    echo "request-hold $$args: FAIL, exit status $$status, $$passes of $(HOLD_PASSES) pass lines, $$log"; \
	    grep -E '^(HOLD FAIL|BENCH FAIL)' $$log | head -n 10; \
	  fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Bench at the 115 MHz grade
# -----------------------------------------------------------------------------
# The bench's runs of design.json on the RTL with core_clk at the slower
# grade's period, so that one release serves both grades. A run passes with
# exit status 0, the bench's pass line and the bench's own note of the core
# period given. That note is checked because the bench's default period is
# 8.695 ns, so a misspelt plusarg would otherwise pass at the default.
BENCH_ALT_PERIOD_NS := 8.695
BENCH_ALT_DIR       ?= $(BUILD)/kde_engine/bench_$(BENCH_ALT_PERIOD_NS)ns
BENCH_ALT_WALL_S    ?= 300

.PHONY: bench-115
bench-115:
	@mkdir -p $(BENCH_ALT_DIR)
	@core=$$(printf '%.3f' '$(BENCH_ALT_PERIOD_NS)' 2>/dev/null) \
	  && awk 'BEGIN { exit !($(BENCH_ALT_PERIOD_NS) + 0 > 0) }' </dev/null \
	  || { echo "bench-115: FAIL, '$(BENCH_ALT_PERIOD_NS)' is not a period in ns"; exit 1; }; \
	runs=$$($(call bench_runs_read,design.json)) && [ -n "$$runs" ] \
	  || { echo "bench-115: FAIL, the bench's runs could not be read from design.json"; exit 1; }; \
	failed=0; \
	for run in $$runs; do \
	  args="$$(echo $$run | tr , ' ') +period_ns=$(BENCH_ALT_PERIOD_NS)"; \
	  test=$${run#+test=}; test=$${test%%,*}; \
	  log=$(BENCH_ALT_DIR)/$$test.log; \
	  timeout $(BENCH_ALT_WALL_S) $(SIM_RUN) $(SIM_FLAGS) --top kde_tb \
	    $(SIM_SOURCES) $(SIM_ROOT)/tb/kde_tb.sv $$args > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log \
	     && grep -q "\] test $$test, .*, core $$core ns," $$log; then \
	    echo "bench-115 $$args: pass"; \
	    grep '^FIGURE' $$log | sed 's/^/  /'; \
	  else \
	    failed=1; \
	    echo "bench-115 $$args: FAIL, exit status $$status, $$log"; \
	    grep -q "\] test $$test, .*, core $$core ns," $$log \
	      || echo "  no note of test $$test at core $$core ns"; \
	    if grep -q -E '^(ERROR|BENCH FAIL)' $$log; \
	    then grep -A1 -E '^(ERROR|BENCH FAIL)' $$log | head -n 20; \
	    else tail -n 10 $$log; fi; \
	  fi; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Outputs against a release, cycle by cycle
# -----------------------------------------------------------------------------
# make output-compare: each of the part's bench runs, with
# tb/kde_output_trace.sv bound into the top and the four partitions, on the
# sources under test and on the RTL of the release's commit. Both sides run
# the current bench and cases. A run passes when both sides exit with status
# 0 and the bench's pass line, each prints one TRACE line for each of the
# top's two clock domains and for each partition, all with edges counted, and
# the two sides agree on every instance's edge count and hash. Missing,
# unparsed or extra lines and time-outs fail. A run that differs is repeated
# on both sides with per-edge dumps, which give the first edge that differs.
# A mutated copy of the sources can stand in through SIM_ENGINE_RTL.
OUTPUT_RELEASE     ?= 5c3f107
OUTPUT_RELEASE_DIR ?= $(BUILD)/release_$(OUTPUT_RELEASE)
OUTPUT_DIR         ?= $(BUILD)/$(TOP_LEVEL)/output_compare
OUTPUT_WALL_S      ?= 300
OUTPUT_JOBS        ?= 3
OUTPUT_TRACES      := 6
OUTPUT_PARTITIONS  := 4

#   $(1) folder that holds rtl/
output_rtl = $(1)/rtl/kde_pkg.sv $(sort $(wildcard $(1)/rtl/common/*.sv)) \
  $(sort $(wildcard $(1)/rtl/partition/*.sv)) \
  $(filter-out %/rtl/top/rx_phy.sv,$(sort $(wildcard $(1)/rtl/top/*.sv)))

#   $(1) RTL sources
output_sim = timeout $(OUTPUT_WALL_S) $(SIM_RUN) $(SIM_FLAGS) --top kde_tb \
  $(SIM_KIT_MODELS) $(1) $(SIM_BENCH_BASE) $(SIM_ROOT)/tb/kde_tb.sv $(SIM_ROOT)/tb/kde_output_trace.sv

# Only rtl/ is taken from the release. The wildcards of output_rtl are
# expanded after this has run.
.PHONY: output-release-rtl
output-release-rtl:
	rm -rf $(OUTPUT_RELEASE_DIR)/rtl && mkdir -p $(OUTPUT_RELEASE_DIR)
	git archive --format=tar -o $(OUTPUT_RELEASE_DIR)/rtl.tar $(OUTPUT_RELEASE) rtl
	tar -x -f $(OUTPUT_RELEASE_DIR)/rtl.tar -C $(OUTPUT_RELEASE_DIR) && rm $(OUTPUT_RELEASE_DIR)/rtl.tar
	@test -f $(OUTPUT_RELEASE_DIR)/rtl/kde_pkg.sv \
	  || { echo "output-compare: FAIL, no RTL extracted from $(OUTPUT_RELEASE)"; exit 1; }

.PHONY: output-compare
output-compare: output-release-rtl
	@rm -rf $(OUTPUT_DIR) && mkdir -p $(OUTPUT_DIR)/head $(OUTPUT_DIR)/release
	@runs=$$($(call bench_runs_read,$(PART_DESIGN))) && [ -n "$$runs" ] \
	  || { echo "output-compare: FAIL, the bench's runs could not be read from $(PART_DESIGN)"; exit 1; }; \
	simulate() { \
	  if [ "$$1" = head ]; \
	  then $(call output_sim,$(SIM_ENGINE_RTL)) $$3 > $$2.log 2>&1; \
	  else $(call output_sim,$(call output_rtl,$(OUTPUT_RELEASE_DIR))) $$3 > $$2.log 2>&1; fi; \
	  echo $$? > $$2.status; \
	}; \
	run_name() { echo "$$1" | sed 's/^+test=//; s/,+/./g; s/=//g'; }; \
	\
	started=0; \
	for run in $$runs; do \
	  name=$$(run_name $$run); \
	  for side in head release; do \
	    simulate $$side $(OUTPUT_DIR)/$$side/$$name "$$(echo $$run | tr , ' ')" & \
	    started=$$((started + 1)); \
	    if [ $$((started % $(OUTPUT_JOBS))) -eq 0 ]; then wait; fi; \
	  done; \
	done; \
	wait; \
	\
	failed=0; passed=0; \
	for run in $$runs; do \
	  args=$$(echo $$run | tr , ' '); \
	  name=$$(run_name $$run); \
	  problems=""; \
	  for side in release head; do \
	    base=$(OUTPUT_DIR)/$$side/$$name; \
	    status=$$(cat $$base.status 2>/dev/null); \
	    case "$$status" in \
	      0) ;; \
	      124) problems="$$problems|$$side timed out after $(OUTPUT_WALL_S) s, $$base.log";; \
	      *) problems="$$problems|$$side exit status $${status:-missing}, $$base.log";; \
	    esac; \
	    grep -q '^BENCH PASS' $$base.log 2>/dev/null \
	      || problems="$$problems|$$side has no BENCH PASS, $$base.log"; \
	    grep '^TRACE' $$base.log 2>/dev/null | sort > $$base.trace; \
	    lines=$$(wc -l < $$base.trace); \
	    partitions=$$(grep -c -E '^TRACE [^ ]+\.u_output_trace ' $$base.trace); \
	    [ "$$lines" -eq $(OUTPUT_TRACES) ] && [ "$$partitions" -eq $(OUTPUT_PARTITIONS) ] \
	      || problems="$$problems|$$side has $$lines TRACE lines ($$partitions of partitions), $(OUTPUT_TRACES) ($(OUTPUT_PARTITIONS)) expected"; \
	    grep -v -E '^TRACE [^ ]+ edges [1-9][0-9]* hash [0-9a-f]{16}$$' $$base.trace > $$base.unparsed; \
	    [ -s $$base.unparsed ] \
	      && problems="$$problems|$$side has an unparsed TRACE line: $$(head -n 1 $$base.unparsed)"; \
	  done; \
	  awk 'NR == FNR { release[$$2] = $$4 " " $$6; next } \
	       { seen[$$2] = 1 } \
	       !($$2 in release) { print $$2 " only in head"; next } \
	       release[$$2] != $$4 " " $$6 { split(release[$$2], value, " "); \
	         print $$2 " differs, release edges " value[1] " hash " value[2] ", head edges " $$4 " hash " $$6 } \
	       END { for (path in release) if (!(path in seen)) print path " only in release" }' \
	    $(OUTPUT_DIR)/release/$$name.trace $(OUTPUT_DIR)/head/$$name.trace > $(OUTPUT_DIR)/$$name.diff; \
	  if [ -z "$$problems" ] && [ ! -s $(OUTPUT_DIR)/$$name.diff ]; then \
	    passed=$$((passed + 1)); \
	    echo "output-compare $$args: pass, $$(wc -l < $(OUTPUT_DIR)/head/$$name.trace) instances equal"; \
	    continue; \
	  fi; \
	  failed=$$((failed + 1)); \
	  echo "output-compare $$args: FAIL"; \
	  echo "$$problems" | tr '|' '\n' | sed '/^$$/d; s/^/  /'; \
	  sed 's/^/  /' $(OUTPUT_DIR)/$$name.diff; \
	  [ -s $(OUTPUT_DIR)/$$name.diff ] || continue; \
	  \
	  mkdir -p $(OUTPUT_DIR)/dump/head $(OUTPUT_DIR)/dump/release; \
	  for side in head release; do \
	    simulate $$side $(OUTPUT_DIR)/dump/$$side/$$name "$$args +trace_dump=$(OUTPUT_DIR)/dump/$$side/$$name." & \
	  done; \
	  wait; \
	  for path in $$(awk '{ print $$1 }' $(OUTPUT_DIR)/$$name.diff); do \
	    release_dump=$(OUTPUT_DIR)/dump/release/$$name.$$path.trace; \
	    head_dump=$(OUTPUT_DIR)/dump/head/$$name.$$path.trace; \
	    if [ ! -s $$release_dump ] || [ ! -s $$head_dump ]; then \
	      echo "  $$path: no per-edge dump on both sides"; continue; \
	    fi; \
	    awk -v path=$$path 'NR == FNR { release[FNR] = $$0; count = FNR; next } \
	      FNR == 1 { names = $$0; sub(/^# edge /, "", names); next } \
	      FNR > count || release[FNR] != $$0 { \
	        print "  " path ": first difference at edge " $$1; \
	        print "    edge    " names; \
	        print "    release " (FNR > count ? "ended" : release[FNR]); \
	        print "    head    " $$0; found = 1; exit } \
	      END { if (!found && FNR < count) \
	              print "  " path ": head ended before edge " (FNR) ", release goes on"; \
	            else if (!found) print "  " path ": the dumps do not differ" }' \
	      $$release_dump $$head_dump; \
	  done; \
	done > $(OUTPUT_DIR)/summary.txt; \
	echo "output-compare PART=$(PART) against $(OUTPUT_RELEASE): $$passed runs equal, $$failed failed" >> $(OUTPUT_DIR)/summary.txt; \
	cat $(OUTPUT_DIR)/summary.txt; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# =============================================================================
# Scan shift through the routed netlists
# =============================================================================
# Run by the scan-shift check of scripts/checks.mk. The netlists run with the
# kit's cell models and without delays, and the PHY by its port view.
#   $(1) 1 for the engine, 0 for the partition
#   $(2) netlists
#   $(3) chain lengths, one hex value a line
#   $(4) log
#   $(5) defines of the part
SCAN_SIM_WALL_S ?= 600

scan_shift_sim = timeout $(SCAN_SIM_WALL_S) $(SIM_RUN) +define+FUNCTIONAL $(foreach name,$(5),+define+$(name)) -nospecify \
  --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --top scan_shift_tb -G ENGINE=$(1) $(SIM_KIT_MODELS) $(2) rtl/top/rx_phy.sv \
  scripts/scan_shift_tb.sv +lengths=$(3) > $(4) 2>&1

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/top
PYTHON  ?= python3
JOBS    ?= 2

# SOURCES
# RTL_DIR can point at a copy of the RTL tree, to run the testbench on a fixed state of
# the units.
RTL_DIR ?= $(ROOT)/rtl
COMMON  := $(RTL_DIR)/common/secded_pkg.sv \
           $(filter-out %/secded_pkg.sv %/dp16kd_blackbox.sv,$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
PKGS    := $(addprefix $(RTL_DIR)/,link/link_pkg.sv engine/engine_pkg.sv reorder/reorder_pkg.sv \
           stitcher/stitcher_pkg.sv tx/tx_pkg.sv regbus/regbus_pkg.sv splitter/splitter_pkg.sv)
UNITS   := $(filter-out %_pkg.sv,$(sort $(wildcard $(addprefix $(RTL_DIR)/,$(addsuffix /*.sv,link sram splitter \
           engine reorder stitcher tx regbus)))))
TOP     := $(addprefix $(RTL_DIR)/top/,ecp5_blackbox.sv pcu_resets.sv pcu_events.sv pcu_top.sv)
RTL     := $(COMMON) $(PKGS) $(UNITS) $(TOP)
PRIMS   := $(sort $(wildcard $(ROOT)/tb/prims/*.v)) $(ROOT)/tb/sram/ecp5_io_models.sv
MODELS  := $(PRIMS) $(ROOT)/tb/common/models/DP16KD.sv
TB      := $(ROOT)/tb/sram/sram_model.sv $(ROOT)/tb/tx/mass_memory.sv $(ROOT)/tb/regbus/spi_host.sv \
           front_end.sv tb_top.sv
SLANG   := read_slang -DSYNTHESIS --best-effort-hierarchy $(RTL) $(RTL_DIR)/common/dp16kd_blackbox.sv --top pcu_top

VFLAGS  := --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) --build-jobs $(JOBS) -Wno-fatal -Wno-lint \
           -Wno-style -DSIMULATION --top-module tb_top

# The CI build shortens the power-up SRAM fill to CI_FILL words a channel through the
# top level's SRAM_FILL_WORDS parameter. The full build fills all 1M words.
CI_FILL := 2048

CI_TESTS   := $(shell $(PYTHON) top_driver.py list)
POWER_TESTS := $(filter power_%,$(CI_TESTS))
FULL_TESTS := $(shell $(PYTHON) top_driver.py list --full)

CI_SIM   := $(BUILD)/ci/Vtb_top
FULL_SIM := $(BUILD)/full/Vtb_top

.PHONY: test full lint build synth xcheck four_state netlist negative clean summary \
        $(addprefix ci-,$(CI_TESTS)) $(addprefix full-,$(FULL_TESTS))

# Every run goes ahead when another fails, and the target fails at the end.
test: lint
	@failed=0; \
	$(MAKE) --no-print-directory -k -j $(JOBS) $(addprefix ci-,$(CI_TESTS)) || failed=1; \
	$(PYTHON) top_driver.py negative stalls $(BUILD)/ci-stalls || failed=1; \
	$(PYTHON) top_driver.py negative resets_a $(BUILD)/ci-resets_a || failed=1; \
	$(MAKE) --no-print-directory summary RUNS="$(addprefix ci-,$(CI_TESTS))"; \
	if [ $$failed = 0 ]; then echo "PASS make test in tb/top"; else echo "FAIL make test in tb/top"; exit 1; fi

# The check must fail on damaged copies of a passing run.
negative:
	$(PYTHON) top_driver.py negative stalls $(BUILD)/ci-stalls
	$(PYTHON) top_driver.py negative resets_a $(BUILD)/ci-resets_a

full: lint
	@failed=0; \
	$(MAKE) --no-print-directory -k -j $(JOBS) $(addprefix full-,$(FULL_TESTS)) || failed=1; \
	$(MAKE) --no-print-directory summary RUNS="$(addprefix full-,$(FULL_TESTS))"; \
	if [ $$failed = 0 ]; then echo "PASS make full in tb/top"; else echo "FAIL make full in tb/top"; exit 1; fi

summary:
	@for run in $(RUNS); do \
	  grep -h "frames decoded\|power-up states" $(BUILD)/$$run/check.log 2>/dev/null || echo "$$run: no check result"; \
	  grep -h "^PASS\|^FAIL" $(BUILD)/$$run/check.log 2>/dev/null | tail -1 || true; \
	done

# LINT
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --timing waivers.vlt $(RTL) $(MODELS) --top-module pcu_top
	TMPDIR=/tmp yosys -q -p "$(SLANG); hierarchy -check"
	@echo "PASS lint"

# SIMULATORS
build: $(CI_SIM)

$(CI_SIM): $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)/ci
	verilator $(VFLAGS) -GFILL_WORDS=$(CI_FILL) --Mdir $(BUILD)/ci $(RTL) $(MODELS) $(TB) \
	  > $(BUILD)/ci.build.log 2>&1 || { tail -30 $(BUILD)/ci.build.log; exit 1; }

$(FULL_SIM): $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)/full
	verilator $(VFLAGS) --Mdir $(BUILD)/full $(RTL) $(MODELS) $(TB) \
	  > $(BUILD)/full.build.log 2>&1 || { tail -30 $(BUILD)/full.build.log; exit 1; }

# RUNS
# A run passes only if the simulation prints its DONE line and the model check of the
# received stream prints PASS, so a crash, a time-out or a missing file fails it.
$(addprefix ci-,$(filter-out $(POWER_TESTS),$(CI_TESTS))): ci-%: $(CI_SIM)
	rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	$(PYTHON) top_driver.py prepare $* $(BUILD)/$@
	timeout 1200 $(CI_SIM) +test=$* +dir=$(BUILD)/$@ > $(BUILD)/$@/sim.log 2>&1 || { tail -20 $(BUILD)/$@/sim.log; exit 1; }
	grep -q "^DONE $*" $(BUILD)/$@/sim.log || { grep ERROR $(BUILD)/$@/sim.log | head -20; tail -5 $(BUILD)/$@/sim.log; exit 1; }
	$(PYTHON) top_driver.py check $* $(BUILD)/$@ > $(BUILD)/$@/check.log 2>&1 || { cat $(BUILD)/$@/check.log; exit 1; }
	@grep -E "^(PASS|NOTE)" $(BUILD)/$@/check.log

$(addprefix full-,$(FULL_TESTS)): full-%: $(FULL_SIM)
	rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	$(PYTHON) top_driver.py prepare $* $(BUILD)/$@ --full --fill-timeout-ns 12000000
	timeout 36000 $(FULL_SIM) +test=$* +dir=$(BUILD)/$@ > $(BUILD)/$@/sim.log 2>&1 || { tail -20 $(BUILD)/$@/sim.log; exit 1; }
	grep -q "^DONE $*" $(BUILD)/$@/sim.log || { grep ERROR $(BUILD)/$@/sim.log | head -20; tail -5 $(BUILD)/$@/sim.log; exit 1; }
	$(PYTHON) top_driver.py check $* $(BUILD)/$@ --full > $(BUILD)/$@/check.log 2>&1 || { cat $(BUILD)/$@/check.log; exit 1; }
	@grep -E "^(PASS|NOTE)" $(BUILD)/$@/check.log

# LONG FILL
# Runs that need several frame opens inside one fill use a simulator built with a fill of
# LONG_FILL words a channel (437 us). They are in the CI set and take this simulator
# through a target-specific CI_SIM.
LONG_FILL  := 65536
FILL_TESTS := $(shell $(PYTHON) top_driver.py list --long-fill)
FILL_SIM   := $(BUILD)/fill/Vtb_top

$(FILL_SIM): $(RTL) $(MODELS) $(TB)
	mkdir -p $(BUILD)/fill
	verilator $(VFLAGS) -GFILL_WORDS=$(LONG_FILL) --Mdir $(BUILD)/fill $(RTL) $(MODELS) $(TB) \
	  > $(BUILD)/fill.build.log 2>&1 || { tail -30 $(BUILD)/fill.build.log; exit 1; }

$(addprefix ci-,$(FILL_TESTS)): CI_SIM := $(FILL_SIM)
$(addprefix ci-,$(FILL_TESTS)): $(FILL_SIM)

# FOUR-STATE RUN
# Icarus from power-up with the front-ends silent: no control output may be unknown
# once the resets have ended.
four_state:
	mkdir -p $(BUILD)/four_state
	iverilog -g2012 -DSIMULATION -o $(BUILD)/four_state/top.vvp -s tb_four_state tb_four_state.sv $(RTL) $(PRIMS) \
	  $(ROOT)/tb/regbus/dp16kd_4state.sv $(ROOT)/tb/sram/sram_model.sv > $(BUILD)/four_state/build.log 2>&1 \
	  || { grep -v "warning\|sorry" $(BUILD)/four_state/build.log | head -20; exit 1; }
	timeout 3600 vvp -n $(BUILD)/four_state/top.vvp > $(BUILD)/four_state/run.log 2>&1 || { tail -5 $(BUILD)/four_state/run.log; exit 1; }
	grep -E "unknown|PASS|FAIL" $(BUILD)/four_state/run.log | head -12
	grep -q "^PASS four_state" $(BUILD)/four_state/run.log

# POWER-UP STATES
# The same short run from an all-zero power-up state and from two random ones. Every
# variable without an initial value starts random, so an output that depends on one
# after the resets differs between the runs.
xcheck: $(CI_SIM)
	rm -rf $(BUILD)/xcheck && mkdir -p $(BUILD)/xcheck
	for state in zero:0:1 random1:2:1 random2:2:2; do \
	  name=$${state%%:*}; rest=$${state#*:}; dir=$(BUILD)/xcheck/$$name; mkdir -p $$dir; \
	  $(PYTHON) top_driver.py prepare xcheck $$dir; \
	  timeout 600 $(CI_SIM) +test=xcheck +dir=$$dir +outputs=$$dir/outputs.txt +verilator+rand+reset+$${rest%%:*} \
	    +verilator+seed+$${rest#*:} > $$dir/sim.log 2>&1 || { tail -5 $$dir/sim.log; exit 1; }; \
	  grep -q "^DONE xcheck" $$dir/sim.log || { tail -5 $$dir/sim.log; exit 1; }; \
	done
	$(PYTHON) top_driver.py compare $(addprefix $(BUILD)/xcheck/,zero/outputs.txt random1/outputs.txt random2/outputs.txt)

# POWER-UP STATES IN CI
# Each power_ run repeats its stimulus from every state of `top_driver.py states`, and
# one check judges the reads of all of them and compares their outputs edge by edge.
# A run that crashes or times out has no DONE line, which the check fails.
POWER_STATES := $(shell $(PYTHON) top_driver.py states)

$(addprefix ci-,$(POWER_TESTS)): ci-%: $(CI_SIM)
	rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@
	for state in $(POWER_STATES); do \
	  name=$${state%%:*}; rest=$${state#*:}; dir=$(BUILD)/$@/$$name; mkdir -p $$dir; \
	  $(PYTHON) top_driver.py prepare $* $$dir; \
	  timeout 600 $(CI_SIM) +test=$* +dir=$$dir +outputs=$$dir/outputs.txt +verilator+rand+reset+$${rest%%:*} \
	    +verilator+seed+$${rest#*:} > $$dir/sim.log 2>&1 || echo "exit code $$?" >> $$dir/sim.log; \
	done
	$(PYTHON) top_driver.py check $* $(BUILD)/$@ > $(BUILD)/$@/check.log 2>&1 || { cat $(BUILD)/$@/check.log; exit 1; }
	@grep -E "^(PASS|NOTE)" $(BUILD)/$@/check.log

# NETLIST
# synth_ecp5 as the project's synthesis runs it, written out as Verilog. Its closing
# statistics are left out, because stat takes over 20 minutes on this hierarchy. The smoke
# netlist is synthesized with SIMULATION defined and the CI fill length, because the
# full fill alone would take hours in a netlist simulation. It differs from the
# release netlist only in the fill counter's last address.
SYNTH_STEPS := synth_ecp5 -top pcu_top -nowidelut -run begin:check; autoname; hierarchy -check; check -noinit; \
               blackbox =A:whitebox
SYNTH   := $(BUILD)/synth/pcu_top_netlist.v
SMOKE   := $(BUILD)/smoke/pcu_top_netlist.v

synth: $(SYNTH)

$(SYNTH): $(RTL)
	mkdir -p $(BUILD)/synth
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth/synth.log -p "$(SLANG); $(SYNTH_STEPS); \
	  write_json $(BUILD)/synth/pcu_top.json; write_verilog -noattr $@"

$(SMOKE): $(RTL)
	mkdir -p $(BUILD)/smoke
	TMPDIR=/tmp yosys -q -l $(BUILD)/smoke/synth.log -p "$(SLANG) -DSIMULATION -G SRAM_FILL_WORDS=$(CI_FILL); \
	  $(SYNTH_STEPS); write_verilog -noattr $@"

NETLIST_SIM := $(BUILD)/smoke/sim/Vtb_top

# The netlist has no I/O register cells and no BB left, so the SRAM I/O models are
# replaced by the logic cell models, which bring their own ODDRX1F.
NETLIST_MODELS := $(sort $(wildcard $(ROOT)/tb/prims/*.v)) $(ROOT)/tb/common/models/DP16KD.sv netlist_cells.sv

$(NETLIST_SIM): $(SMOKE) $(NETLIST_MODELS) $(TB)
	mkdir -p $(BUILD)/smoke/sim
	verilator $(VFLAGS) -DNETLIST --Mdir $(BUILD)/smoke/sim $(RTL_DIR)/regbus/regbus_pkg.sv $(SMOKE) \
	  $(NETLIST_MODELS) $(TB) \
	  > $(BUILD)/smoke/sim.build.log 2>&1 || { tail -30 $(BUILD)/smoke/sim.build.log; exit 1; }

netlist: $(NETLIST_SIM)
	rm -rf $(BUILD)/smoke/run && mkdir -p $(BUILD)/smoke/run
	$(PYTHON) top_driver.py prepare smoke $(BUILD)/smoke/run
	timeout 7200 $(NETLIST_SIM) +test=smoke +dir=$(BUILD)/smoke/run > $(BUILD)/smoke/run/sim.log 2>&1 \
	  || { tail -20 $(BUILD)/smoke/run/sim.log; exit 1; }
	grep -q "^DONE smoke" $(BUILD)/smoke/run/sim.log || { tail -5 $(BUILD)/smoke/run/sim.log; exit 1; }
	$(PYTHON) top_driver.py check smoke $(BUILD)/smoke/run > $(BUILD)/smoke/run/check.log 2>&1 \
	  || { cat $(BUILD)/smoke/run/check.log; exit 1; }
	@grep -E "^(PASS|NOTE)|frames decoded" $(BUILD)/smoke/run/check.log

clean:
	rm -rf $(BUILD)

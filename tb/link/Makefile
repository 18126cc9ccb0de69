ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/link/sim
JOBS    ?= 2

COMMON := $(ROOT)/rtl/common/secded_pkg.sv \
  $(filter-out $(ROOT)/rtl/common/secded_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv)))

RTL := $(ROOT)/rtl/link/link_pkg.sv $(COMMON) \
  $(ROOT)/rtl/link/link_capture.sv \
  $(ROOT)/rtl/link/link_counter.sv \
  $(ROOT)/rtl/link/link_ring_next.sv \
  $(ROOT)/rtl/link/link_ring.sv \
  $(ROOT)/rtl/link/link_rx_next.sv \
  $(ROOT)/rtl/link/link_rx.sv \
  $(ROOT)/rtl/link/acq_ctrl_next.sv \
  $(ROOT)/rtl/link/acq_ctrl.sv \
  $(ROOT)/rtl/link/link_rx_group.sv

PRIMS := $(ROOT)/tb/prims/IDDRX1F.v $(ROOT)/tb/prims/DELAYG.v $(ROOT)/tb/common/models/DP16KD.sv
TB    := fe_model.sv tb_link_rx_group.sv
SIM   := $(BUILD)/Vtb_link_rx_group
MATH  := $(BUILD)/Vtb_link_math

CI_TESTS   := wrap_cycles wrap_steps phase_sweep stop_mid_frame framing_errors dropout quarter_spread deskew resets \
              ring_resets masked_link upsets relock_clear cut_clear recal_clear relock_twice_clear
FULL_TESTS := $(CI_TESTS)

.PHONY: test full lint build clean

test: $(SIM) $(MATH)
	@failed=0; passed=0; \
	if $(MATH) > $(BUILD)/link_math.log 2>&1 && grep -q "link_math: PASS" $(BUILD)/link_math.log; then \
	  passed=$$((passed + 1)); echo "PASS link_math"; \
	else failed=$$((failed + 1)); echo "FAIL link_math (see $(BUILD)/link_math.log)"; fi; \
	for name in $(CI_TESTS); do \
	  if $(SIM) +test=$$name > $(BUILD)/$$name.log 2>&1 && grep -q "$$name: PASS" $(BUILD)/$$name.log; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name (see $(BUILD)/$$name.log)"; tail -5 $(BUILD)/$$name.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

full: $(SIM)
	@failed=0; passed=0; \
	for name in $(FULL_TESTS); do \
	  if $(SIM) +test=$$name +full > $(BUILD)/$$name.full.log 2>&1 && grep -q "$$name: PASS" $(BUILD)/$$name.full.log; then \
	    passed=$$((passed + 1)); echo "PASS $$name (full)"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name (full, see $(BUILD)/$$name.full.log)"; tail -5 $(BUILD)/$$name.full.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

lint:
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(RTL) $(PRIMS) --top-module link_rx_group -DLINK_FABRIC_CAPTURE
	verilator --lint-only -Wall --timing --timescale 1ps/1ps $(RTL) $(PRIMS) --top-module link_rx_group
	TMPDIR=/tmp yosys -q -p "read_slang --best-effort-hierarchy $(RTL) --top link_rx_group -DLINK_FABRIC_CAPTURE; hierarchy -check"

build: $(SIM) $(MATH)

$(MATH): $(ROOT)/rtl/link/link_pkg.sv tb_link_math.sv
	mkdir -p $(BUILD)
	verilator --binary -Wall -Wno-UNUSEDPARAM --top-module tb_link_math -Mdir $(BUILD)/obj_math -o $(MATH) \
	  $(ROOT)/rtl/link/link_pkg.sv tb_link_math.sv > $(BUILD)/build_math.log 2>&1 || { tail -30 $(BUILD)/build_math.log; exit 1; }

$(SIM): $(RTL) $(PRIMS) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -DFAULT_INJECT -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_link_rx_group -Mdir $(BUILD)/obj -o $(SIM) $(RTL) $(PRIMS) $(TB) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)

# PLANTED FAULTS
# Each line of mutants.txt is name|file|test|sed script. The copy must differ from the
# source, and the named test must fail on it.
.PHONY: mutants
mutants:
	@missed=0; caught=0; \
	while IFS='|' read -r name file test script; do \
	  [ -n "$$name" ] || continue; \
	  dir=$(BUILD)/mutants/$$name; rm -rf $$dir; mkdir -p $$dir/link; \
	  cp $(ROOT)/rtl/link/*.sv $$dir/link/; \
	  sed -i -e "$$script" $$dir/link/$$file; \
	  if cmp -s $$dir/link/$$file $(ROOT)/rtl/link/$$file; then \
	    echo "MUTANT $$name: script did not apply"; missed=$$((missed + 1)); continue; fi; \
	  files="$(subst $(ROOT)/rtl/link/,$$dir/link/,$(RTL))"; \
	  if ! verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -DFAULT_INJECT -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_link_rx_group -Mdir $$dir/obj -o $$dir/sim $$files $(PRIMS) $(TB) > $$dir/build.log 2>&1; then \
	    echo "MUTANT $$name: build failed"; missed=$$((missed + 1)); continue; fi; \
	  if $$dir/sim +test=$$test > $$dir/$$test.log 2>&1 && grep -q "$$test: PASS" $$dir/$$test.log; then \
	    echo "MUTANT $$name: MISSED by $$test"; missed=$$((missed + 1)); \
	  else echo "MUTANT $$name: caught by $$test: $$(grep -m1 ERROR $$dir/$$test.log)"; caught=$$((caught + 1)); fi; \
	done < mutants.txt; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0

# OUT OF CONTEXT
# Clocks a third faster than their own: ingest 80 to 107 MHz, SRAM 150 to 200 MHz and
# link 160 to 213 MHz. The capture flops stand in for the IOLOGIC primitives, which need
# pads that an out-of-context run does not have.
OOC_CLOCKS := ingest_clk=107 sram_clk=200 link_clk[0]=213 link_clk[1]=213 link_clk[2]=213 link_clk[3]=213
OOC_DIR    := $(ROOT)/build/link/ooc
SEED       ?= 1

.PHONY: ooc
ooc:
	rm -rf $(OOC_DIR)
	$(ROOT)/scripts/ooc.sh $(OOC_DIR) link_rx_group "$(OOC_CLOCKS)" $(SEED) -- $(RTL) -- LINK_FABRIC_CAPTURE; \
	  status=$$?; \
	  { echo "Generated by make -C tb/link ooc from the nextpnr log, seed $(SEED)."; \
	    grep -E "Max frequency for clock" $(OOC_DIR)/pnr.log; } > $(ROOT)/runs/ooc/link/fmax.txt; \
	  { echo "Generated by make -C tb/link ooc from the nextpnr log, seed $(SEED)."; \
	    grep -A40 "Device utilisation" $(OOC_DIR)/pnr.log | grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18"; } \
	    > $(ROOT)/runs/ooc/link/util.txt; \
	  { echo "Generated by make -C tb/link ooc from the Yosys statistics of the top level."; \
	    awk '/^=== / && keep {exit} /^=== link_rx_group ===$$/ {keep = 1} keep' $(OOC_DIR)/stat.txt; } \
	    > $(ROOT)/runs/ooc/link/stat.txt; \
	  exit $$status

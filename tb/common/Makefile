SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT     := $(abspath ../..)
RTL_DIR  := $(ROOT)/rtl/common
TB_DIR   := $(ROOT)/tb/common
BUILD    := $(ROOT)/build/common
CHECKER  := $(ROOT)/scripts/check_tmr_netlist.py
PYTHON   ?= python3
JOBS     ?= 2

RTL      := $(RTL_DIR)/secded_pkg.sv $(filter-out $(RTL_DIR)/secded_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SIM      := $(TB_DIR)/models/DP16KD.sv
VERILATE := verilator --binary --timing -Wno-fatal -DFAULT_INJECT -j $(JOBS) --build-jobs $(JOBS)
YOSYS    := TMPDIR=/tmp yosys -q

LINT_TOPS := ecc_bram secded_enc secded_dec tmr_vote tmr_reg tmr_counter tmr_fifo tmr_cdc_fifo sync_bit \
             reset_sync ecc_ram_1c ecc_ram_dc ecc_fifo_dc ecc_ram_bank

# Write and read periods in ns: 80/150, 90/150 and 90/140 MHz, each way round
CLOCK_PAIRS := 12.5:6.667 6.667:12.5 11.111:6.667 6.667:11.111 11.111:7.143 7.143:11.111
PHASES      ?= 60

.PHONY: test lint secded tmr fifo pause ram bank reset_tap synth negative ooc clean

test: lint secded tmr fifo pause ram bank reset_tap synth negative
	@echo "PASS make test in tb/common"

$(BUILD):
	mkdir -p $@

# LINT
lint: | $(BUILD)
	set -e; for top in $(LINT_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top $(RTL) $(SIM); \
	  verilator --lint-only -Wall -DFAULT_INJECT --top-module $$top $(RTL) $(SIM); \
	done
	$(YOSYS) -p "read_slang --best-effort-hierarchy $(RTL) --top ecc_fifo_dc --top ecc_ram_1c --top tmr_fifo --top tmr_cdc_fifo --top tmr_counter --top reset_sync --top secded_enc --top ecc_ram_bank"
	@echo "PASS lint"

# SECDED
$(BUILD)/secded_vectors.txt: $(TB_DIR)/secded_ref.py | $(BUILD)
	$(PYTHON) $< --out $@ --seed 1 --words 1000 --doubles 200000

$(BUILD)/obj_secded/Vtb_secded: $(RTL) $(SIM) $(TB_DIR)/tb_secded.sv | $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/obj_secded --top-module tb_secded $(RTL) $(SIM) $(TB_DIR)/tb_secded.sv > $(BUILD)/obj_secded.log 2>&1

secded: $(BUILD)/obj_secded/Vtb_secded $(BUILD)/secded_vectors.txt
	$(BUILD)/obj_secded/Vtb_secded +vectors=$(BUILD)/secded_vectors.txt

# TMR
$(BUILD)/obj_tmr/Vtb_tmr: $(RTL) $(SIM) $(TB_DIR)/tb_tmr.sv | $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/obj_tmr --top-module tb_tmr $(RTL) $(SIM) $(TB_DIR)/tb_tmr.sv > $(BUILD)/obj_tmr.log 2>&1

tmr: $(BUILD)/obj_tmr/Vtb_tmr
	$(BUILD)/obj_tmr/Vtb_tmr

# FIFOS
FIFO_KINDS := TMR_FIFO TMR_CDC ECC_FIFO_512 ECC_FIFO_1024

$(BUILD)/obj_fifo_%/Vtb_fifo: $(RTL) $(SIM) $(TB_DIR)/tb_fifo.sv | $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/obj_fifo_$* --top-module tb_fifo \
	  $(if $(findstring ECC_FIFO,$*),-DKIND_ECC_FIFO -DFIFO_DEPTH=$(lastword $(subst _, ,$*)),-DKIND_$*) \
	  $(RTL) $(SIM) $(TB_DIR)/tb_fifo.sv > $(BUILD)/obj_fifo_$*.log 2>&1

fifo: $(foreach kind,$(FIFO_KINDS),$(BUILD)/obj_fifo_$(kind)/Vtb_fifo)
	set -e; for kind in $(FIFO_KINDS); do for pair in $(CLOCK_PAIRS); do \
	  $(BUILD)/obj_fifo_$$kind/Vtb_fifo +wperiod=$${pair%%:*} +rperiod=$${pair##*:} +phases=$(PHASES) | grep -E "PASS|FAIL"; \
	done; done

# STALLED READER
# A full queue whose reader stops for two scrub passes, with single errors ahead of its
# read pointer, at both depths and with either clock the faster.
PAUSE_PAIRS := 12.5:6.667 6.667:12.5

$(BUILD)/obj_pause_%/Vtb_fifo_pause: $(RTL) $(SIM) $(TB_DIR)/tb_fifo_pause.sv | $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/obj_pause_$* --top-module tb_fifo_pause -DFIFO_DEPTH=$* \
	  $(RTL) $(SIM) $(TB_DIR)/tb_fifo_pause.sv > $(BUILD)/obj_pause_$*.log 2>&1

pause: $(BUILD)/obj_pause_512/Vtb_fifo_pause $(BUILD)/obj_pause_1024/Vtb_fifo_pause
	set -e; for depth in 512 1024; do for pair in $(PAUSE_PAIRS); do \
	  $(BUILD)/obj_pause_$$depth/Vtb_fifo_pause +wperiod=$${pair%%:*} +rperiod=$${pair##*:} | grep -E "PASS|FAIL"; \
	done; done

# ECC RAMS
RAM_KINDS := RAM_1C_512 RAM_1C_1024 RAM_DC_512 RAM_DC_1024

$(BUILD)/obj_ram_%/Vtb_ecc_ram: $(RTL) $(SIM) $(TB_DIR)/tb_ecc_ram.sv | $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/obj_ram_$* --top-module tb_ecc_ram \
	  -DKIND_$(firstword $(subst _, ,$*))_$(word 2,$(subst _, ,$*)) -DRAM_DEPTH=$(lastword $(subst _, ,$*)) \
	  $(RTL) $(SIM) $(TB_DIR)/tb_ecc_ram.sv > $(BUILD)/obj_ram_$*.log 2>&1

ram: $(foreach kind,$(RAM_KINDS),$(BUILD)/obj_ram_$(kind)/Vtb_ecc_ram)
	set -e; for kind in $(RAM_KINDS); do $(BUILD)/obj_ram_$$kind/Vtb_ecc_ram | grep -E "PASS|FAIL"; done

# SLOT BANK
$(BUILD)/obj_bank/Vtb_ecc_ram_bank: $(RTL) $(SIM) $(TB_DIR)/tb_ecc_ram_bank.sv | $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/obj_bank --top-module tb_ecc_ram_bank $(RTL) $(SIM) $(TB_DIR)/tb_ecc_ram_bank.sv > $(BUILD)/obj_bank.log 2>&1

bank: $(BUILD)/obj_bank/Vtb_ecc_ram_bank
	$(BUILD)/obj_bank/Vtb_ecc_ram_bank | grep -E "PASS|FAIL"

# RESET TAP
# One build for each tap length. Every build is also run with the same flop upset in
# two copies, which must fail, or the upsets never reached the tap.
TAP_STAGES := 1 2 3

$(BUILD)/obj_tap_%/Vtb_reset_tap: $(RTL) $(SIM) $(TB_DIR)/tb_reset_tap.sv | $(BUILD)
	$(VERILATE) --Mdir $(BUILD)/obj_tap_$* --top-module tb_reset_tap -GSTAGES=$* \
	  $(RTL) $(SIM) $(TB_DIR)/tb_reset_tap.sv > $(BUILD)/obj_tap_$*.log 2>&1

reset_tap: $(foreach stages,$(TAP_STAGES),$(BUILD)/obj_tap_$(stages)/Vtb_reset_tap)
	failed=0; for stages in $(TAP_STAGES); do \
	  log=$(BUILD)/reset_tap_$$stages.log; double=$(BUILD)/reset_tap_double_$$stages.log; \
	  $(BUILD)/obj_tap_$$stages/Vtb_reset_tap > $$log 2>&1 || failed=1; \
	  awk '/^FAIL / && !/tb_reset_tap/ && shown++ < 5' $$log; grep -E "^(PASS|FAIL) tb_reset_tap" $$log || true; \
	  grep -q "^PASS tb_reset_tap STAGES=$$stages" $$log || failed=1; \
	  if $(BUILD)/obj_tap_$$stages/Vtb_reset_tap +double_upset > $$double 2>&1; then failed=1; fi; \
	  if grep -q "^FAIL tb_reset_tap STAGES=$$stages" $$double; then \
	    echo "PASS reset_tap STAGES=$$stages: the same flop upset in two copies was caught"; \
	  else echo "FAIL reset_tap STAGES=$$stages: the same flop upset in two copies was not caught"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] || { echo "FAIL reset_tap"; exit 1; }
	@echo "PASS reset_tap"

# SYNTHESIS AND NETLIST CHECK
# Every run reads with --best-effort-hierarchy. Without it read_slang flattens the design
# on reading, the keep_hierarchy attribute on the copy modules is lost, and the copies merge.
SYNTH_TOPS := secded_dec:TAG_W=9 tmr_counter:W=32 tmr_fifo:W=64,DEPTH=4 tmr_cdc_fifo:W=64,DEPTH=4 \
              ecc_ram_1c:DEPTH=512 ecc_ram_1c:DEPTH=1024 ecc_ram_dc:DEPTH=512 ecc_ram_dc:DEPTH=1024 \
              ecc_fifo_dc:DEPTH=512 ecc_fifo_dc:DEPTH=1024 reset_sync:STAGES=3 ecc_ram_bank:SLOTS=24

synth: | $(BUILD)
	mkdir -p $(BUILD)/synth
	set -e; for entry in $(SYNTH_TOPS); do \
	  top=$${entry%%:*}; params=$${entry#*:}; name=$$top; generics=""; \
	  for p in $$(echo $$params | tr ',' ' '); do generics="$$generics -G $$p"; name="$${name}_$${p#*=}"; done; \
	  $(YOSYS) -p "read_slang $(RTL) --top $$top $$generics; hierarchy -top $$top; proc; flatten; write_json $(BUILD)/synth/$$name.ref.json"; \
	  $(YOSYS) -l $(BUILD)/synth/$$name.log -p "read_slang --best-effort-hierarchy $(RTL) --top $$top $$generics; synth_ecp5 -top $$top -nowidelut -json $(BUILD)/synth/$$name.json; tee -q -o $(BUILD)/synth/$$name.stat stat"; \
	  case $$name in \
	    ecc_ram_1c_512) expect="--forbid-cells TRELLIS_DPR16X4 --expect-cells DP16KD=2";; \
	    ecc_ram_bank_24) expect="--forbid-cells TRELLIS_DPR16X4 --expect-cells DP16KD=48";; \
	    ecc_ram_*|ecc_fifo_dc_*) expect="--forbid-cells TRELLIS_DPR16X4 --expect-cells DP16KD=4";; \
	    *) expect="";; \
	  esac; \
	  echo "== $$name"; \
	  $(PYTHON) $(CHECKER) --reference $(BUILD)/synth/$$name.ref.json $$expect $(BUILD)/synth/$$name.json | tail -3; \
	done
	@echo "PASS synth"

# NEGATIVE CHECKS
# Each check below must fail on a planted fault, or the check itself is broken.
MUTANTS := $(BUILD)/mutant

negative: $(BUILD)/secded_vectors.txt $(BUILD)/obj_secded/Vtb_secded $(BUILD)/obj_tmr/Vtb_tmr | $(BUILD)
	mkdir -p $(MUTANTS)
	@echo "== SECDED testbench against a corrupted reference vector"
	sed '5000s/ 1 0$$/ 0 1/' $(BUILD)/secded_vectors.txt > $(MUTANTS)/bad_vectors.txt
	! cmp -s $(BUILD)/secded_vectors.txt $(MUTANTS)/bad_vectors.txt
	! $(BUILD)/obj_secded/Vtb_secded +vectors=$(MUTANTS)/bad_vectors.txt > $(MUTANTS)/secded.log 2>&1
	grep -m1 FAIL $(MUTANTS)/secded.log
	@echo "== TMR testbench with the same bit upset in two copies"
	! $(BUILD)/obj_tmr/Vtb_tmr +double_upset > $(MUTANTS)/tmr.log 2>&1
	grep -m1 FAIL $(MUTANTS)/tmr.log
	@echo "== FIFO testbench with the flush drain removed"
	sed "s/          if (!r_avail_q\[copy\]) r_state_d\[copy\] = R_DONE;/          r_state_d[copy] = R_DONE;/" $(RTL_DIR)/cdc_fifo_ctrl.sv > $(MUTANTS)/cdc_fifo_ctrl.sv
	! cmp -s $(RTL_DIR)/cdc_fifo_ctrl.sv $(MUTANTS)/cdc_fifo_ctrl.sv
	$(VERILATE) --Mdir $(MUTANTS)/obj_drain -DKIND_TMR_CDC --top-module tb_fifo \
	  $(filter-out $(RTL_DIR)/cdc_fifo_ctrl.sv,$(RTL)) $(SIM) $(MUTANTS)/cdc_fifo_ctrl.sv $(TB_DIR)/tb_fifo.sv > $(MUTANTS)/obj_drain.log 2>&1
	! $(MUTANTS)/obj_drain/Vtb_fifo +phases=40 > $(MUTANTS)/drain.log 2>&1
	grep -m1 FAIL $(MUTANTS)/drain.log
	@echo "== ECC RAM testbench with the scrub ignoring traffic writes"
	sed "s/    assign hit_d\[copy\] = traffic_we && (traffic_waddr == address_q\[copy\]);/    assign hit_d[copy] = 1'b0;/" $(RTL_DIR)/ecc_scrub.sv > $(MUTANTS)/ecc_scrub.sv
	! cmp -s $(RTL_DIR)/ecc_scrub.sv $(MUTANTS)/ecc_scrub.sv
	$(VERILATE) --Mdir $(MUTANTS)/obj_race -DKIND_RAM_1C -DRAM_DEPTH=512 --top-module tb_ecc_ram \
	  $(filter-out $(RTL_DIR)/ecc_scrub.sv,$(RTL)) $(SIM) $(MUTANTS)/ecc_scrub.sv $(TB_DIR)/tb_ecc_ram.sv > $(MUTANTS)/obj_race.log 2>&1
	! $(MUTANTS)/obj_race/Vtb_ecc_ram > $(MUTANTS)/race.log 2>&1
	grep -m1 FAIL $(MUTANTS)/race.log
	@echo "== Slot bank testbench with the scrub ignoring traffic writes"
	sed "s/  assign hit = owner_we \&\& /  assign hit = 1'b0 \&\& /" $(RTL_DIR)/ecc_ram_bank.sv > $(MUTANTS)/ecc_ram_bank.sv
	! cmp -s $(RTL_DIR)/ecc_ram_bank.sv $(MUTANTS)/ecc_ram_bank.sv
	$(VERILATE) --Mdir $(MUTANTS)/obj_bank_race --top-module tb_ecc_ram_bank \
	  $(filter-out $(RTL_DIR)/ecc_ram_bank.sv,$(RTL)) $(SIM) $(MUTANTS)/ecc_ram_bank.sv $(TB_DIR)/tb_ecc_ram_bank.sv > $(MUTANTS)/obj_bank_race.log 2>&1
	! $(MUTANTS)/obj_bank_race/Vtb_ecc_ram_bank > $(MUTANTS)/bank_race.log 2>&1
	grep -m1 FAIL $(MUTANTS)/bank_race.log
	@echo "== Stalled reader testbench with the walker skipping guarded words"
	sed "s/ecc_scrub #(.DEPTH(DEPTH), .WAIT(1'b1)) scrub (/ecc_scrub #(.DEPTH(DEPTH), .WAIT(1'b0)) scrub (/" $(RTL_DIR)/ecc_fifo_dc.sv > $(MUTANTS)/ecc_fifo_dc.sv
	! cmp -s $(RTL_DIR)/ecc_fifo_dc.sv $(MUTANTS)/ecc_fifo_dc.sv
	$(VERILATE) --Mdir $(MUTANTS)/obj_skip -DFIFO_DEPTH=512 --top-module tb_fifo_pause \
	  $(filter-out $(RTL_DIR)/ecc_fifo_dc.sv,$(RTL)) $(SIM) $(MUTANTS)/ecc_fifo_dc.sv $(TB_DIR)/tb_fifo_pause.sv > $(MUTANTS)/obj_skip.log 2>&1
	! $(MUTANTS)/obj_skip/Vtb_fifo_pause > $(MUTANTS)/skip.log 2>&1
	grep -m1 "not corrected by two scrub passes" $(MUTANTS)/skip.log
	@echo "== Netlist check on a design read without hierarchy, copies merged"
	$(YOSYS) -p "read_slang $(RTL) --top tmr_counter -G W=32; hierarchy -top tmr_counter; proc; flatten; write_json $(MUTANTS)/counter.ref.json"
	$(YOSYS) -p "read_slang $(RTL) --top tmr_counter -G W=32; synth_ecp5 -top tmr_counter -nowidelut -json $(MUTANTS)/counter_merged.json"
	! $(PYTHON) $(CHECKER) --reference $(MUTANTS)/counter.ref.json $(MUTANTS)/counter_merged.json > $(MUTANTS)/merged.log 2>&1
	grep -m1 FAIL $(MUTANTS)/merged.log
	@echo "== Netlist check on a missing netlist"
	! $(PYTHON) $(CHECKER) --reference $(MUTANTS)/counter.ref.json $(MUTANTS)/missing.json > $(MUTANTS)/missing.log 2>&1
	@echo "PASS negative: every planted fault was caught"

# OUT-OF-CONTEXT TIMING, outside make test
# Entries are top:parameters:clocks, every clock at OOC_MHZ.
OOC_TOPS := secded_dec:TAG_W=9:clk tmr_counter:W=32:clk ecc_ram_1c:DEPTH=512:clk ecc_ram_1c:DEPTH=1024:clk \
            ecc_ram_dc:DEPTH=1024:wclk,rclk ecc_fifo_dc:DEPTH=512:wclk,rclk ecc_fifo_dc:DEPTH=1024:wclk,rclk \
            tmr_cdc_fifo:W=64,DEPTH=4:wclk,rclk
OOC_MHZ  ?= 200
SEED     ?= 1

ooc: | $(BUILD)
	mkdir -p $(BUILD)/ooc
	failed=0; for entry in $(OOC_TOPS); do \
	  IFS=: read -r top params clocks <<< "$$entry"; name=$$top; generics=""; \
	  for p in $${params//,/ }; do generics="$$generics -G $$p"; name="$${name}_$${p#*=}"; done; \
	  $(YOSYS) -l $(BUILD)/ooc/$$name.synth.log -p "read_slang --best-effort-hierarchy $(RTL) --top $$top $$generics; synth_ecp5 -top $$top -nowidelut -json $(BUILD)/ooc/$$name.json"; \
	  for clock in $${clocks//,/ }; do echo "ctx.addClock(\"$$clock\", $(OOC_MHZ))"; done > $(BUILD)/ooc/$$name.clocks.py; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 2 --seed $(SEED) \
	    --json $(BUILD)/ooc/$$name.json --pre-pack $(BUILD)/ooc/$$name.clocks.py \
	    --write $(BUILD)/ooc/$$name.placed.json --log $(BUILD)/ooc/$$name.pnr.log -q || failed=1; \
	  echo "== $$name"; grep -E "Max frequency for clock" $(BUILD)/ooc/$$name.pnr.log | tail -$$(wc -w <<< "$${clocks//,/ }") || failed=1; \
	done; \
	[ $$failed = 0 ] || { echo "FAIL ooc: a run failed or missed $(OOC_MHZ) MHz"; exit 1; }

clean:
	rm -rf $(BUILD)

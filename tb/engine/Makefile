ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/engine
VECTORS := $(BUILD)/vectors.txt
COMMON  := $(ROOT)/rtl/common/secded_pkg.sv \
             $(filter-out %/secded_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv)))
ENGINE  := $(addprefix $(ROOT)/rtl/engine/,engine_pkg.sv engine_control.sv engine_strobe.sv \
             engine_select.sv engine_packer.sv engine.sv)
RTL     := $(COMMON) $(ENGINE)
MODELS  := $(ROOT)/tb/common/models/DP16KD.sv
VFLAGS  := --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal --assert

.PHONY: test lint vectors negative clean

test: lint $(BUILD)/sim/Vengine_tb $(BUILD)/fault/Vengine_tb $(VECTORS)
	$(BUILD)/sim/Vengine_tb +vectors=$(VECTORS)
	$(BUILD)/fault/Vengine_tb +vectors=$(VECTORS)
	$(MAKE) negative

lint:
	verilator --lint-only -Wall $(RTL) $(MODELS) --top-module engine

vectors: $(VECTORS)

$(VECTORS): gen_vectors.py $(wildcard $(ROOT)/model/pcu_model/*.py)
	python3 gen_vectors.py $@

$(BUILD)/sim/Vengine_tb: engine_tb.sv $(RTL) $(MODELS)
	verilator $(VFLAGS) --Mdir $(BUILD)/sim $(RTL) $(MODELS) engine_tb.sv --top-module engine_tb

$(BUILD)/fault/Vengine_tb: engine_tb.sv $(RTL) $(MODELS)
	verilator $(VFLAGS) -DFAULT_INJECT --Mdir $(BUILD)/fault $(RTL) $(MODELS) engine_tb.sv --top-module engine_tb

# NEGATIVE CHECKS
# Each run below must fail, or the testbench misses the fault planted in it.
MUTANT := $(BUILD)/mutant

define mutant
	mkdir -p $(MUTANT)/$(1)
	sed $(2) $(ROOT)/rtl/engine/$(3) > $(MUTANT)/$(1)/$(3)
	! cmp -s $(ROOT)/rtl/engine/$(3) $(MUTANT)/$(1)/$(3)
	verilator $(VFLAGS) --Mdir $(MUTANT)/$(1) $(filter-out %/$(3),$(RTL)) $(MUTANT)/$(1)/$(3) $(MODELS) \
	  engine_tb.sv --top-module engine_tb > $(MUTANT)/$(1)/build.log 2>&1
	! $(MUTANT)/$(1)/Vengine_tb +vectors=$(VECTORS) > $(MUTANT)/$(1)/run.log 2>&1
	grep -q "$(4)" $(MUTANT)/$(1)/run.log
	@echo "caught: $(1)"
endef

# The same for a fault that only the upset run can show.
define fault_mutant
	mkdir -p $(MUTANT)/$(1)
	sed $(2) $(ROOT)/rtl/engine/$(3) > $(MUTANT)/$(1)/$(3)
	! cmp -s $(ROOT)/rtl/engine/$(3) $(MUTANT)/$(1)/$(3)
	verilator $(VFLAGS) -DFAULT_INJECT --Mdir $(MUTANT)/$(1) $(filter-out %/$(3),$(RTL)) $(MUTANT)/$(1)/$(3) $(MODELS) \
	  engine_tb.sv --top-module engine_tb > $(MUTANT)/$(1)/build.log 2>&1
	! $(MUTANT)/$(1)/Vengine_tb +vectors=$(VECTORS) > $(MUTANT)/$(1)/run.log 2>&1
	grep -q "$(4)" $(MUTANT)/$(1)/run.log
	@echo "caught: $(1)"
endef

# A comma would split the call arguments, so this edit sits in a variable.
EDIT_RECORD := "s/.b(record_copies\[1\]), .c(record_copies\[2\])/.b(record_copies[0]), .c(record_copies[0])/"

negative: $(BUILD)/sim/Vengine_tb $(BUILD)/fault/Vengine_tb $(VECTORS)
	mkdir -p $(MUTANT)
	python3 -c "import sys; lines = open(sys.argv[1]).read().split('\n'); \
	  head = lines[0].split(); head[5] = '%08x' % (int(head[5], 16) ^ 1); lines[0] = ' '.join(head); \
	  open(sys.argv[2], 'w').write('\n'.join(lines))" $(VECTORS) $(MUTANT)/bad_crc.txt
	! $(BUILD)/sim/Vengine_tb +vectors=$(MUTANT)/bad_crc.txt > $(MUTANT)/bad_crc.log 2>&1
	grep -q "crc .* expected" $(MUTANT)/bad_crc.log
	@echo "caught: wrong expected CRC"
	! $(BUILD)/fault/Vengine_tb +vectors=$(VECTORS) +double_upset > $(MUTANT)/double_upset.log 2>&1
	grep -q "ERROR" $(MUTANT)/double_upset.log
	@echo "caught: upset in two copies"
	$(call mutant,tie_break,"s/candidate.cost < best.cost/candidate.cost <= best.cost/",engine_select.sv,expected)
	$(call mutant,lane_order,"s/read_code\[63:48\]};/read_code[15:0]};/",engine.sv,expected)
	$(call mutant,no_inhibit,"s/.wb_inhibit(inhibit\[0\])/.wb_inhibit(1'b0)/",engine.sv,buffer in use)
	$(call mutant,crc_tail,"s/6'd0 - state.fill/6'd0/",engine_strobe.sv,crc)
	$(call fault_mutant,record_unvoted,$(EDIT_RECORD),engine.sv,header)
	@echo "PASS every planted fault caught"

clean:
	rm -rf $(BUILD)/sim $(BUILD)/fault $(MUTANT) $(VECTORS)

ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/sram/tb
COMMON := $(ROOT)/rtl/common
UNIT   := $(ROOT)/rtl/sram
HERE   := $(abspath .)

RTL := $(COMMON)/secded_pkg.sv $(COMMON)/tmr_vote.sv $(COMMON)/tmr_reg_copy.sv \
       $(COMMON)/tmr_reg_tap.sv $(COMMON)/tmr_reg.sv $(COMMON)/secded_dec.sv \
       $(UNIT)/sram_tmr_reg.sv $(UNIT)/sram_issue.sv $(UNIT)/sram_io.sv $(UNIT)/sram_ctrl.sv
PADS   := $(UNIT)/sram_pads.sv
MODELS := $(HERE)/ecp5_io_models.sv $(HERE)/sram_model.sv

SLANG := read_slang --best-effort-hierarchy

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint \
                   -Wno-style -Wno-ZERODLY -DSIMULATION -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

.PHONY: test lint guard verilator port icarus pass clean

test: lint guard verilator port icarus

# LINT
lint:
	verilator --lint-only -Wall -DSIMULATION $(RTL) $(HERE)/ecp5_io_models.sv --top-module sram_ctrl
	verilator --lint-only -Wall -DSRAM_FABRIC_IO $(RTL) --top-module sram_ctrl
	verilator --lint-only -Wall $(PADS) $(HERE)/ecp5_io_models.sv --top-module sram_pads
	mkdir -p $(BUILD)
	cd $(BUILD) && TMPDIR=/tmp yosys -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  $(SLANG) $(RTL) $(PADS) --top sram_ctrl; hierarchy -check -top sram_ctrl"
	cd $(BUILD) && TMPDIR=/tmp yosys -q -p "$(SLANG) -DSRAM_FABRIC_IO $(RTL) --top sram_ctrl; hierarchy -check -top sram_ctrl"
	iverilog -g2012 -DSIMULATION -o $(BUILD)/parse.vvp -s sram_ctrl -s sram_pads $(RTL) $(PADS) $(HERE)/ecp5_io_models.sv

# A shortened fill must not elaborate outside simulation
guard:
	mkdir -p $(BUILD)
	cd $(BUILD) && ! TMPDIR=/tmp yosys -p "$(SLANG) -DSRAM_FABRIC_IO -G FILL_WORDS=4096 $(RTL) --top sram_ctrl" > guard.log 2>&1
	grep -q "shortened fill is for simulation only" $(BUILD)/guard.log

# FULL-SIZE TESTBENCH
$(BUILD)/verilator/sram_ctrl_tb: $(RTL) $(PADS) $(MODELS) $(HERE)/sram_ctrl_tb.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/verilator -o sram_ctrl_tb --top-module sram_ctrl_tb \
	  $(RTL) $(PADS) $(MODELS) $(HERE)/sram_ctrl_tb.sv

verilator: $(BUILD)/verilator/sram_ctrl_tb
	cd $(BUILD) && $(BUILD)/verilator/sram_ctrl_tb +seed=1 | tee verilator.log
	grep -q "sram_ctrl_tb PASSED" $(BUILD)/verilator.log

# REQUEST PORT
$(BUILD)/port/tb_port: $(RTL) $(PADS) $(MODELS) $(HERE)/tb_port.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/port -o tb_port --top-module tb_port \
	  $(RTL) $(PADS) $(MODELS) $(HERE)/tb_port.sv

port: $(BUILD)/port/tb_port
	cd $(BUILD) && $(BUILD)/port/tb_port +seed=1 | tee port.log
	grep -q "tb_port PASSED" $(BUILD)/port.log

# FOUR-STATE RUN
icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -DSIMULATION -o $(BUILD)/xcheck.vvp -s sram_xcheck_tb \
	  $(RTL) $(PADS) $(MODELS) $(HERE)/sram_xcheck_tb.sv
	cd $(BUILD) && vvp -n xcheck.vvp | tee icarus.log
	grep -q "sram_xcheck_tb PASSED" $(BUILD)/icarus.log

# WHOLE SCRUB PASS, outside CI
$(BUILD)/pass/sram_ctrl_tb: $(RTL) $(PADS) $(MODELS) $(HERE)/sram_ctrl_tb.sv
	verilator $(VERILATOR_FLAGS) -GSTEP_INTERVAL=12 --Mdir $(BUILD)/pass -o sram_ctrl_tb \
	  --top-module sram_ctrl_tb $(RTL) $(PADS) $(MODELS) $(HERE)/sram_ctrl_tb.sv

pass: $(BUILD)/pass/sram_ctrl_tb
	cd $(BUILD) && $(BUILD)/pass/sram_ctrl_tb +seed=1 +test=pass | tee pass.log
	grep -q "sram_ctrl_tb PASSED" $(BUILD)/pass.log

clean:
	rm -rf $(BUILD)

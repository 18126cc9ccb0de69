ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/splitter
$(shell mkdir -p $(BUILD))
COMMON  := $(ROOT)/rtl/common/secded_pkg.sv \
             $(filter-out %/secded_pkg.sv %/dp16kd_blackbox.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv)))
UNIT    := $(addprefix $(ROOT)/rtl/splitter/,splitter_pkg.sv tmr_state_reg.sv frame_writer_next.sv frame_writer.sv \
             chunk_reader_next.sv chunk_reader.sv splitter_next.sv splitter.sv splitter_unit.sv)
SRAM    := $(sort $(wildcard $(ROOT)/rtl/sram/*.sv))
MODELS  := $(ROOT)/tb/common/models/DP16KD.sv $(ROOT)/tb/sram/ecp5_io_models.sv $(ROOT)/tb/sram/sram_model.sv
RTL     := $(COMMON) $(UNIT)
VFLAGS  := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --assert -DSIMULATION \
             -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

# CI runs shorten the SRAM fill. The full runs use the whole 1M words.
CI_FILL := 4096

CI_TESTS   := smoke mixed rate stop_backlog sram_reset core_reset drop_burst drop_burst_core_reset \
              held_core_reset_twice ingest_reset core_down_discards \
              ingest_reset_backlog pause double_error \
              tc_slot_grant_channel_of_oldest tc_slot_free_after_last_data tc_slot_reset_during_read \
              tc_slot_lock_loss_filler tc_slot_early_close_then_open tc_slot_lost_before_listing \
              tc_slot_reset_twice_before_splitter_up tc_slot_two_cut_frames_paused_output \
              tc_slot_reset_first_cycle_after tc_dispatch_buffer_not_filled tc_dispatch_cut_frame \
              tc_dispatch_slot_freed_after_read
FULL_TESTS := rate_full span_full sram_reset core_reset
MUTANTS    := policy rank gap rewind ecc expected held held_route

.PHONY: test full lint span upset negative $(addprefix mutant-,$(MUTANTS)) $(addprefix ci-,$(CI_TESTS)) $(addprefix full-,$(FULL_TESTS)) clean

test: lint span upset $(addprefix ci-,$(CI_TESTS)) negative
	@echo "splitter: all CI tests passed"

full: lint $(addprefix full-,$(FULL_TESTS))
	@echo "splitter: all full-size tests passed"

lint:
	verilator --lint-only -Wall $(RTL) $(ROOT)/tb/common/models/DP16KD.sv --top-module splitter_unit
	TMPDIR=/tmp yosys -q -p "read_slang --best-effort-hierarchy $(COMMON) $(ROOT)/rtl/common/dp16kd_blackbox.sv $(UNIT) --top splitter_unit"

$(BUILD)/ci/Vtb_splitter: tb_splitter.sv $(RTL) $(SRAM) $(MODELS)
	verilator $(VFLAGS) -GFILL_WORDS=$(CI_FILL) --Mdir $(BUILD)/ci $(RTL) $(SRAM) $(MODELS) tb_splitter.sv \
	  --top-module tb_splitter > $(BUILD)/ci.build.log 2>&1 || (tail -30 $(BUILD)/ci.build.log; false)

$(BUILD)/full/Vtb_splitter: tb_splitter.sv $(RTL) $(SRAM) $(MODELS)
	verilator $(VFLAGS) --Mdir $(BUILD)/full $(RTL) $(SRAM) $(MODELS) tb_splitter.sv \
	  --top-module tb_splitter > $(BUILD)/full.build.log 2>&1 || (tail -30 $(BUILD)/full.build.log; false)

$(BUILD)/fault/Vtb_splitter: tb_splitter.sv $(RTL) $(SRAM) $(MODELS)
	verilator $(VFLAGS) -DFAULT_INJECT -GFILL_WORDS=$(CI_FILL) --Mdir $(BUILD)/fault $(RTL) $(SRAM) $(MODELS) \
	  tb_splitter.sv --top-module tb_splitter > $(BUILD)/fault.build.log 2>&1 || (tail -30 $(BUILD)/fault.build.log; false)

# Upsets in every class of the unit's protected state, with the traffic checked as always.
upset: $(BUILD)/fault/Vtb_splitter
	$(BUILD)/fault/Vtb_splitter +test=upset > $(BUILD)/upset.log 2>&1 || (tail -30 $(BUILD)/upset.log; false)
	@grep -q "^PASS upset" $(BUILD)/upset.log || (tail -30 $(BUILD)/upset.log; false)
	@grep -E "^(frames|[0-9]+ upsets|PASS)" $(BUILD)/upset.log

# Each run must print its PASS line, so a crash or an early exit fails the target.
$(addprefix ci-,$(CI_TESTS)): ci-%: $(BUILD)/ci/Vtb_splitter
	$(BUILD)/ci/Vtb_splitter +test=$* > $(BUILD)/ci-$*.log 2>&1 || (tail -30 $(BUILD)/ci-$*.log; false)
	@grep -q "^PASS $*" $(BUILD)/ci-$*.log || (tail -30 $(BUILD)/ci-$*.log; false)
	@grep -E "^(frames|chunks|link buffer|PASS)" $(BUILD)/ci-$*.log

$(addprefix full-,$(FULL_TESTS)): full-%: $(BUILD)/full/Vtb_splitter
	$(BUILD)/full/Vtb_splitter +test=$* > $(BUILD)/full-$*.log 2>&1 || (tail -30 $(BUILD)/full-$*.log; false)
	@grep -q "^PASS $*" $(BUILD)/full-$*.log || (tail -30 $(BUILD)/full-$*.log; false)
	@grep -E "^(frames|chunks|link buffer|PASS)" $(BUILD)/full-$*.log

$(BUILD)/span/Vtb_writer_span: tb_writer_span.sv $(RTL)
	verilator $(VFLAGS) --Mdir $(BUILD)/span $(RTL) tb_writer_span.sv --top-module tb_writer_span \
	  > $(BUILD)/span.build.log 2>&1 || (tail -30 $(BUILD)/span.build.log; false)

# DR-2 at the writer alone: every link count at its clamp, words offered at full speed.
span: $(BUILD)/span/Vtb_writer_span
	$(BUILD)/span/Vtb_writer_span > $(BUILD)/span.log 2>&1 || (tail -30 $(BUILD)/span.log; false)
	@grep -q "^PASS writer_span" $(BUILD)/span.log || (tail -30 $(BUILD)/span.log; false)
	@grep -E "^(mask|PASS)" $(BUILD)/span.log

# NEGATIVE CHECKS
# Each build plants one fault in a copy of the RTL, and its test must fail with the
# message named, or the testbench misses the fault.
MUTANT := $(BUILD)/mutant
comma  := ,
RANK_EDIT := "s/10'(rank_of(new_mask, 2'(index)))/10'(index)/"
HELD_EDIT := "s/if (held_arrived) begin/if (1'b0) begin/"
HELD_ROUTE_EDIT := "s/{1'b0, drops_next.held_left} + 17'(held)/{1'b0, drops_next.lost} + 17'(held)/;s/drops_next.held_left = held_total/drops_next.lost = held_total/"
EXPECTED_EDIT := "s/.rst(core_power_rst), .d(expected_hold)/.rst(core_rst), .d(expected_hold)/"

define mutant
	mkdir -p $(MUTANT)/$(1)
	sed $(2) $(ROOT)/rtl/splitter/$(3) > $(MUTANT)/$(1)/$(3)
	! cmp -s $(ROOT)/rtl/splitter/$(3) $(MUTANT)/$(1)/$(3)
	verilator $(VFLAGS) -GFILL_WORDS=$(CI_FILL) --Mdir $(MUTANT)/$(1) \
	  $(patsubst $(ROOT)/rtl/splitter/$(3),$(MUTANT)/$(1)/$(3),$(RTL)) $(SRAM) $(MODELS) tb_splitter.sv \
	  --top-module tb_splitter > $(MUTANT)/$(1)/build.log 2>&1
	$(MUTANT)/$(1)/Vtb_splitter +test=$(4) > $(MUTANT)/$(1)/run.log 2>&1 || true
	! grep -q "^PASS $(4)" $(MUTANT)/$(1)/run.log
	grep -q "$(5)" $(MUTANT)/$(1)/run.log
	@echo "caught: $(1)"
endef

# Each planted fault is a target of its own, so make -j builds them side by side.
negative: $(addprefix mutant-,$(MUTANTS))
	@echo "PASS every planted fault caught"

mutant-policy:
	$(call mutant,policy,"s/legal\[slot\] = !busy\[slot\] && .*;/legal[slot] = !busy[slot];/",splitter_pkg.sv,tc_slot_grant_channel_of_oldest,channel of the oldest unread frame)
mutant-rank:
	$(call mutant,rank,$(RANK_EDIT),frame_writer_next.sv,tc_slot_lock_loss_filler,written at slot offset)
mutant-gap:
	$(call mutant,gap,"s/first\[9:0\] <= block/first[9:0] < block/",splitter_pkg.sv,tc_slot_lock_loss_filler,gap flag)
mutant-rewind:
	$(call mutant,rewind,"s/next.buffer_free\[{back\[4:2\]$(comma) back\[0\]}\] = 1'b1;/;/",splitter_next.sv,tc_dispatch_cut_frame,at rest)
mutant-ecc:
	$(call mutant,ecc,"s/start_hdr  = {1'b0$(comma) message_data\[0\]/start_hdr  = {1'b0$(comma) 1'b0/",splitter.sv,double_error,ecc flag)
mutant-expected:
	$(call mutant,expected,$(EXPECTED_EDIT),splitter.sv,core_reset,counted as SRAM drops)
mutant-held:
	$(call mutant,held,$(HELD_EDIT),splitter_next.sv,core_reset,without a count)
mutant-held_route:
	$(call mutant,held_route,$(HELD_ROUTE_EDIT),splitter_next.sv,core_reset,counted as held at the core reset)

clean:
	rm -rf $(BUILD)/ci $(BUILD)/full $(BUILD)/*.log

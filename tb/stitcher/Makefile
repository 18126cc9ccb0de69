ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/stitcher
COMMON := $(addprefix $(ROOT)/rtl/common/, secded_pkg.sv tmr_vote.sv tmr_reg_copy.sv tmr_reg_tap.sv tmr_reg.sv \
          secded_enc.sv secded_dec.sv ecc_scrub.sv ecc_bram.sv ecc_ram_1c.sv ecc_ram_bank.sv)
MODELS := $(ROOT)/tb/common/models/DP16KD.sv
SLANG  := --best-effort-hierarchy --blackboxed-module DP16KD
RTL    := $(ROOT)/rtl/reorder/reorder_pkg.sv $(ROOT)/rtl/reorder/reorder_buf.sv \
          $(addprefix $(ROOT)/rtl/stitcher/, stitcher_pkg.sv stitcher_sequencer.sv stitcher_completion.sv \
          stitcher_output.sv stitcher_crc.sv stitcher_align.sv stitcher_repair.sv stitcher_ready.sv stitcher.sv)
VFLAGS := --binary --timing -j 2 -Wno-fatal --assert
PYTHON ?= python3

SCENARIOS := dr8_one_chunk dr8_short_last dr8_all_raw double_error random burst queue_rate reset flush flush_taken \
             flush_held flush_first upset fifo_scrub power_up

.PHONY: ooc test lint crc $(SCENARIOS) negative clean

test: lint crc $(SCENARIOS) negative
	@echo "stitcher: all tests passed"

lint:
	verilator --lint-only -Wall $(MODELS) $(COMMON) $(RTL) --top-module stitcher
	TMPDIR=/tmp yosys -q -p "read_slang $(SLANG) $(MODELS) $(COMMON) $(RTL) --top stitcher"

$(BUILD)/tb/Vtb_stitcher: tb_stitcher.sv $(MODELS) $(COMMON) $(RTL)
	verilator $(VFLAGS) -Mdir $(BUILD)/tb $(MODELS) $(COMMON) $(RTL) tb_stitcher.sv --top-module tb_stitcher

$(BUILD)/tb_fi/Vtb_stitcher: tb_stitcher.sv $(MODELS) $(COMMON) $(RTL)
	verilator $(VFLAGS) -DFAULT_INJECT -Mdir $(BUILD)/tb_fi $(MODELS) $(COMMON) $(RTL) tb_stitcher.sv --top-module tb_stitcher

$(BUILD)/crc/Vtb_crc: tb_crc.sv $(RTL)
	verilator $(VFLAGS) -Mdir $(BUILD)/crc $(ROOT)/rtl/common/secded_pkg.sv $(ROOT)/rtl/reorder/reorder_pkg.sv \
	  $(addprefix $(ROOT)/rtl/stitcher/, stitcher_pkg.sv stitcher_crc.sv) tb_crc.sv --top-module tb_crc

$(BUILD)/vectors/%/expect.txt: gen_vectors.py
	$(PYTHON) gen_vectors.py $(patsubst $(BUILD)/vectors/%/expect.txt,%,$@) $(dir $@)

crc: $(BUILD)/crc/Vtb_crc
	$(BUILD)/crc/Vtb_crc

dr8_one_chunk dr8_short_last dr8_all_raw double_error random: %: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/%/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/$@ +seed=3

burst: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/burst/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/burst +seed=4 +sync=100 +queue=32 +all_six

# A steady splitter and an output that is always ready, so the 32 missing chunks of frame 0
# are popped one a cycle and the order queue must keep up.
queue_rate: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/queue_rate/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/queue_rate +seed=3 +steady +ready=100 +min_run=32

reset: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/reset/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/reset +seed=5 +reset_at=9000

flush: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/flush/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/flush +seed=7 +flush_at=9000

# Directed flushes around the first word of frame 1: after it was taken, while it waits
# on tx_code, and in the flush's first cycle.
flush_taken: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/flush/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/flush +seed=7 +flush_word=1

flush_held: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/flush/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/flush +seed=7 +flush_held

flush_first: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/flush/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/flush +seed=7 +flush_held +flush_ready

# The random frames from three random power-up states, in which every variable without
# an initial value starts random, the output FIFO's LUT RAM included.
power_up: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/random/expect.txt
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/random +seed=3 +verilator+rand+reset+2 +verilator+seed+1
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/random +seed=3 +verilator+rand+reset+2 +verilator+seed+2
	$(BUILD)/tb/Vtb_stitcher +vectors=$(BUILD)/vectors/random +seed=3 +verilator+rand+reset+2 +verilator+seed+3

upset: $(BUILD)/tb_fi/Vtb_stitcher $(BUILD)/vectors/upset/expect.txt
	$(BUILD)/tb_fi/Vtb_stitcher +vectors=$(BUILD)/vectors/upset +seed=9 +upsets=200

fifo_scrub: $(BUILD)/tb_fi/Vtb_stitcher $(BUILD)/vectors/random/expect.txt
	$(BUILD)/tb_fi/Vtb_stitcher +vectors=$(BUILD)/vectors/random +seed=11 +fifo_upsets=3000

clean:
	rm -rf $(BUILD)/tb $(BUILD)/tb_fi $(BUILD)/crc $(BUILD)/vectors

# OUT OF CONTEXT
# The same steps as scripts/ooc.sh, with the hierarchy kept on reading, so the three
# copies of every protected register stay apart, and the block RAM read as a black box.
OOC_MHZ ?= 120
SEEDS   ?= 1 2
OOC     := $(BUILD)/ooc

ooc:
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth.log -p "read_slang $(SLANG) $(MODELS) $(COMMON) $(RTL) --top stitcher; \
	  setparam -unset WIDE t:DP16KD; synth_ecp5 -top stitcher -nowidelut -json $(OOC)/stitcher.json; tee -q -o $(OOC)/stat.txt stat"
	echo 'ctx.addClock("clk", $(OOC_MHZ))' > $(OOC)/clocks.py
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $$seed \
	    --json $(OOC)/stitcher.json --pre-pack $(OOC)/clocks.py --report $(OOC)/report_$$seed.json \
	    --log $(OOC)/pnr_$$seed.log -q > /dev/null 2>&1 & \
	done; wait
	for seed in $(SEEDS); do \
	  echo "seed $$seed: $$(grep -E 'Max frequency for clock' $(OOC)/pnr_$$seed.log | tail -1)"; \
	done
	grep -A 30 "Device utilisation" $(OOC)/pnr_$(firstword $(SEEDS)).log | grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD"
	grep -E "Max frequency for clock .*PASS" $(OOC)/pnr_$(firstword $(SEEDS)).log > /dev/null

# PLANTED FAULTS
# Each mutant is a copy of the RTL with one planted fault, and the test that should catch
# it must fail. A mutant that builds and passes fails this target.
MUTANTS := $(BUILD)/mutants

define mutant
	rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1)
	cp $(MODELS) $(COMMON) $(RTL) $(MUTANTS)/$(1)/
	sed -i $(3) $(MUTANTS)/$(1)/$(2)
	! cmp -s $(MUTANTS)/$(1)/$(2) $(filter %/$(2),$(MODELS) $(COMMON) $(RTL))
	verilator $(VFLAGS) $(4) -Mdir $(MUTANTS)/$(1)/obj $(addprefix $(MUTANTS)/$(1)/,$(notdir $(MODELS) $(COMMON) $(RTL))) \
	  $(5) --top-module $(6) > $(MUTANTS)/$(1)/build.log 2>&1
	if $(MUTANTS)/$(1)/obj/V$(6) $(7) > $(MUTANTS)/$(1)/run.log 2>&1; then \
	  echo "FAIL mutant $(1) was not caught"; exit 1; else echo "mutant $(1) caught"; fi
endef

# Commas would split the call arguments, so the edits sit in variables. The half-rate
# queue takes an entry only into an empty stage, which is correct but slow, so only the
# rate check can catch it.
EDIT_CRC     := 's/crc_power(4)/crc_power(5)/'
EDIT_TRAILER := 's/{frame_flags.slot_ecc, frame_flags.gap,/{frame_flags.gap, frame_flags.slot_ecc,/'
EDIT_VOTE    := 's/\.b(\([a-z_]*\)_copies\[1\]), \.c(\1_copies\[2\])/.b(\1_copies[0]), .c(\1_copies[0])/'
EDIT_WALKER  := 's/if (step) fifo_scrub_next.pending/if (step \&\& !step) fifo_scrub_next.pending/'
EDIT_TAKEN   := 's/ && !current.taken && !output_taken)/)/'
EDIT_WRITTEN := 's/scrub_hit || scrub_unwritten;/scrub_hit;/'
EDIT_SKID    := 's/(order.skid_valid || oq_valid) && !order_take/order.skid_valid \&\& !order_take/'
EDIT_RATE    := 's/.skid_valid({order_copies\[2\].skid_valid, order_copies\[1\].skid_valid, order_copies\[0\].skid_valid})/.skid_valid({3{order.head_valid || order.skid_valid}})/; s/order.skid_valid || oq_valid/order.skid_valid || (oq_valid \&\& !order.head_valid)/g'

negative: $(BUILD)/tb/Vtb_stitcher $(BUILD)/vectors/double_error/expect.txt $(BUILD)/vectors/upset/expect.txt \
          $(BUILD)/vectors/random/expect.txt $(BUILD)/vectors/flush/expect.txt $(BUILD)/vectors/queue_rate/expect.txt
	$(call mutant,crc_matrix,stitcher_crc.sv,$(EDIT_CRC),,tb_crc.sv,tb_crc,)
	$(call mutant,trailer_flags,stitcher.sv,$(EDIT_TRAILER),,tb_stitcher.sv,tb_stitcher,+vectors=$(BUILD)/vectors/double_error +seed=3)
	$(call mutant,no_vote,stitcher.sv,$(EDIT_VOTE),-DFAULT_INJECT,tb_stitcher.sv,tb_stitcher,+vectors=$(BUILD)/vectors/upset +seed=9 +upsets=200)
	$(call mutant,fifo_unscrubbed,stitcher.sv,$(EDIT_WALKER),-DFAULT_INJECT,tb_stitcher.sv,tb_stitcher,+vectors=$(BUILD)/vectors/random +seed=11 +fifo_upsets=3000)
	$(call mutant,drop_after_take,stitcher_sequencer.sv,$(EDIT_TAKEN),,tb_stitcher.sv,tb_stitcher,+vectors=$(BUILD)/vectors/flush +seed=7 +flush_word=1)
	$(call mutant,walker_unwritten,stitcher.sv,$(EDIT_WRITTEN),,tb_stitcher.sv,tb_stitcher,+vectors=$(BUILD)/vectors/random +seed=3 +verilator+rand+reset+2 +verilator+seed+2)
	$(call mutant,skid_lost,stitcher.sv,$(EDIT_SKID),,tb_stitcher.sv,tb_stitcher,+vectors=$(BUILD)/vectors/random +seed=3)
	$(call mutant,half_rate_queue,stitcher.sv,$(EDIT_RATE),,tb_stitcher.sv,tb_stitcher,+vectors=$(BUILD)/vectors/queue_rate +seed=3 +steady +ready=100 +min_run=32)
	rm -rf $(MUTANTS)/bad_vectors && mkdir -p $(MUTANTS)/bad_vectors
	cp $(BUILD)/vectors/double_error/input.txt $(MUTANTS)/bad_vectors/
	sed '5s/^\(.\)./\1f/' $(BUILD)/vectors/double_error/expect.txt > $(MUTANTS)/bad_vectors/expect.txt
	if $(BUILD)/tb/Vtb_stitcher +vectors=$(MUTANTS)/bad_vectors +seed=3 > $(MUTANTS)/bad_vectors/run.log 2>&1; then \
	  echo "FAIL a damaged expected word was not caught"; exit 1; else echo "damaged expected word caught"; fi
	if $(BUILD)/tb/Vtb_stitcher +vectors=$(MUTANTS)/absent > $(MUTANTS)/absent.log 2>&1; then \
	  echo "FAIL a missing vector file was not caught"; exit 1; else echo "missing vector file caught"; fi

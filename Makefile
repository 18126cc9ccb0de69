SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD  := $(ROOT)/build/flow
PYTHON ?= python3
export TMPDIR := /tmp

include $(ROOT)/scripts/flow/sources.mk

.PHONY: lint synth pack-only full seeds bands reports negative-flow ooc model test clean-flow FORCE

# CONTENT STAMPS
# A stage runs again when the hash of its inputs changes, not when a date does. The
# stamp file is replaced only when the hash differs, so make sees a new date exactly then.
define stamp
	@mkdir -p $(dir $@)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS := $(BUILD)/stamps

# LINT
# The waiver file is the one the top-level testbench lints with, so both agree.
LINT_WAIVERS := $(ROOT)/tb/top/waivers.vlt

$(STAMPS)/lint.sha: FORCE
	$(call stamp,cat $(RTL_FILES) $(PRIM_MODELS) $(LINT_WAIVERS); verilator --version)

$(BUILD)/lint/passed: $(STAMPS)/lint.sha
	mkdir -p $(dir $@)
	verilator --lint-only -Wall --timing $(LINT_WAIVERS) $(RTL_FILES) $(PRIM_MODELS) --top-module pcu_top \
	  2>&1 | tee $(BUILD)/lint/verilator.log
	touch $@

lint: $(BUILD)/lint/passed
	@echo "PASS lint"

# SYNTHESIS
SYNTH := $(BUILD)/synth

# Within one full run the netlist is synthesized once. The later steps are run with
# FROZEN_NETLIST=1, so an edit made meanwhile starts neither a second synthesis nor a
# second place and route.
STAMP_CHECK := $(if $(FROZEN_NETLIST),,FORCE)

$(STAMPS)/synth.sha: $(STAMP_CHECK)
	$(call stamp,cat $(RTL_FILES) $(SYNTH_CELLS); echo '$(SYNTH_READ)'; yosys -V)

# synth_ecp5 stops before its check step, which is repeated below without stat. Yosys
# 0.69 stat did not finish in 15 minutes on the thousands of kept copy modules, and the
# unit report counts the cells instead.
$(SYNTH)/pcu_top.json: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/synth.log -p "$(SYNTH_READ); synth_ecp5 -nowidelut -top pcu_top -run :check; \
	  autoname; hierarchy -check; check -noinit; blackbox =A:whitebox; write_json $@.new"
	mv $@.new $@

# The netlist check compares with the design read without kept hierarchy and flattened.
$(SYNTH)/elaborated.json: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/elaborate.log -p "$(subst --best-effort-hierarchy ,,$(SYNTH_READ)); \
	  hierarchy -top pcu_top; proc; flatten; write_json $@.new"
	mv $@.new $@

$(STAMPS)/tmr_netlist.sha: FORCE
	$(call stamp,cat $(ROOT)/scripts/check_tmr_netlist.py)

$(SYNTH)/tmr_netlist.txt: $(SYNTH)/pcu_top.json $(SYNTH)/elaborated.json $(STAMPS)/tmr_netlist.sha
	$(PYTHON) $(ROOT)/scripts/check_tmr_netlist.py --reference $(SYNTH)/elaborated.json --top pcu_top \
	  $(SYNTH)/pcu_top.json > $@.new || { tail -30 $@.new; exit 1; }
	mv $@.new $@
	tail -2 $@

$(SYNTH)/units.txt: $(SYNTH)/pcu_top.json $(ROOT)/scripts/unit_report.py $(ROOT)/scripts/floorplan.py
	$(PYTHON) $(ROOT)/scripts/unit_report.py units --netlist $< --out $@

synth: $(SYNTH)/pcu_top.json $(SYNTH)/tmr_netlist.txt $(SYNTH)/units.txt
	@cat $(SYNTH)/units.txt
	@echo "PASS synth"

# PLACE AND ROUTE SETTINGS
# nextpnr is never given --timing-allow-fail or --lpf-allow-unconstrained, and its
# set_false_path does nothing, so crossings are checked from the routed delays instead.
LPF        := $(ROOT)/constraints/pcu.lpf
DEVICE     := --85k --package CABGA756 --speed 8
SEED       := 1
SEEDS      := $(SEED) 2 3 4
FLOORPLAN  := $(ROOT)/scripts/floorplan.py
BANDS      := $(ROOT)/constraints/bands.json

# NO_FLOORPLAN=1 places without the bands, to separate a legalisation failure of the
# floorplan from one of the design. The TMR placement check then fails, as it must.
PRE_PLACE  := $(if $(NO_FLOORPLAN),,--pre-place $(FLOORPLAN))

# PACK ONLY
$(BUILD)/pack/passed: $(SYNTH)/pcu_top.json $(LPF)
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --pack-only --log $(BUILD)/pack/pack.log -q
	touch $@

pack-only: $(BUILD)/pack/passed
	@grep -A 30 "Device utilisation" $(BUILD)/pack/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO" || true
	@echo "PASS pack-only"

# PLACE AND ROUTE, FOUR SEEDS
# Every seed runs to its end and keeps its exit code, so all four are reported even
# when one fails. The verdict is taken from the reports.
PNR := $(BUILD)/pnr

$(STAMPS)/pnr.sha: $(STAMP_CHECK)
	$(call stamp,cat $(LPF) $(FLOORPLAN) $(BANDS); nextpnr-ecp5 --version 2>&1)

$(PNR)/seed%/exit: $(SYNTH)/pcu_top.json $(STAMPS)/pnr.sha
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cd $(dir $@) && status=0 && FLOORPLAN_SUMMARY=floorplan.json FLOORPLAN_BANDS=$(BANDS) nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< \
	  --placer static --seed $* --threads 1 $(PRE_PLACE) \
	  --write routed.json --sdf routed.sdf --report report.json --textcfg pcu_top.config \
	  --log pnr.log -q || status=$$?; echo $$status > exit.new
	mv $(dir $@)exit.new $@
	@echo "seed $*: nextpnr exit $$(cat $@)"

seeds: $(addprefix $(PNR)/seed,$(addsuffix /exit,$(SEEDS)))

# COPY BANDS
# The bands are centred where a placement without them puts each unit's protected
# registers. The result is committed, so a full run does not depend on this step.
bands: $(SYNTH)/pcu_top.json
	mkdir -p $(BUILD)/bands
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --placer static --seed $(SEED) --threads 1 --no-route \
	  --write $(BUILD)/bands/placed.json --log $(BUILD)/bands/place.log -q
	$(PYTHON) $(ROOT)/scripts/derive_bands.py $(BUILD)/bands/placed.json --out $(BANDS)

# BITSTREAM
$(BUILD)/pcu_top.bit: $(PNR)/seed$(SEED)/exit
	test "$$(cat $<)" = 0 || { echo "FAIL seed $(SEED) did not route cleanly, no bitstream"; exit 1; }
	ecppack --compress --input $(PNR)/seed$(SEED)/pcu_top.config --bit $@.new
	mv $@.new $@
	@echo "PASS bitstream of seed $(SEED), $$(stat -c %s $@) bytes"

# REPORTS
# Each report is written even when an earlier one fails, and the verdict comes last.
REPORT := $(BUILD)/report

reports:
	mkdir -p $(REPORT)
	status=0; \
	{ $(MAKE) --no-print-directory $(SYNTH)/tmr_netlist.txt && cat $(SYNTH)/tmr_netlist.txt; } > $(REPORT)/tmr_netlist.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory $(BUILD)/pcu_top.bit > $(REPORT)/pack.txt 2>&1 || status=1; \
	$(PYTHON) $(ROOT)/scripts/check_tmr_placement.py $(PNR)/seed$(SEED)/routed.json > $(REPORT)/tmr_placement.txt 2>&1 || status=1; \
	$(PYTHON) $(ROOT)/scripts/flow/check_cdc.py $(PNR)/seed$(SEED)/routed.json $(PNR)/seed$(SEED)/routed.sdf \
	  $(PNR)/seed$(SEED)/report.json --out $(REPORT)/cdc_stages.txt > $(REPORT)/cdc.txt 2>&1 || status=1; \
	$(PYTHON) $(ROOT)/scripts/placement_png.py $(PNR)/seed$(SEED)/routed.json $(REPORT)/placement.png \
	  > $(REPORT)/png.txt 2>&1 || status=1; \
	$(PYTHON) $(ROOT)/scripts/unit_report.py full --netlist $(SYNTH)/pcu_top.json --pnr $(PNR) --seeds $(SEEDS) \
	  --committed $(SEED) --tmr-netlist $(REPORT)/tmr_netlist.txt --tmr-placement $(REPORT)/tmr_placement.txt \
	  --cdc $(REPORT)/cdc.txt --pack $(REPORT)/pack.txt --out $(REPORT)/summary.txt || status=1; \
	cat $(REPORT)/summary.txt; \
	exit $$status

# A failed netlist check does not stop the run. It is reported with the rest, and the
# verdict fails.
full: $(SYNTH)/pcu_top.json $(SYNTH)/elaborated.json $(STAMPS)/pnr.sha
	$(MAKE) --no-print-directory -j 4 seeds FROZEN_NETLIST=1
	$(MAKE) --no-print-directory reports FROZEN_NETLIST=1
	@echo "PASS full"

# NEGATIVE CHECKS
# Each flow check must fail on a planted fault, or the check itself is broken. They use
# the committed seed of the last full run, and one placement made without the floorplan.
NEGATIVE := $(BUILD)/negative
ROUTED   := $(PNR)/seed$(SEED)

negative-flow: $(SYNTH)/pcu_top.json $(SYNTH)/elaborated.json
	mkdir -p $(NEGATIVE)
	@echo "== floorplan table with two boxes overlapping"
	! $(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); import floorplan; \
	  floorplan.BOXES['stitcher'] = (20, 2, 50, 25) + floorplan.BOXES['stitcher'][4:]; \
	  problems = floorplan.check_table(); print(*problems[:1]); sys.exit(1 if problems else 0)"
	@echo "== TMR netlist check with one flip-flop of one synchronizer copy deleted"
	$(PYTHON) -c "import json; netlist = json.load(open('$<')); cells = netlist['modules']['pcu_top']['cells']; \
	  victim = sorted(n for n, c in cells.items() if c['type'] == 'TRELLIS_FF' and 'activity_sync.tmr_copy2' in n)[0]; \
	  del cells[victim]; json.dump(netlist, open('$(NEGATIVE)/one_copy_short.json', 'w'))"
	! $(PYTHON) scripts/check_tmr_netlist.py --reference $(SYNTH)/elaborated.json --top pcu_top \
	  $(NEGATIVE)/one_copy_short.json > $(NEGATIVE)/tmr_netlist.txt
	grep -m1 "^FAIL" $(NEGATIVE)/tmr_netlist.txt
	@echo "== TMR placement check on a placement made without the floorplan script"
	test -f $(NEGATIVE)/unconstrained.json || nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --placer static \
	  --seed $(SEED) --threads 1 --no-route --write $(NEGATIVE)/unconstrained.json --log $(NEGATIVE)/place.log -q
	! $(PYTHON) scripts/check_tmr_placement.py $(NEGATIVE)/unconstrained.json > $(NEGATIVE)/tmr_placement.txt
	grep -m3 FAIL $(NEGATIVE)/tmr_placement.txt
	@echo "== TMR placement check on an unplaced netlist"
	! $(PYTHON) scripts/check_tmr_placement.py $< > $(NEGATIVE)/tmr_unplaced.txt
	grep -m1 FAIL $(NEGATIVE)/tmr_unplaced.txt
	@echo "== clock-crossing check with every clock a hundred times faster"
	$(PYTHON) -c "import json; report = json.load(open('$(ROUTED)/report.json')); \
	  [entry.update(constraint=100 * entry['constraint']) for entry in report['fmax'].values()]; \
	  json.dump(report, open('$(NEGATIVE)/fast_report.json', 'w'))"
	! $(PYTHON) scripts/flow/check_cdc.py $(ROUTED)/routed.json $(ROUTED)/routed.sdf $(NEGATIVE)/fast_report.json \
	  > $(NEGATIVE)/cdc_fast.txt
	grep -m1 FAIL $(NEGATIVE)/cdc_fast.txt
	@echo "== clock-crossing check without its SDF"
	! $(PYTHON) scripts/flow/check_cdc.py $(ROUTED)/routed.json $(NEGATIVE)/missing.sdf $(ROUTED)/report.json
	@echo "== report with the clock-crossing section removed"
	sed '/^== CLOCK CROSSINGS/,/^$$/d' $(REPORT)/summary.txt > $(NEGATIVE)/summary.txt
	! $(PYTHON) scripts/unit_report.py sections $(NEGATIVE)/summary.txt
	@echo "PASS negative-flow: every planted fault was caught"

# OUT OF CONTEXT
# unit:top:clocks:defines, every clock a third above its own. The I/O primitives need
# pads, so the link capture and the SRAM pads use fabric flops and the transmitter runs
# without its gearing (tx_core).
OOC_UNITS := link:link_rx_group:ingest_clk=107,sram_clk=200,link_clk[0]=213,link_clk[1]=213,link_clk[2]=213,link_clk[3]=213:LINK_FABRIC_CAPTURE \
             sram:sram_ctrl:sram_clk=200,sram_clk_out=200:SRAM_FABRIC_IO \
             splitter:splitter_unit:sram_clk=200,core_clk=120: \
             engine:engine:core_clk=120,sram_clk=200: \
             reorder:reorder_buf:clk=120: \
             stitcher:stitcher:clk=120: \
             tx:tx_core:core_clk=120,tx_clk=187: \
             regbus:reg_bus:core_clk=120,ingest_clk=107,sram_clk=200:

# Every unit is run even after one fails, so all are reported.
ooc:
	mkdir -p $(BUILD)/ooc
	failed=""; \
	for entry in $(OOC_UNITS); do \
	  IFS=: read -r unit top clocks defines <<< "$$entry"; rm -rf $(BUILD)/ooc/$$unit; \
	  $(ROOT)/scripts/ooc.sh $(BUILD)/ooc/$$unit $$top "$${clocks//,/ }" $(SEED) -- $(RTL_FILES) $(SYNTH_CELLS) \
	    -- SYNTHESIS $$defines > $(BUILD)/ooc/$$unit.log 2>&1 || failed="$$failed $$unit"; \
	  echo "== $$unit ($$top)"; count=$$(wc -w <<< "$${clocks//,/ }"); \
	  grep -h "Max frequency" $(BUILD)/ooc/$$unit/pnr.log 2>/dev/null | tail -$$count | sed 's/^[A-Za-z]*: //' \
	    || tail -3 $(BUILD)/ooc/$$unit.log; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL ooc:$$failed"; exit 1; }
	@echo "PASS ooc"

# OTHER TARGETS
model:
	$(MAKE) -C formal/murphi model

test:
	$(PYTHON) scripts/ci.py

clean-flow:
	rm -rf $(BUILD)

FORCE:

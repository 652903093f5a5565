# domaso-ssdr build and test

SHELL        := /bin/bash
BUILD        ?= build
export TMPDIR := /tmp

# Run yosys on one thread: its parallel opt_clean (yosys 0.69) corrupted memory on the image netlist
export YOSYS_MAX_THREADS := 1

YOSYS        ?= yosys
NEXTPNR      ?= nextpnr-ecp5
ECPPACK      ?= ecppack
VERILATOR    ?= verilator
YOSYS_DATDIR := $(shell $(YOSYS)-config --datdir 2>/dev/null)
ECP5_CELLS   := $(YOSYS_DATDIR)/ecp5/cells_bb.v

DEVICE_FLAGS := --85k --package CABGA756 --speed 8
PINS_LPF     := constraints/recorder_pins.lpf
TIMING_LPF   := constraints/recorder_timing.lpf
SEED         ?= $(shell cat flow/seed)
LUT_LIMIT    := 62730
DUMP_DRIVERS := ^timer\.time_(gray|now|epoch_delayed)|io\.(we|re)_(toggle|pull|release)|io\.dq_(launch|drive)|dq_capture_register|^onfi_dq\S*\$$IOL$$|^usb_\S*\$$IOL$$

RTL_FILES    := $(shell sed -e 's/\#.*//' rtl/filelist.f)

.PHONY: all ci lint synth pack utilization pnr pnr-post-route bitstream pnr-seeds skew-check phase-check \
	bridge-routed-check routed-checks-selftest power-fail-budget full clean

all: ci

include $(sort $(wildcard mk/*.mk))

# Lint the whole image
lint:
	@echo "== lint: verilator on recorder_top"
	$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module recorder_top -f rtl/filelist.f \
	  -y sim/ecp5 > $(BUILD)/lint.log 2>&1 || { status=$$?; grep -E '^%Error' -A3 $(BUILD)/lint.log | head -50; \
	  tail -5 $(BUILD)/lint.log; echo "lint: verilator exited with status $$status"; exit 1; }
	@grep -E '^%Warning' $(BUILD)/lint.log | head -50 || true
	@! grep -q '^%Error' $(BUILD)/lint.log
	@echo "lint: $$(grep -c '^%Warning' $(BUILD)/lint.log || true) warnings, no errors"

# Synthesize the whole image
$(BUILD)/synth/recorder_top.json: $(RTL_FILES) rtl/filelist.f flow/ecp5_pads_bb.v
	@mkdir -p $(BUILD)/synth
	@echo "== synth: yosys read_slang + synth_ecp5"
	$(YOSYS) -q -l $(BUILD)/synth/yosys.log -p "read_slang -v $(ECP5_CELLS) -v flow/ecp5_pads_bb.v -f rtl/filelist.f --top recorder_top; \
	  synth_ecp5 -top recorder_top -nowidelut -iopad -json $@; tee -q -o $(BUILD)/synth/stat.txt stat -width"

synth: $(BUILD)/synth/recorder_top.json

# Pack for the device and check utilization
$(BUILD)/synth/pack.json: $(BUILD)/synth/recorder_top.json $(PINS_LPF) $(TIMING_LPF)
	@echo "== pack: nextpnr-ecp5 --pack-only"
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(PINS_LPF) --lpf $(TIMING_LPF) --pack-only \
	  --report $@ --log $(BUILD)/synth/pack.log >/dev/null 2>&1 || { tail -20 $(BUILD)/synth/pack.log; exit 1; }

pack: $(BUILD)/synth/pack.json

utilization: $(BUILD)/synth/pack.json
	python3 scripts/check_utilization.py $< --lut-limit $(LUT_LIMIT)

# Place and route the image with one seed
# nextpnr exits non-zero when a clock is missed, so its status is kept and the timing summary judges the run.
# router1 is used because router2's overuse stops falling in the decoders' Chien networks (runs/image-third.md).
# The routed design is written out, so that the post-route steps can run again without routing (pnr-post-route).
BRIDGE_HALF_PERIOD := 8.33
POST_ROUTE   := flow/image_post_route.py flow/dump_delays.py flow/ooc/bridge/bridge_routed_check.py
post_route_env = DUMP_DRIVERS='$(DUMP_DRIVERS)' DUMP_OUT=$(1)/delays.json BRIDGE_HALF_PERIOD_NS=$(BRIDGE_HALF_PERIOD) \
	BRIDGE_CHECK_OUT=$(1)/bridge_check.txt POST_ROUTE_LOG=$(1)/post_route.txt

$(BUILD)/pnr/seed%/report.json: $(BUILD)/synth/recorder_top.json $(PINS_LPF) $(TIMING_LPF) flow/pll_sites.py \
	  $(POST_ROUTE)
	@mkdir -p $(@D)
	@echo "== pnr: seed $*"
	rm -f $(@D)/delays.json $(@D)/bridge_check.txt $(@D)/post_route.txt
	$(call post_route_env,$(@D)) \
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(PINS_LPF) --lpf $(TIMING_LPF) --seed $* \
	  --placer static --router router1 --textcfg $(@D)/recorder_top.config --report $@ --log $(@D)/nextpnr.log \
	  --pre-pack flow/pll_sites.py --post-route flow/image_post_route.py --write $(@D)/routed.json \
	  --placed-svg $(@D)/placement.svg >/dev/null 2>&1; \
	  echo $$? > $(@D)/status
	@test -s $@ || { tail -30 $(@D)/nextpnr.log; rm -f $@; exit 1; }

# Run the post-route steps again on the routed design of the committed seed
RUN_DIR      := $(BUILD)/pnr/seed$(SEED)

pnr-post-route: $(RUN_DIR)/report.json
	rm -f $(RUN_DIR)/delays.json $(RUN_DIR)/bridge_check.txt $(RUN_DIR)/post_route.txt
	$(call post_route_env,$(RUN_DIR)) \
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(RUN_DIR)/routed.json --no-pack --no-place --no-route \
	  --run flow/image_post_route.py --log $(RUN_DIR)/post_route.log >/dev/null 2>&1 \
	  || { tail -20 $(RUN_DIR)/post_route.log; exit 1; }
	cat $(RUN_DIR)/post_route.txt

pnr: $(BUILD)/pnr/seed$(SEED)/report.json
	python3 scripts/timing_summary.py $(BUILD)/pnr/seed$(SEED)

# Pack the bitstream of the committed seed
$(BUILD)/pnr/seed$(SEED)/recorder_top.bit: $(BUILD)/pnr/seed$(SEED)/report.json
	$(ECPPACK) --input $(BUILD)/pnr/seed$(SEED)/recorder_top.config --bit $@

bitstream: $(BUILD)/pnr/seed$(SEED)/recorder_top.bit

clean:
	rm -rf $(BUILD)/*

# CI suite: every step of tests/ci_suite.txt, known misses in tests/known_failures.txt
ci:
	@mkdir -p $(BUILD)
	python3 scripts/run_suite.py --suite tests/ci_suite.txt --known tests/known_failures.txt --logs $(BUILD)/ci --timeout 5400

# Routed crossing checks read the delay dump written by the place-and-route run
skew-check: $(BUILD)/pnr/seed$(SEED)/report.json
	python3 scripts/check_stamp_skew.py $(BUILD)/pnr/seed$(SEED)/delays.json

# ONFI phase crossings and pin paths of all eight channels in the routed image
phase-check: $(BUILD)/pnr/seed$(SEED)/report.json
	python3 scripts/check_onfi_phase.py $(BUILD)/pnr/seed$(SEED)/delays.json $(BUILD)/pnr/seed$(SEED)/report.json

# The bridge's routed check, written by the post-route step of the image
# A missing result file, a missing section or a failed line fails the target.
BRIDGE_SECTIONS := "sampled in I/O cells" "half-cycle paths" "ball to PLL CLKI" "bridge PLL at" \
	"bridge PLL feedback" "bridge PLL phase" "usb_wr_n register"
bridge_judge = file=$(1); if [ ! -f $$file ]; then echo "FAIL  no bridge check result $$file"; \
	  echo "0 passed, 1 failed"; exit 1; fi; grep -v "^      " $$file; status=0; \
	for section in $(BRIDGE_SECTIONS); do grep -q "$$section" $$file || \
	  { echo "FAIL  $$file has no line on $$section"; status=1; }; done; \
	grep -qE "^[0-9]+ passed, 0 failed$$" $$file || status=1; \
	echo "bridge routed check: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; exit $$status

bridge-routed-check: $(BUILD)/pnr/seed$(SEED)/report.json
	@$(call bridge_judge,$(BUILD)/pnr/seed$(SEED)/bridge_check.txt)

# The routed checks must reject a bad dump, each for its own fault
# missing_file names a file that does not exist
BRIDGE_JUDGE_CASES := failed_line no_phase_line missing_file

routed-checks-selftest:
	@python3 scripts/check_stamp_skew.py tests/cases/skew/good.json > $(BUILD)/skew_selftest.log 2>&1 \
	  || { cat $(BUILD)/skew_selftest.log; echo "skew check refused a good dump"; exit 1; }
	@! python3 scripts/check_stamp_skew.py tests/cases/skew/spread_5ns.json > $(BUILD)/skew_selftest.log 2>&1 \
	  || { cat $(BUILD)/skew_selftest.log; echo "skew check accepted a 5 ns spread"; exit 1; }
	@! python3 scripts/check_stamp_skew.py tests/cases/skew/epoch_9ns.json > $(BUILD)/skew_selftest.log 2>&1 \
	  || { cat $(BUILD)/skew_selftest.log; echo "skew check accepted a 9 ns epoch route"; exit 1; }
	@! python3 scripts/check_stamp_skew.py tests/cases/skew/gray_9ns.json > $(BUILD)/skew_selftest.log 2>&1 \
	  || { cat $(BUILD)/skew_selftest.log; echo "skew check accepted 9 ns Gray routes"; exit 1; }
	@! python3 scripts/check_stamp_skew.py tests/cases/skew/no_unit.json > $(BUILD)/skew_selftest.log 2>&1 \
	  || { cat $(BUILD)/skew_selftest.log; echo "skew check accepted a dump without its delay unit"; exit 1; }
	@echo "routed-checks-selftest: the skew check passes a good dump and rejects a 5 ns spread, 9 ns Gray routes, a 9 ns epoch route and a dump without its unit"
	@python3 scripts/check_onfi_phase.py tests/cases/onfi_phase/good_dump.json tests/cases/onfi_phase/report.json \
	  > $(BUILD)/onfi_phase_selftest.log 2>&1 || { cat $(BUILD)/onfi_phase_selftest.log; echo "phase check refused a good dump"; exit 1; }
	@while read -r name expect; do log=$(BUILD)/onfi_phase_selftest_$$name.log; \
	  if python3 scripts/check_onfi_phase.py tests/cases/onfi_phase/$${name}_dump.json tests/cases/onfi_phase/report.json \
	    > $$log 2>&1; then cat $$log; echo "phase check accepted $$name"; exit 1; fi; \
	  grep -qF -- "FAIL $$expect" $$log || { cat $$log; echo "phase check rejected $$name without FAIL $$expect"; \
	    exit 1; }; echo "ok    $$name: $$(grep -m 1 -F -- "FAIL $$expect" $$log)"; \
	done < tests/cases/onfi_phase/expected_failures.txt
	@echo "routed-checks-selftest: the ONFI phase check passes a good dump and rejects a late capture route, short strobe \
	paths, a pull and release mismatch, a late and an early DQ path and a channel without its pin paths"
	@( $(call bridge_judge,tests/cases/bridge_routed/good.txt) ) > $(BUILD)/bridge_judge_selftest.log 2>&1 \
	  || { cat $(BUILD)/bridge_judge_selftest.log; echo "bridge judge refused a good result"; exit 1; }
	@for name in $(BRIDGE_JUDGE_CASES); do \
	  if ( $(call bridge_judge,tests/cases/bridge_routed/$$name.txt) ) > $(BUILD)/bridge_judge_selftest.log 2>&1; then \
	    cat $(BUILD)/bridge_judge_selftest.log; echo "bridge judge accepted $$name"; exit 1; fi; done
	@echo "routed-checks-selftest: the bridge judge passes a good result and rejects $(BRIDGE_JUDGE_CASES)"

# Power-fail budget on the assumed flash figures. Two planted rules must make it fail: one erased block pair ahead
# instead of two, where a failed program finds no reserve, and a flush deadline that stays put after a failed
# program, where the run is cut short.
power-fail-budget:
	@mkdir -p $(BUILD)
	python3 scripts/power_fail_budget.py
	@! python3 scripts/power_fail_budget.py --pairs-ahead 1 > $(BUILD)/power_fail_budget_bad.log 2>&1 \
	  || { tail -5 $(BUILD)/power_fail_budget_bad.log; echo "the budget accepted one pair ahead"; exit 1; }
	@grep -q "failed programs without a reserve" $(BUILD)/power_fail_budget_bad.log \
	  || { tail -5 $(BUILD)/power_fail_budget_bad.log; echo "the budget failed one pair ahead for another reason"; exit 1; }
	@! python3 scripts/power_fail_budget.py --fixed-deadline > $(BUILD)/power_fail_budget_fixed.log 2>&1 \
	  || { tail -5 $(BUILD)/power_fail_budget_fixed.log; echo "the budget accepted a fixed deadline"; exit 1; }
	@grep -q "runs cut short after a failed program" $(BUILD)/power_fail_budget_fixed.log \
	  || { tail -5 $(BUILD)/power_fail_budget_fixed.log; echo "the budget failed a fixed deadline for another reason"; exit 1; }
	@echo "power-fail-budget: the assumed figures fit, one pair ahead and a fixed deadline do not"

# The committed seed and three others, each judged on its own
OTHER_SEEDS := $(filter-out $(SEED),1 2 3 4 5)
PNR_SEEDS   := $(SEED) $(wordlist 1,3,$(OTHER_SEEDS))

pnr-seeds: $(foreach seed,$(PNR_SEEDS),$(BUILD)/pnr/seed$(seed)/report.json)
	status=0; for seed in $(PNR_SEEDS); do echo "== timing: seed $$seed"; \
	  python3 scripts/timing_summary.py $(BUILD)/pnr/seed$$seed || status=1; done; exit $$status

# Out-of-context runs of every unit
OOC_TARGETS := ooc-port sdram-ooc-seeds ooc-bch-encoder ooc-bch-decoder ooc-log ooc-bridge ooc-flash-channel \
	ooc-decoder-pool ooc-manager

# Every full-size result from committed files: the CI suite, the models, the units and the image on four seeds
full:
	status=0; \
	$(MAKE) ci || status=1; \
	for target in $(OOC_TARGETS); do $(MAKE) $$target || status=1; done; \
	$(MAKE) model || status=1; \
	$(MAKE) bch-montecarlo || status=1; \
	$(MAKE) -j 4 pnr-seeds || status=1; \
	$(MAKE) skew-check || status=1; \
	$(MAKE) phase-check || status=1; \
	$(MAKE) bridge-routed-check || status=1; \
	$(MAKE) netlist-4state || status=1; \
	$(MAKE) bitstream || status=1; \
	exit $$status

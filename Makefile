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
DUMP_DRIVERS := ^timer\.time_(gray|now|epoch_delayed)|io\.(we_toggle|re_toggle)|dq_capture_register|^onfi_dq\S*\$$IOL$$

RTL_FILES    := $(shell sed -e 's/\#.*//' rtl/filelist.f)

.PHONY: all ci lint synth pack utilization pnr bitstream pnr-seeds skew-check phase-check routed-checks-selftest full clean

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
$(BUILD)/pnr/seed%/report.json: $(BUILD)/synth/recorder_top.json $(PINS_LPF) $(TIMING_LPF) flow/dump_delays.py
	@mkdir -p $(@D)
	@echo "== pnr: seed $*"
	DUMP_DRIVERS='$(DUMP_DRIVERS)' DUMP_OUT=$(@D)/delays.json \
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(PINS_LPF) --lpf $(TIMING_LPF) --seed $* \
	  --placer static --router router1 --textcfg $(@D)/recorder_top.config --report $@ --log $(@D)/nextpnr.log \
	  --post-route flow/dump_delays.py --placed-svg $(@D)/placement.svg >/dev/null 2>&1; \
	  echo $$? > $(@D)/status
	@test -s $@ || { tail -30 $(@D)/nextpnr.log; rm -f $@; exit 1; }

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

# ONFI phase crossings of all eight channels in the routed image
phase-check: $(BUILD)/pnr/seed$(SEED)/report.json
	python3 scripts/check_onfi_phase.py $(BUILD)/pnr/seed$(SEED)/delays.json $(BUILD)/pnr/seed$(SEED)/report.json

# The routed checks must reject a bad dump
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
	@! python3 scripts/check_onfi_phase.py tests/cases/onfi_phase/late_capture_dump.json tests/cases/onfi_phase/report.json \
	  > $(BUILD)/onfi_phase_selftest.log 2>&1 || { cat $(BUILD)/onfi_phase_selftest.log; echo "phase check accepted a late capture"; exit 1; }
	@echo "routed-checks-selftest: the ONFI phase check passes a good dump and rejects a late capture route"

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
	$(MAKE) netlist-4state || status=1; \
	$(MAKE) bitstream || status=1; \
	exit $$status

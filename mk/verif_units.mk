# Memory models and unit tests of the shared FIFOs, the SDRAM subsystem and the flash channel

VERIF_BUILD     := build/verif_units
VERIF_SIM       := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 0

# The flash channel with its BCH decoder compiles in minutes at -O1 instead of most of an hour at the default -Os
VERIF_FAST_BUILD := -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# The ONFI model's self-test builds in about a minute at -O0 (three at -O1) and then runs for ten seconds
VERIF_QUICK_BUILD := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

VERIF_COMMON    := rtl/pkg/recorder_pkg.sv rtl/common/ram_sdp.sv rtl/common/ram_sdp_dc.sv rtl/common/sync_bits.sv \
	rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/sync_fifo.sv rtl/common/async_fifo.sv
VERIF_CELLS     := sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv sim/ecp5/DELAYG.sv
VERIF_SDRAM_RTL := $(sort $(wildcard rtl/sdram/*.sv))
VERIF_BCH_RTL   := rtl/bch/generated/bch_code_pkg.sv \
	$(filter-out rtl/bch/generated/bch_code_pkg.sv,$(sort $(wildcard rtl/bch/generated/*.sv))) \
	$(sort $(wildcard rtl/bch/*.sv))
VERIF_FLASH_RTL := rtl/flash/flash_pkg.sv $(filter-out rtl/flash/flash_pkg.sv,$(sort $(wildcard rtl/flash/*.sv)))

# Build one testbench: $(1) name, $(2) top module, $(3) sources
define verif_build
	@mkdir -p $(VERIF_BUILD)/$(1)
	@echo "== $(1): build"
	$(VERIF_SIM) --top-module $(2) -Mdir $(VERIF_BUILD)/$(1) -o $(1) $(3) \
	  > $(VERIF_BUILD)/$(1)/build.log 2>&1 || { tail -30 $(VERIF_BUILD)/$(1)/build.log; exit 1; }
endef

# Run one testbench, $(3) naming the log of a run with plusargs $(2); the program prints its progress and ends
# with "N passed, N failed"
define verif_run
	@echo "== $(1): run"
	$(VERIF_BUILD)/$(1)/$(1) $(2) 2>&1 | tee $(VERIF_BUILD)/$(1)/run$(3).log; exit $${PIPESTATUS[0]}
endef

.PHONY: test-common test-sdram test-flash test-verif-units verif-models-lint test-verif-units-bad

test-verif-units: test-common test-sdram test-flash

# Lint the models. Behavioural code sets variables in blocking style, narrows widths on purpose, and takes its
# delays from parameters that may be zero. Its delay lines look like latches to the linter.
verif-models-lint:
	@echo "== verif-models-lint"
	verilator --lint-only -Wall -Wno-BLKSEQ -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Wno-ZERODLY -Wno-LATCH --timing \
	  sim/models/sdram_model.sv --top-module sdram_model
	verilator --lint-only -Wall -Wno-BLKSEQ -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Wno-ZERODLY -Wno-LATCH --timing \
	  sim/models/onfi_target_model.sv --top-module onfi_target_model

test-common:
	$(call verif_build,common_tb,common_tb,$(VERIF_COMMON) tb/common/async_fifo_bench.sv \
	  tb/common/sync_fifo_bench.sv tb/common/pulse_sync_bench.sv tb/common/common_tb.sv)
	$(call verif_run,common_tb)

test-sdram:
	$(call verif_build,sdram_model_tb,sdram_model_tb,sim/models/sdram_model.sv tb/sdram/sdram_model_host.sv \
	  tb/sdram/sdram_model_tb.sv)
	$(call verif_build,sdram_subsystem_tb,sdram_subsystem_tb,$(VERIF_COMMON) $(VERIF_CELLS) $(VERIF_SDRAM_RTL) \
	  sim/models/sdram_model.sv tb/sdram/sdram_subsystem_tb.sv)
	$(call verif_run,sdram_model_tb)
	@echo "== sdram_subsystem_tb: clock plan phase, slow corner of the SDRAM budget"
	$(call verif_run,sdram_subsystem_tb,+sdram_phase=3.75 +sdram_input_delay=4.6 +sdram_output_delay=0.6,-slow)
	@echo "== sdram_subsystem_tb: clock plan phase, fast corner of the SDRAM budget"
	$(call verif_run,sdram_subsystem_tb,+sdram_phase=3.75 +sdram_input_delay=2.7 +sdram_output_delay=0.3,-fast)
	@echo "== sdram_subsystem_tb: phase and nominal delays of the SDRAM subsystem chapter"
	$(call verif_run,sdram_subsystem_tb,+sdram_phase=3.0 +sdram_input_delay=3.4 +sdram_output_delay=1.5,-nominal)

# Build the flash tests with two jobs, because the machine is shared
test-flash: VERIF_SIM := $(subst -j 0,-j 2,$(VERIF_SIM))

# The fast corner runs beside the slow one and its log follows when both have ended, so that a miss shows in each
test-flash:
	$(call verif_build,onfi_model_tb,onfi_model_tb,$(VERIF_QUICK_BUILD) sim/models/onfi_target_model.sv \
	  tb/flash/onfi_model_host.sv tb/flash/onfi_model_tb.sv)
	$(call verif_build,flash_channel_tb,flash_channel_tb,$(VERIF_FAST_BUILD) $(VERIF_COMMON) $(VERIF_CELLS) \
	  $(VERIF_BCH_RTL) $(VERIF_FLASH_RTL) sim/models/onfi_target_model.sv tb/flash/ring_port_model.sv \
	  tb/flash/flash_channel_tb.sv)
	$(call verif_run,onfi_model_tb)
	@$(VERIF_BUILD)/flash_channel_tb/flash_channel_tb +onfi_strobe_delay=3.9 +onfi_signal_delay=2.7 \
	  +onfi_output_delay=0.3 > $(VERIF_BUILD)/flash_channel_tb/run-fast.log 2>&1 & fast=$$!; \
	echo "== flash_channel_tb: slow corner of the ONFI budget"; \
	$(VERIF_BUILD)/flash_channel_tb/flash_channel_tb +onfi_strobe_delay=6.6 +onfi_signal_delay=4.6 \
	  +onfi_output_delay=0.6 2>&1 | tee $(VERIF_BUILD)/flash_channel_tb/run-slow.log; \
	slow_status=$${PIPESTATUS[0]}; \
	wait $$fast; fast_status=$$?; \
	echo "== flash_channel_tb: fast corner of the ONFI budget"; \
	cat $(VERIF_BUILD)/flash_channel_tb/run-fast.log; \
	[ $$slow_status -eq 0 ] && [ $$fast_status -eq 0 ]

# Run each unit testbench once with one expected value changed; every run must fail
test-verif-units-bad:
	@passed=0; failed=0; \
	for bench in common_tb sdram_subsystem_tb flash_channel_tb; do \
	  echo "== $$bench with +corrupt_expected"; \
	  if [ ! -x $(VERIF_BUILD)/$$bench/$$bench ]; then \
	    echo "FAIL $$bench is not built"; failed=$$((failed + 1)); continue; fi; \
	  if $(VERIF_BUILD)/$$bench/$$bench +corrupt_expected > $(VERIF_BUILD)/$$bench/bad.log 2>&1; then \
	    echo "FAIL $$bench passed with a wrong expected value"; failed=$$((failed + 1)); \
	  elif grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' $(VERIF_BUILD)/$$bench/bad.log; then \
	    echo "PASS $$bench fails: $$(grep -E '^[0-9]+ passed' $(VERIF_BUILD)/$$bench/bad.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$bench stopped without its result line"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Counter bank of the register file, tested alone from the event counter rules of the interface chapter

COUNTER_TB_DIR     := $(VERIF_BUILD)/counter_bank_tb
COUNTER_TB_SOURCES := rtl/pkg/recorder_pkg.sv rtl/common/ram_sdp.sv rtl/common/ram_sdp_dc.sv
COUNTER_TB_EXIT    := $(abspath tb/top/recorder_tb_exit.cpp)
COUNTER_TB_BUILD   := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	-MAKEFLAGS "OPT_FAST=-O2" --top-module counter_bank_tb
# Channel counters wrap after 4,198,405 increments of 1,023 corrected bits, one per channel every 256 cycles
COUNTER_WRAP_INCREMENTS := 4200000
# Planted fault: an event raised in the cycle in which its row is taken is lost
COUNTER_FAULT_EDIT := s/port_accumulators\[n\]\[k\] <= ACCUMULATOR_BITS'(port_events\[n\]\[k\]);/port_accumulators[n][k] <= '0;/

.PHONY: test-counters test-counters-wrap test-counters-fault

$(COUNTER_TB_DIR)/counter_bank_tb: $(COUNTER_TB_SOURCES) rtl/bridge/counter_bank.sv tb/counters/counter_bank_tb.sv \
		tb/top/recorder_tb_exit.cpp
	@mkdir -p $(@D)
	@echo "== counter_bank_tb: build"
	$(COUNTER_TB_BUILD) -Mdir $(@D) -o counter_bank_tb $(COUNTER_TB_SOURCES) rtl/bridge/counter_bank.sv \
	  tb/counters/counter_bank_tb.sv $(COUNTER_TB_EXIT) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

test-counters: $(COUNTER_TB_DIR)/counter_bank_tb
	@echo "== counter_bank_tb: run"
	$< +seed=1 2>&1 | tee $(COUNTER_TB_DIR)/run.log; exit $${PIPESTATUS[0]}

# About 13 minutes on one core
test-counters-wrap: $(COUNTER_TB_DIR)/counter_bank_tb
	@echo "== counter_bank_tb: run with the 32-bit wrap of every channel counter of corrected bits"
	$< +seed=2 +wrap_increments=$(COUNTER_WRAP_INCREMENTS) 2>&1 | tee $(COUNTER_TB_DIR)/run-wrap.log; \
	  exit $${PIPESTATUS[0]}

# The testbench must fail on a wrong expected value and on a copy of counter_bank with a planted fault
test-counters-fault: $(COUNTER_TB_DIR)/counter_bank_tb
	@mkdir -p $(COUNTER_TB_DIR)-fault
	@sed "$(COUNTER_FAULT_EDIT)" rtl/bridge/counter_bank.sv > $(COUNTER_TB_DIR)-fault/counter_bank.sv
	@passed=0; failed=0; \
	if cmp -s rtl/bridge/counter_bank.sv $(COUNTER_TB_DIR)-fault/counter_bank.sv; then \
	  echo "FAIL the planted fault did not apply"; failed=$$((failed + 1)); \
	elif ! $(COUNTER_TB_BUILD) -Mdir $(COUNTER_TB_DIR)-fault -o counter_bank_tb $(COUNTER_TB_SOURCES) \
	    $(COUNTER_TB_DIR)-fault/counter_bank.sv tb/counters/counter_bank_tb.sv $(COUNTER_TB_EXIT) > $(COUNTER_TB_DIR)-fault/build.log 2>&1; then \
	  echo "FAIL the copy with the planted fault does not build"; failed=$$((failed + 1)); \
	elif $(COUNTER_TB_DIR)-fault/counter_bank_tb +seed=1 > $(COUNTER_TB_DIR)-fault/run.log 2>&1; then \
	  echo "FAIL counter_bank_tb passed with an event lost at the take"; failed=$$((failed + 1)); \
	else \
	  echo "PASS event lost at the take: $$(grep -m 1 '^FAIL' $(COUNTER_TB_DIR)-fault/run.log)"; passed=$$((passed + 1)); fi; \
	if $< +seed=1 +corrupt_expected > $(COUNTER_TB_DIR)/bad.log 2>&1; then \
	  echo "FAIL counter_bank_tb passed with a wrong expected value"; failed=$$((failed + 1)); \
	else \
	  echo "PASS wrong expected value: $$(grep -m 1 '^FAIL' $(COUNTER_TB_DIR)/bad.log)"; passed=$$((passed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Steady-state throughput of one BCH decoder with 24 errors in every sector

BCH_THROUGHPUT_DIR := $(VERIF_BUILD)/bch_throughput
BCH_THROUGHPUT_TB  := $(BCH_THROUGHPUT_DIR)/bch_throughput_tb

.PHONY: bch-throughput bch-throughput-bad

$(BCH_THROUGHPUT_TB): $(BCH_RTL_SOURCES) $(BCH_TB_SUPPORT) tb/bch/bch_throughput_tb.sv tb/bch/bch_tb_dpi.cpp \
		$(BCH_MODEL_SRC) $(BCH_MODEL_HDR)
	@mkdir -p $(@D)
	@echo "== bch_throughput_tb: build"
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -O2 -CFLAGS "-std=c++17 -O2 -I$(abspath model/bch)" \
	  --top-module bch_throughput_tb -Mdir $(@D) -o bch_throughput_tb $(BCH_RTL_SOURCES) $(BCH_TB_SUPPORT) \
	  tb/bch/bch_throughput_tb.sv $(BCH_TB_CPP) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

bch-throughput: $(BCH_THROUGHPUT_TB)
	@echo "== bch_throughput_tb: run"
	$< +verilator+quiet +seed=1 2>&1 | tee $(BCH_THROUGHPUT_DIR)/run.log; exit $${PIPESTATUS[0]}

# The testbench must fail when one expected byte is wrong, and when the limit is below the measured rate
bch-throughput-bad: $(BCH_THROUGHPUT_TB)
	@passed=0; failed=0; \
	for case in "+corrupt_expected" "+cycle_limit=1400"; do \
	  if $< +verilator+quiet +seed=1 $$case > $(BCH_THROUGHPUT_DIR)/bad.log 2>&1; then \
	    echo "FAIL bch_throughput_tb passed with $$case"; failed=$$((failed + 1)); \
	  else \
	    echo "PASS $$case: $$(grep -m 1 '^FAIL' $(BCH_THROUGHPUT_DIR)/bad.log)"; passed=$$((passed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Top-level testbench of the recorder

VERIF_TOP_BUILD    := build/verif_top
VERIF_TOP_MODELS   := sim/models/rgmii_phy_model.sv sim/models/ft245_host_model.sv sim/models/power_fail_model.sv \
	sim/models/sdram_model.sv sim/models/onfi_target_model.sv
VERIF_TOP_INCLUDES := tb/top/scenarios_mode.svh tb/top/scenarios_power.svh
VERIF_TOP_TB       := tb/top/recorder_tb_pkg.sv tb/top/recorder_tb_io.sv tb/top/recorder_tb_env.sv \
	tb/top/fifo_reset_checker.sv tb/top/recorder_tb.sv
VERIF_TOP_CPP      := tb/top/recorder_tb_exit.cpp model/bch/bch_model.cpp
# Scenario jobs: all but two processors, at least two
VERIF_TOP_JOBS     ?= $(shell n=$$(nproc); echo $$(( n > 4 ? n - 2 : 2 )))

# Build one testbench binary; $(1) folder, $(2) extra Verilator options
# The generated C++ is compiled at -O1 and its run-once code at -O0. At -O2 the build took four times as long
# (29 CPU minutes against about 10) and the scenarios ran no faster.
define verif_top_build
	@mkdir -p $(1)
	@echo "== verif-top: verilate and compile into $(1)"
	verilator --binary --timing --timescale 1ns/1ps --x-initial-edge -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module recorder_tb -Mdir $(1) -o recorder_tb -f rtl/filelist.f -y sim/ecp5 +incdir+tb/top \
	  $(VERIF_TOP_MODELS) $(VERIF_TOP_TB) $(abspath $(VERIF_TOP_CPP)) $(2) \
	  -CFLAGS "-std=c++17 -I$(abspath model/bch)" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  > $(1)/build.log 2>&1 \
	  || { grep -E '%Error' -A3 $(1)/build.log | head -40; tail -5 $(1)/build.log; rm -f $(1)/recorder_tb; exit 1; }
endef

VERIF_TOP_DEPS := $(RTL_FILES) rtl/filelist.f $(wildcard sim/ecp5/*.sv) $(VERIF_TOP_MODELS) $(VERIF_TOP_TB) $(VERIF_TOP_INCLUDES) $(VERIF_TOP_CPP)

# Full ring of 4,096 pages with reduced flash geometry and hold-off
$(VERIF_TOP_BUILD)/ring4096/recorder_tb: $(VERIF_TOP_DEPS)
	$(call verif_top_build,$(VERIF_TOP_BUILD)/ring4096,-GRING_PAGES_TB=4096)

# A ring of 16 pages, so that the ring fills within a short run
$(VERIF_TOP_BUILD)/ring16/recorder_tb: $(VERIF_TOP_DEPS)
	$(call verif_top_build,$(VERIF_TOP_BUILD)/ring16,-GRING_PAGES_TB=16)

VERIF_TOP_BINARIES := --binary $(VERIF_TOP_BUILD)/ring4096/recorder_tb --binary ring16=$(VERIF_TOP_BUILD)/ring16/recorder_tb

.PHONY: test-top test-top-long

# The two builds run one after the other, because each already uses two cores. A build that fails stops the step.
test-top:
	$(MAKE) --no-print-directory $(VERIF_TOP_BUILD)/ring4096/recorder_tb
	$(MAKE) --no-print-directory $(VERIF_TOP_BUILD)/ring16/recorder_tb
	python3 tb/top/run_scenarios.py $(VERIF_TOP_BINARIES) --list tests/cases/top/ci.txt --logs $(VERIF_TOP_BUILD)/ci \
	  --known tests/cases/top/known_failures.txt --jobs $(VERIF_TOP_JOBS) --timeout 900

test-top-long:
	-$(MAKE) --no-print-directory $(VERIF_TOP_BUILD)/ring4096/recorder_tb
	-$(MAKE) --no-print-directory $(VERIF_TOP_BUILD)/ring16/recorder_tb
	python3 tb/top/run_scenarios.py $(VERIF_TOP_BINARIES) --list tests/cases/top/long.txt --logs $(VERIF_TOP_BUILD)/long \
	  --jobs $(VERIF_TOP_JOBS) --timeout 3600

# The scenario runner must pass only when every failure is a listed one
.PHONY: test-top-runner
test-top-runner:
	@mkdir -p $(VERIF_TOP_BUILD)/runner
	@python3 tb/top/run_scenarios.py --binary tests/cases/top_runner/fake_tb.sh --list tests/cases/top_runner/listed_fail.txt \
	  --known tests/cases/top_runner/known.txt --logs $(VERIF_TOP_BUILD)/runner --jobs 2 > $(VERIF_TOP_BUILD)/runner/run.log \
	  || { cat $(VERIF_TOP_BUILD)/runner/run.log; echo "runner failed a run whose only failure is listed"; exit 1; }
	@for case in other_fail listed_pass listed_crash; do \
	  ! python3 tb/top/run_scenarios.py --binary tests/cases/top_runner/fake_tb.sh --list tests/cases/top_runner/$$case.txt \
	    --known tests/cases/top_runner/known.txt --logs $(VERIF_TOP_BUILD)/runner --jobs 2 > $(VERIF_TOP_BUILD)/runner/run.log \
	  || { cat $(VERIF_TOP_BUILD)/runner/run.log; echo "runner passed the case $$case"; exit 1; }; \
	  echo "test-top-runner: $$case rejected"; done
	@echo "test-top-runner: a listed failure passes; an unlisted failure, a listed pass and a listed crash fail"

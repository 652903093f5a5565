# Host bridge and register file: lint, self-check, synthesis and out-of-context runs

BRIDGE_BUILD     := build/bridge
BRIDGE_COMMON    := rtl/pkg/recorder_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
	rtl/common/ram_sdp_dc.sv rtl/common/async_fifo.sv
BRIDGE_RTL       := rtl/bridge/usb_clock.sv rtl/bridge/usb_clock_monitor.sv rtl/bridge/usb_fifo_port.sv \
	rtl/bridge/bridge_engine.sv rtl/bridge/host_bridge.sv
REGISTER_RTL     := rtl/bridge/counter_bank.sv rtl/bridge/register_file.sv
BRIDGE_MODELS    := sim/ecp5/EHXPLLL.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv sim/ecp5/DCCA.sv
BRIDGE_TB        := tb/bridge/bridge_selfcheck_tb.sv
BRIDGE_ECP5      := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
BRIDGE_SEEDS     ?= 1 2 3 4
BRIDGE_JOBS      ?= 4

.PHONY: bridge-lint bridge-check bridge-check-fail bridge-counter-faults bridge-synth ooc-bridge ooc-bridge-fail

bridge-lint:
	@echo "== bridge-lint: verilator -Wall on host_bridge, register_file and counter_bank"
	verilator --lint-only -Wall --timescale 1ns/1ps rtl/bridge/bridge_lint.vlt $(BRIDGE_COMMON) $(BRIDGE_RTL) \
	  $(BRIDGE_MODELS) --top-module host_bridge
	verilator --lint-only -Wall rtl/bridge/bridge_lint.vlt rtl/pkg/recorder_pkg.sv $(REGISTER_RTL) \
	  --top-module register_file
	verilator --lint-only -Wall rtl/bridge/bridge_lint.vlt rtl/pkg/recorder_pkg.sv rtl/bridge/counter_bank.sv \
	  --top-module counter_bank
	@echo "bridge-lint: clean"

# Build the self-check with usb_clk straight from the ball, and with the PLL model for a short run
$(BRIDGE_BUILD)/check/%/bridge_selfcheck: $(BRIDGE_COMMON) $(BRIDGE_RTL) $(REGISTER_RTL) $(BRIDGE_MODELS) $(BRIDGE_TB)
	@mkdir -p $(@D)
	@echo "== bridge-check: build $*"
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bridge_selfcheck_tb $(if $(filter pll,$*),-GUSB_CLOCK_PLL=1 -GSHORT=1,-GUSB_CLOCK_PLL=0) \
	  -Mdir $(@D) -o bridge_selfcheck $(BRIDGE_COMMON) $(BRIDGE_RTL) $(REGISTER_RTL) $(BRIDGE_MODELS) $(BRIDGE_TB) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bridge-check: $(BRIDGE_BUILD)/check/direct/bridge_selfcheck $(BRIDGE_BUILD)/check/pll/bridge_selfcheck
	@echo "== bridge-check: usb_clk from the ball, full run"
	$(BRIDGE_BUILD)/check/direct/bridge_selfcheck
	@echo "== bridge-check: usb_clk through the PLL model, register traffic only"
	$(BRIDGE_BUILD)/check/pll/bridge_selfcheck

# The self-check must fail when one expected byte is wrong
bridge-check-fail: $(BRIDGE_BUILD)/check/direct/bridge_selfcheck
	@echo "== bridge-check-fail: one expected byte changed"
	@if $(BRIDGE_BUILD)/check/direct/bridge_selfcheck +corrupt > $(BRIDGE_BUILD)/check/corrupt.log 2>&1; then \
	  echo "bridge-check-fail: the self-check passed on a wrong expectation"; echo "0 passed, 1 failed"; exit 1; \
	else grep "passed" $(BRIDGE_BUILD)/check/corrupt.log; echo "1 passed, 0 failed"; fi

# The self-check must catch each fault planted in a copy of the counter RAM: the read of a word being written
# without its bypass, a clear that comes after a row is taken forgotten, and accumulators one bit short
BRIDGE_FAULTS       := bypass squash width
BRIDGE_FAULT_bypass := s/word_collides ? written_word : ram_word;/ram_word;/
BRIDGE_FAULT_squash := s/squash <= squash | clear;/squash <= squash;/
BRIDGE_FAULT_width  := s/localparam int ACCUMULATOR_BITS .*/localparam int ACCUMULATOR_BITS  = 3;/

$(BRIDGE_BUILD)/faults/%/bridge_selfcheck: $(BRIDGE_COMMON) $(BRIDGE_RTL) $(REGISTER_RTL) $(BRIDGE_MODELS) $(BRIDGE_TB)
	@mkdir -p $(@D)
	@echo "== bridge-counter-faults: build with fault $*"
	sed -e '$(BRIDGE_FAULT_$*)' rtl/bridge/counter_bank.sv > $(@D)/counter_bank.sv
	@if cmp -s rtl/bridge/counter_bank.sv $(@D)/counter_bank.sv; then echo "fault $*: line not found"; exit 1; fi
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bridge_selfcheck_tb -GUSB_CLOCK_PLL=0 -Mdir $(@D) -o bridge_selfcheck $(BRIDGE_COMMON) $(BRIDGE_RTL) \
	  $(@D)/counter_bank.sv rtl/bridge/register_file.sv $(BRIDGE_MODELS) $(BRIDGE_TB) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bridge-counter-faults: $(foreach fault,$(BRIDGE_FAULTS),$(BRIDGE_BUILD)/faults/$(fault)/bridge_selfcheck)
	@passed=0; failed=0; for fault in $(BRIDGE_FAULTS); do \
	  log=$(BRIDGE_BUILD)/faults/$$fault/run.log; \
	  if $(BRIDGE_BUILD)/faults/$$fault/bridge_selfcheck > $$log 2>&1; then \
	    echo "FAIL  fault $$fault passed the self-check"; failed=$$((failed + 1)); \
	  elif grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	    echo "ok    fault $$fault caught: $$(grep -m 1 'FAIL' $$log | sed 's/^ *//')"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  fault $$fault stopped without its result line"; failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Synthesize each top alone for its cell counts, as the image is synthesized
bridge-synth:
	@mkdir -p $(BRIDGE_BUILD)/synth
	@echo "== bridge-synth: host_bridge and register_file"
	yosys -q -l $(BRIDGE_BUILD)/synth/host_bridge.log -p "read_slang -v $(BRIDGE_ECP5) $(BRIDGE_COMMON) \
	  $(BRIDGE_RTL) --top host_bridge; synth_ecp5 -top host_bridge -nowidelut; \
	  tee -q -o $(BRIDGE_BUILD)/synth/host_bridge.txt stat"
	yosys -q -l $(BRIDGE_BUILD)/synth/register_file.log -p "read_slang rtl/pkg/recorder_pkg.sv $(REGISTER_RTL) \
	  --top register_file --keep-hierarchy; synth_ecp5 -top register_file -nowidelut -noflatten; \
	  tee -q -o $(BRIDGE_BUILD)/synth/register_file.txt stat"
	@for top in host_bridge register_file; do echo "$$top:"; \
	  grep -E "^=== |LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" $(BRIDGE_BUILD)/synth/$$top.txt; done

# Place and route the bridge harness on the bridge's balls, and the register file out of context
# The bridge's I/O cells must sit on real pins, so its run uses the harness and its LPF. The post-route script
# measures the half-cycle paths that nextpnr does not time and checks the I/O cells and the PLL feedback.
# The register file is placed with the static placer of the image flow, because the heap placer puts the registers
# behind the counter RAM's outputs far from it.
ooc-bridge:
	@mkdir -p $(BRIDGE_BUILD)/ooc
	@echo "== ooc-bridge: synthesize the bridge harness"
	yosys -q -l $(BRIDGE_BUILD)/ooc/harness.log -p "read_slang -v $(BRIDGE_ECP5) $(BRIDGE_COMMON) $(BRIDGE_RTL) \
	  flow/ooc/bridge/host_bridge_ooc.sv --top host_bridge_ooc; synth_ecp5 -top host_bridge_ooc \
	  -json $(BRIDGE_BUILD)/ooc/host_bridge_ooc.json"
	@echo "== ooc-bridge: synthesize the register file"
	printf '%s\n' rtl/pkg/recorder_pkg.sv $(REGISTER_RTL) > $(BRIDGE_BUILD)/ooc/register_file.f
	OOC_TOP=register_file OOC_OUTPUT=$(BRIDGE_BUILD)/ooc OOC_FILELIST=$(BRIDGE_BUILD)/ooc/register_file.f \
	  OOC_SYNTH_OPTIONS="" yosys -q -l $(BRIDGE_BUILD)/ooc/register_file.log -c flow/ooc/synth.tcl
	@echo "== ooc-bridge: place and route, seeds $(BRIDGE_SEEDS)"
	printf '%s\n' $(BRIDGE_SEEDS) | xargs -P $(BRIDGE_JOBS) -I SEED sh -c '\
	  mkdir -p $(BRIDGE_BUILD)/ooc/bridge_seedSEED; echo "pnr: bridge harness, seed SEED"; status=0; \
	  BRIDGE_CHECK_OUT=$(BRIDGE_BUILD)/ooc/bridge_seedSEED/routed_check.txt \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BRIDGE_BUILD)/ooc/host_bridge_ooc.json \
	    --lpf flow/ooc/bridge/host_bridge_ooc.lpf --seed SEED --post-route flow/ooc/bridge/bridge_routed_check.py \
	    --report $(BRIDGE_BUILD)/ooc/bridge_seedSEED/report.json --log $(BRIDGE_BUILD)/ooc/bridge_seedSEED/nextpnr.log \
	    > /dev/null 2>&1 || status=$$?; echo $$status > $(BRIDGE_BUILD)/ooc/bridge_seedSEED/status; \
	  echo "pnr: bridge harness, seed SEED finished with status $$status"'
	printf '%s\n' $(BRIDGE_SEEDS) | xargs -P $(BRIDGE_JOBS) -I SEED \
	  flow/ooc/pnr.sh $(BRIDGE_BUILD)/ooc/register_file.json $(BRIDGE_BUILD)/ooc/registers_seedSEED 167 SEED static
	@echo "== ooc-bridge: results"
	python3 flow/ooc/ooc_report.py $(foreach seed,$(BRIDGE_SEEDS),$(BRIDGE_BUILD)/ooc/bridge_seed$(seed)) \
	  $(foreach seed,$(BRIDGE_SEEDS),$(BRIDGE_BUILD)/ooc/registers_seed$(seed)); report=$$?; \
	for seed in $(BRIDGE_SEEDS); do file=$(BRIDGE_BUILD)/ooc/bridge_seed$$seed/routed_check.txt; \
	  echo "routed check, seed $$seed:"; if [ -f $$file ]; then grep -v "^      " $$file; \
	  else echo "  no result file"; report=1; fi; grep -q "^[0-9]* passed, 0 failed" $$file 2>/dev/null || report=1; \
	done; exit $$report

# The routed check must fail when the half-cycle limit is below the routed paths
ooc-bridge-fail:
	@test -f $(BRIDGE_BUILD)/ooc/host_bridge_ooc.json || { echo "ooc-bridge-fail: run ooc-bridge first"; \
	  echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(BRIDGE_BUILD)/ooc/bridge_fail
	@echo "== ooc-bridge-fail: half-cycle limit of 2.0 ns"
	BRIDGE_HALF_PERIOD_NS=2.0 BRIDGE_CHECK_OUT=$(BRIDGE_BUILD)/ooc/bridge_fail/routed_check.txt \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BRIDGE_BUILD)/ooc/host_bridge_ooc.json \
	  --lpf flow/ooc/bridge/host_bridge_ooc.lpf --seed 1 --post-route flow/ooc/bridge/bridge_routed_check.py \
	  --log $(BRIDGE_BUILD)/ooc/bridge_fail/nextpnr.log > /dev/null 2>&1 || true
	@if grep -q "^FAIL  half-cycle" $(BRIDGE_BUILD)/ooc/bridge_fail/routed_check.txt; then \
	  grep "half-cycle" $(BRIDGE_BUILD)/ooc/bridge_fail/routed_check.txt; echo "1 passed, 0 failed"; \
	else echo "ooc-bridge-fail: the routed check passed a 2.0 ns limit"; echo "0 passed, 1 failed"; exit 1; fi

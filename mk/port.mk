# Capture and replay port, and the time base

PORT_BUILD      := build/port
PORT_COMMON     := rtl/pkg/recorder_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
	rtl/common/pulse_sync.sv rtl/common/ram_sdp.sv rtl/common/ram_sdp_dc.sv rtl/common/sync_fifo.sv
PORT_RTL        := rtl/port/rgmii_rx_io.sv rtl/port/rgmii_tx_io.sv rtl/port/rx_mac.sv rtl/port/rx_stamp.sv \
	rtl/port/rx_frame_fifo.sv rtl/port/rx_clock_monitor.sv rtl/port/tx_mac.sv rtl/port/capture_port.sv \
	rtl/port/time_base.sv
PORT_CELL_MODELS := sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv sim/ecp5/DELAYG.sv
PORT_ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

PORT_OOC_SEEDS  ?= 1 2
PORT_OOC_JOBS   ?= 2

.PHONY: port-lint port-check port-synth port-area ooc-port

port-lint:
	@mkdir -p $(PORT_BUILD)
	@echo "== port-lint: verilator -Wall on capture_port and time_base"
	verilator --lint-only -Wall rtl/port/port_lint.vlt $(PORT_COMMON) $(PORT_CELL_MODELS) $(PORT_RTL) \
	  --top-module capture_port
	verilator --lint-only -Wall rtl/port/port_lint.vlt $(PORT_COMMON) $(PORT_RTL) --top-module time_base
	@echo "port-lint: clean"

# Quick self-check of the port and time base
port-check:
	@mkdir -p $(PORT_BUILD)/selfcheck
	@echo "== port-check: build"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module port_selfcheck_tb -Mdir $(PORT_BUILD)/selfcheck -o port_selfcheck \
	  $(PORT_COMMON) $(PORT_CELL_MODELS) $(PORT_RTL) tb/port/port_selfcheck_tb.sv \
	  > $(PORT_BUILD)/selfcheck/build.log 2>&1 || { tail -20 $(PORT_BUILD)/selfcheck/build.log; exit 1; }
	@echo "== port-check: run"
	$(PORT_BUILD)/selfcheck/port_selfcheck

# Synthesize one port alone for its cell counts, with the image flow's options
port-synth:
	@mkdir -p $(PORT_BUILD)/synth
	@echo "== port-synth: yosys read_slang + synth_ecp5 -nowidelut on capture_port and time_base"
	yosys -q -l $(PORT_BUILD)/synth/capture_port.log -p "read_slang -v $(PORT_ECP5_CELLS) $(PORT_COMMON) \
	  $(PORT_RTL) --top capture_port; synth_ecp5 -top capture_port -nowidelut; \
	  tee -q -o $(PORT_BUILD)/synth/capture_port.txt stat"
	yosys -q -l $(PORT_BUILD)/synth/time_base.log -p "read_slang $(PORT_COMMON) rtl/port/time_base.sv \
	  --top time_base; synth_ecp5 -top time_base -nowidelut; tee -q -o $(PORT_BUILD)/synth/time_base.txt stat"
	@grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD" $(PORT_BUILD)/synth/capture_port.txt

# Count LUT positions per module of one port, hierarchy kept
port-area:
	@mkdir -p $(PORT_BUILD)/area
	@echo "== port-area: yosys read_slang --keep-hierarchy + synth_ecp5 -nowidelut -noflatten"
	yosys -q -l $(PORT_BUILD)/area/capture_port.log -p "read_slang -v $(PORT_ECP5_CELLS) $(PORT_COMMON) \
	  $(PORT_RTL) --top capture_port --keep-hierarchy; synth_ecp5 -top capture_port -nowidelut -noflatten; \
	  tee -q -o $(PORT_BUILD)/area/stat.txt stat"
	@awk '/^=== / { name = $$2 } $$2 == "LUT4" { lut[name] = $$1 } $$2 == "CCU2C" { carry[name] = $$1 } \
	  $$2 == "TRELLIS_DPR16X4" { ram[name] = $$1 } $$2 == "TRELLIS_FF" { ff[name] += $$1 } \
	  END { for (m in lut) { short = m; sub(/^.*\$$/, "", short); if (short == "design") short = "total"; \
	    printf "%-44s %6d LUT positions %6d flip-flops\n", short, lut[m] + 2 * carry[m] + 6 * ram[m], ff[m] } }' \
	  $(PORT_BUILD)/area/stat.txt | sort

# Place and route the timing harness on port 0's balls with every seed, PORT_OOC_JOBS at a time
# The I/O cells must sit on real pins, so this run uses the harness and its LPF instead of --out-of-context.
ooc-port:
	@mkdir -p $(PORT_BUILD)/ooc
	@echo "== ooc-port: synthesize the harness"
	yosys -q -l $(PORT_BUILD)/ooc/yosys.log -p "read_slang -v $(PORT_ECP5_CELLS) $(PORT_COMMON) $(PORT_RTL) \
	  flow/ooc/port/capture_port_ooc.sv --top capture_port_ooc; synth_ecp5 -top capture_port_ooc \
	  -json $(PORT_BUILD)/ooc/capture_port_ooc.json; tee -q -o $(PORT_BUILD)/ooc/stat.txt stat"
	@echo "== ooc-port: place and route, seeds $(PORT_OOC_SEEDS)"
	printf '%s\n' $(PORT_OOC_SEEDS) | xargs -P $(PORT_OOC_JOBS) -I SEED sh -c '\
	  mkdir -p $(PORT_BUILD)/ooc/seedSEED; echo "pnr: seed SEED"; status=0; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(PORT_BUILD)/ooc/capture_port_ooc.json \
	    --lpf flow/ooc/port/capture_port_ooc.lpf --seed SEED --report $(PORT_BUILD)/ooc/seedSEED/report.json \
	    --log $(PORT_BUILD)/ooc/seedSEED/nextpnr.log > /dev/null 2>&1 || status=$$?; \
	  echo $$status > $(PORT_BUILD)/ooc/seedSEED/status; echo "pnr: seed SEED finished with status $$status"'
	python3 flow/ooc/ooc_report.py $(foreach seed,$(PORT_OOC_SEEDS),$(PORT_BUILD)/ooc/seed$(seed))

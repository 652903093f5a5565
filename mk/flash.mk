# Flash channel and decoder pool: lint, self-check, synthesis and out-of-context runs

FLASH_BUILD       := build/flash
FLASH_COMMON      := rtl/pkg/recorder_pkg.sv rtl/common/ram_sdp.sv rtl/common/ram_sdp_dc.sv rtl/common/sync_bits.sv \
	rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/sync_fifo.sv rtl/common/async_fifo.sv
FLASH_BCH         := rtl/bch/generated/bch_code_pkg.sv \
	$(filter-out rtl/bch/generated/bch_code_pkg.sv,$(wildcard rtl/bch/generated/*.sv)) $(wildcard rtl/bch/*.sv)
FLASH_RTL         := rtl/flash/flash_pkg.sv rtl/flash/onfi_io.sv rtl/flash/onfi_bus.sv rtl/flash/onfi_controller.sv \
	rtl/flash/encode_path.sv rtl/flash/decode_path.sv rtl/flash/ring_page_reader.sv rtl/flash/ring_page_writer.sv \
	rtl/flash/channel_mover.sv rtl/flash/flash_channel.sv
FLASH_POOL_RTL    := rtl/flash/decoder_share.sv rtl/flash/decoder_pool.sv
FLASH_CELL_MODELS := sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv
FLASH_SELFCHECK   := tb/flash_selfcheck/onfi_target_model.sv tb/flash_selfcheck/ring_model.sv \
	tb/flash_selfcheck/flash_selfcheck_tb.sv
FLASH_SELFCHECK_C := model/bch/bch_model.cpp tb/flash_selfcheck/flash_selfcheck_dpi.cpp
FLASH_ECP5_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

FLASH_OOC_SEEDS   ?= 1 2
FLASH_OOC_JOBS    ?= 2

.PHONY: flash-lint flash-check flash-check-full flash-check-plant flash-synth ooc-flash-channel ooc-decoder-pool

flash-lint:
	@echo "== flash-lint: verilator -Wall on flash_channel and decoder_pool"
	verilator --lint-only -Wall rtl/flash/flash_lint.vlt $(FLASH_COMMON) $(FLASH_BCH) $(FLASH_CELL_MODELS) \
	  $(FLASH_RTL) --top-module flash_channel
	verilator --lint-only -Wall rtl/flash/flash_lint.vlt $(FLASH_COMMON) $(FLASH_BCH) $(FLASH_POOL_RTL) \
	  --top-module decoder_pool
	@echo "flash-lint: clean"

# Build the self-check, with two sectors per page or at full size
# $(1) build folder, $(2) parameters
define flash_selfcheck_build
	@mkdir -p $(1)
	@echo "== build $(1)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module flash_selfcheck_tb -Mdir $(1) -o flash_selfcheck $(2) -CFLAGS "-std=c++17 -O1" \
	  $(FLASH_COMMON) $(FLASH_BCH) $(FLASH_CELL_MODELS) $(FLASH_RTL) $(FLASH_POOL_RTL) $(FLASH_SELFCHECK) \
	  $(FLASH_SELFCHECK_C) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(FLASH_BUILD)/check/flash_selfcheck: $(FLASH_COMMON) $(FLASH_BCH) $(FLASH_RTL) $(FLASH_POOL_RTL) $(FLASH_SELFCHECK) \
  $(FLASH_SELFCHECK_C)
	$(call flash_selfcheck_build,$(FLASH_BUILD)/check,-GPAGE_SECTORS=2)

$(FLASH_BUILD)/check_full/flash_selfcheck: $(FLASH_COMMON) $(FLASH_BCH) $(FLASH_RTL) $(FLASH_POOL_RTL) \
  $(FLASH_SELFCHECK) $(FLASH_SELFCHECK_C)
	$(call flash_selfcheck_build,$(FLASH_BUILD)/check_full,-GPAGE_SECTORS=16 -GFULL_RUN=1)

flash-check: $(FLASH_BUILD)/check/flash_selfcheck
	@echo "== flash-check: two sectors per page"
	$<

flash-check-full: $(FLASH_BUILD)/check_full/flash_selfcheck
	@echo "== flash-check-full: sixteen sectors per page and throughput"
	$<

# Run the self-check with a wrong reference and require it to fail
flash-check-plant: $(FLASH_BUILD)/check/flash_selfcheck
	@echo "== flash-check-plant: wrong reference CRC"
	@if $< +plant > $(FLASH_BUILD)/check/plant.log 2>&1; then \
	  echo "flash-check-plant: the self-check passed on a wrong reference"; echo "0 passed, 1 failed"; exit 1; \
	else \
	  grep -c "^FAIL" $(FLASH_BUILD)/check/plant.log | sed 's/^/flash-check-plant: failures reported: /'; \
	  echo "1 passed, 0 failed"; \
	fi

# Synthesize as the image does (-nowidelut): with the hierarchy kept for the cell counts of each part, and flattened
# with the counter ports removed, because recorder_top leaves the counters open
FLASH_COUNTERS := programs fails erases reads uncorrectable_sectors corrected_bits

flash-synth:
	@mkdir -p $(FLASH_BUILD)/synth
	@echo "== flash-synth: flash_channel with its hierarchy kept"
	yosys -q -l $(FLASH_BUILD)/synth/flash_channel.log -p "read_slang -v $(FLASH_ECP5_CELLS) $(FLASH_COMMON) \
	  $(FLASH_BCH) $(FLASH_RTL) --top flash_channel --keep-hierarchy; synth_ecp5 -top flash_channel -noflatten \
	  -nowidelut; tee -q -o $(FLASH_BUILD)/synth/flash_channel.txt stat -width"
	@echo "== flash-synth: flash_channel flattened, counters left open"
	yosys -q -l $(FLASH_BUILD)/synth/flash_channel_image.log -p "read_slang -v $(FLASH_ECP5_CELLS) $(FLASH_COMMON) \
	  $(FLASH_BCH) $(FLASH_RTL) --top flash_channel; hierarchy -top flash_channel; \
	  delete -port $(addprefix flash_channel/,$(FLASH_COUNTERS)); synth_ecp5 -top flash_channel -nowidelut; \
	  tee -q -o $(FLASH_BUILD)/synth/flash_channel_image.txt stat -width"
	@echo "== flash-synth: decoder_pool"
	yosys -q -l $(FLASH_BUILD)/synth/decoder_pool.log -p "read_slang $(FLASH_COMMON) $(FLASH_BCH) \
	  $(FLASH_POOL_RTL) --top decoder_pool; synth_ecp5 -top decoder_pool -nowidelut; \
	  tee -q -o $(FLASH_BUILD)/synth/decoder_pool.txt stat -width"
	@grep -E "^=== flash_channel ===|LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4" \
	  $(FLASH_BUILD)/synth/flash_channel_image.txt | tail -6

# Place and route the channel harness on channel 0's balls with every seed, FLASH_OOC_JOBS at a time
# The I/O cells must sit on real pins, so this run uses the harness and its LPF instead of --out-of-context.
ooc-flash-channel:
	@mkdir -p $(FLASH_BUILD)/ooc/channel
	@echo "== ooc-flash-channel: synthesize the harness"
	yosys -q -l $(FLASH_BUILD)/ooc/channel/yosys.log -p "read_slang -v $(FLASH_ECP5_CELLS) $(FLASH_COMMON) \
	  $(FLASH_BCH) $(FLASH_RTL) flow/ooc/flash/flash_channel_ooc.sv --top flash_channel_ooc; \
	  synth_ecp5 -top flash_channel_ooc -json $(FLASH_BUILD)/ooc/channel/flash_channel_ooc.json; \
	  tee -q -o $(FLASH_BUILD)/ooc/channel/stat.txt stat -width"
	@echo "== ooc-flash-channel: place and route, seeds $(FLASH_OOC_SEEDS)"
	printf '%s\n' $(FLASH_OOC_SEEDS) | xargs -P $(FLASH_OOC_JOBS) -I SEED sh -c '\
	  mkdir -p $(FLASH_BUILD)/ooc/channel/seedSEED; echo "pnr: seed SEED"; status=0; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(FLASH_BUILD)/ooc/channel/flash_channel_ooc.json \
	    --lpf flow/ooc/flash/flash_channel_ooc.lpf --seed SEED \
	    --report $(FLASH_BUILD)/ooc/channel/seedSEED/report.json \
	    --log $(FLASH_BUILD)/ooc/channel/seedSEED/nextpnr.log > /dev/null 2>&1 || status=$$?; \
	  echo $$status > $(FLASH_BUILD)/ooc/channel/seedSEED/status; echo "pnr: seed SEED finished with status $$status"'
	status=0; \
	python3 flow/ooc/ooc_report.py $(foreach seed,$(FLASH_OOC_SEEDS),$(FLASH_BUILD)/ooc/channel/seed$(seed)) \
	  || status=1; \
	python3 flow/ooc/flash/phase_paths.py \
	  $(foreach seed,$(FLASH_OOC_SEEDS),$(FLASH_BUILD)/ooc/channel/seed$(seed)/report.json) || status=1; \
	exit $$status

# Place and route the decoder pool out of context at 120 MHz
ooc-decoder-pool:
	@mkdir -p $(FLASH_BUILD)/ooc/pool
	printf '%s\n' $(FLASH_COMMON) $(FLASH_BCH) $(FLASH_POOL_RTL) > $(FLASH_BUILD)/ooc/pool/files.f
	OOC_TOP=decoder_pool OOC_OUTPUT=$(FLASH_BUILD)/ooc/pool OOC_FILELIST=$(FLASH_BUILD)/ooc/pool/files.f \
	  OOC_SYNTH_OPTIONS="" yosys -q -l $(FLASH_BUILD)/ooc/pool/yosys.log -c flow/ooc/synth.tcl
	printf '%s\n' $(FLASH_OOC_SEEDS) | xargs -P $(FLASH_OOC_JOBS) -I SEED \
	  flow/ooc/pnr.sh $(FLASH_BUILD)/ooc/pool/decoder_pool.json $(FLASH_BUILD)/ooc/pool/heap_seedSEED 120 SEED heap
	python3 flow/ooc/ooc_report.py $(foreach seed,$(FLASH_OOC_SEEDS),$(FLASH_BUILD)/ooc/pool/heap_seed$(seed))

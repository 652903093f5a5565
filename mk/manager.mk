# Flash manager: lint, self-check and out-of-context runs

MANAGER_BUILD     := build/manager
MANAGER_RTL       := rtl/pkg/recorder_pkg.sv rtl/common/ram_sdp.sv rtl/manager/block_table.sv \
	rtl/manager/stamp_index.sv rtl/manager/page_engine.sv rtl/manager/mode_control.sv rtl/manager/flash_manager.sv
MANAGER_TB        ?= tb/manager/manager_tb.sv
MANAGER_SEEDS     ?= 1 2 3
MANAGER_OOC_FREQ  ?= 167
MANAGER_OOC_SEEDS ?= 1 2 3 4
MANAGER_PLACER    ?= heap
MANAGER_OOC_JOBS  ?= 2

.PHONY: manager-lint manager-selfcheck manager-mutants ooc-manager

# Lint with Verilator, then elaborate with slang, which is stricter about declaration order
# VARHIDDEN: the size parameters override the package's full-size constants on purpose.
# UNUSEDPARAM: the package holds constants of every unit.
manager-lint:
	@mkdir -p $(MANAGER_BUILD)
	verilator --lint-only -Wall -Wno-VARHIDDEN -Wno-UNUSEDPARAM --top-module flash_manager $(MANAGER_RTL)
	yosys -q -l $(MANAGER_BUILD)/slang.log -p "read_slang $(MANAGER_RTL) --top flash_manager"
	@echo "1 passed, 0 failed"

# Quick self-check against a throw-away channel model, one run per seed
$(MANAGER_BUILD)/sim/manager_tb: $(MANAGER_RTL) $(MANAGER_TB)
	@test -f $(MANAGER_TB) || { echo "manager-selfcheck: $(MANAGER_TB) is missing"; echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 --unroll-count 1 --unroll-stmts 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module manager_tb --Mdir $(@D) -o manager_tb $(MANAGER_RTL) $(MANAGER_TB) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

manager-selfcheck: $(MANAGER_BUILD)/sim/manager_tb
	@passed=0; failed=0; \
	for seed in $(MANAGER_SEEDS); do \
	  if $< +seed=$$seed > $(MANAGER_BUILD)/sim/seed_$$seed.log 2>&1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	  echo "seed $$seed: $$(grep -E '^[0-9]+ passed' $(MANAGER_BUILD)/sim/seed_$$seed.log || echo 'no result line')"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Plant one bug at a time in a copy of the RTL; the self-check must fail on each. The second drops the attempt and
# row checks of a program completion, and the ninth shortens the hold of a channel's event count. The tenth reads a
# slot in the cycle in which it is written, which the assertion behind the RAMs without a bypass must catch. The last
# uses a LUN entry one cycle before the table has returned it.
MANAGER_MUTANTS := \
	'page_engine.sv|assign release_acknowledged = pair_base(released) < entry.page;|assign release_acknowledged = pair_base(released) <= entry.page;' \
	'page_engine.sv|\&\& match_attempt \&\& match_row_pair|\&\& 1'"'"'b1' \
	'page_engine.sv|if (reset_hit) begin|if (1'"'"'b0) begin' \
	'page_engine.sv|cut_valid               = entry.work_aborted;|cut_valid               = 1'"'"'b0;' \
	'block_table.sv|assign candidate_hit = candidate_valid \&\&|assign candidate_hit = 1'"'"'b0 \&\&' \
	'page_engine.sv|scan_spare_wait \&\& erase_allowed \&\& scan_erase_free|scan_spare_wait \&\& erase_allowed' \
	'page_engine.sv|assign index_records   = released_records - 32'"'"'(index_continues \&\& released_any);|assign index_records   = released_records;' \
	'page_engine.sv|new_op       = OP_PROGRAM_INDEX;|new_op       = OP_PROGRAM;' \
	'page_engine.sv|count_hold\[c\] <= 2'"'"'d3;|count_hold[c] <= 2'"'"'d1;' \
	'page_engine.sv|slot_write_address = consume_page\[SLOT_WIDTH-1:0\];|slot_write_address = consume_page[SLOT_WIDTH-1:0]; slot_read = 1'"'"'b1; slot_read_address = consume_page[SLOT_WIDTH-1:0];' \
	'page_engine.sv|state <= E_HOLD;|state <= read_target;'

manager-mutants:
	@mkdir -p $(MANAGER_BUILD)/mutants
	@caught=0; total=0; \
	for mutant in $(MANAGER_MUTANTS); do \
	  total=$$((total + 1)); \
	  file=$${mutant%%|*}; rest=$${mutant#*|}; from=$${rest%%|*}; to=$${rest#*|}; \
	  dir=$(MANAGER_BUILD)/mutants/m$$total; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/manager/*.sv $$dir/rtl/; \
	  sed -i "s|$$from|$$to|" $$dir/rtl/$$file; \
	  if cmp -s rtl/manager/$$file $$dir/rtl/$$file; then echo "FAIL mutant $$total did not apply: $$from"; continue; fi; \
	  verilator --binary --timing -j 2 --unroll-count 1 --unroll-stmts 1 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module manager_tb --Mdir $$dir/sim -o manager_tb rtl/pkg/recorder_pkg.sv rtl/common/ram_sdp.sv \
	    $$dir/rtl/block_table.sv $$dir/rtl/stamp_index.sv $$dir/rtl/page_engine.sv $$dir/rtl/mode_control.sv \
	    $$dir/rtl/flash_manager.sv $(MANAGER_TB) > $$dir/build.log 2>&1 || { echo "FAIL mutant $$total does not build"; continue; }; \
	  if timeout 1800 $$dir/sim/manager_tb +seed=1 +stop_on_error > $$dir/run.log 2>&1; then \
	    echo "FAIL mutant $$total not caught: $$file: $$from"; \
	  else \
	    caught=$$((caught + 1)); \
	    echo "mutant $$total caught: $$file: $$(grep -m 1 -E 'ERROR|time-out|FAIL' $$dir/run.log)"; \
	  fi; \
	done; \
	echo "$$caught passed, $$((total - caught)) failed"; \
	test $$caught -eq $$total

# Synthesize out of context as the image does (no wide LUTs), then place and route every seed, two at a time
ooc-manager:
	@mkdir -p $(MANAGER_BUILD)/ooc
	printf '%s\n' $(MANAGER_RTL) > $(MANAGER_BUILD)/ooc/files.f
	OOC_TOP=flash_manager OOC_OUTPUT=$(MANAGER_BUILD)/ooc OOC_FILELIST=$(MANAGER_BUILD)/ooc/files.f OOC_SYNTH_OPTIONS="-nowidelut" \
	  yosys -q -l $(MANAGER_BUILD)/ooc/yosys.log -c flow/ooc/synth.tcl
	printf '%s\n' $(MANAGER_OOC_SEEDS) | xargs -P $(MANAGER_OOC_JOBS) -I SEED \
	  flow/ooc/pnr.sh $(MANAGER_BUILD)/ooc/flash_manager.json $(MANAGER_BUILD)/ooc/$(MANAGER_PLACER)_seedSEED \
	  $(MANAGER_OOC_FREQ) SEED $(MANAGER_PLACER)
	python3 flow/ooc/ooc_report.py $(foreach seed,$(MANAGER_OOC_SEEDS),$(MANAGER_BUILD)/ooc/$(MANAGER_PLACER)_seed$(seed))

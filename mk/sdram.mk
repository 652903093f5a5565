# SDRAM subsystem targets, run from the repository root

SDRAM_BUILD   ?= build/sdram
SDRAM_SEED    ?= 1
SDRAM_SEEDS   ?= 1 2 3 4
SDRAM_FREQ    ?= 167
SDRAM_DEVICE  ?= --85k --package CABGA756 --speed 8

SDRAM_RTL     := rtl/pkg/recorder_pkg.sv rtl/common/sync_fifo.sv rtl/common/ram_sdp.sv $(wildcard rtl/sdram/sdram_*.sv)
SDRAM_CELLS   := sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv
SDRAM_CHECK   ?= $(SDRAM_BUILD)/selfcheck

export TMPDIR ?= /tmp

.PHONY: sdram-lint sdram-selfcheck sdram-synth sdram-ooc sdram-ooc-seeds sdram-phy

# Lint both I/O variants
sdram-lint:
	verilator --lint-only -Wall --top-module sdram_subsystem rtl/sdram/sdram.vlt $(SDRAM_RTL) $(SDRAM_CELLS)
	verilator --lint-only -Wall --top-module sdram_subsystem -GUSE_IO_PRIMITIVES=0 rtl/sdram/sdram.vlt $(SDRAM_RTL)

# Quick self-check with the testbench and SDRAM model kept in $(SDRAM_CHECK); a missing testbench fails
sdram-selfcheck:
	@test -f $(SDRAM_CHECK)/tb_sdram.sv -a -f $(SDRAM_CHECK)/sdram_model.sv || \
		{ echo "sdram-selfcheck: no testbench in $(SDRAM_CHECK)"; exit 1; }
	verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		-Wno-BLKANDNBLK -j 2 \
		--top-module tb_sdram -Mdir $(SDRAM_CHECK)/obj rtl/sdram/sdram.vlt $(SDRAM_RTL) $(SDRAM_CELLS) \
		$(SDRAM_CHECK)/sdram_model.sv $(SDRAM_CHECK)/tb_sdram.sv > $(SDRAM_CHECK)/build.log 2>&1 || \
		{ tail -20 $(SDRAM_CHECK)/build.log; exit 1; }
	$(SDRAM_CHECK)/obj/Vtb_sdram +verilator+quiet | tee $(SDRAM_CHECK)/run.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(SDRAM_CHECK)/run.log

# Synthesis with the I/O cells, as the top level uses it
sdram-synth:
	mkdir -p $(SDRAM_BUILD)/synth
	yosys -q -l $(SDRAM_BUILD)/synth/yosys.log -p "read_verilog -lib +/lattice/cells_bb_ecp5.v; \
		read_slang $(SDRAM_RTL) --top sdram_subsystem; \
		synth_ecp5 -iopad -top sdram_subsystem -json $(SDRAM_BUILD)/synth/sdram.json; \
		tee -o $(SDRAM_BUILD)/synth/stat.txt stat"

# Out-of-context timing without I/O cells; the DQ buses get plain I/O buffers so that their read path stays
$(SDRAM_BUILD)/ooc/sdram.json: $(SDRAM_RTL)
	mkdir -p $(SDRAM_BUILD)/ooc
	yosys -q -l $(SDRAM_BUILD)/ooc/yosys.log -p "read_slang $(SDRAM_RTL) --top sdram_subsystem -G USE_IO_PRIMITIVES=0; \
		hierarchy -top sdram_subsystem; proc; flatten; tribuf -logic; \
		iopadmap -bits -tinoutpad BB ~T:O:I:B A:top; \
		synth_ecp5 -top sdram_subsystem -json $@"

sdram-ooc: $(SDRAM_BUILD)/ooc/sdram.json
	nextpnr-ecp5 $(SDRAM_DEVICE) --json $< --out-of-context --freq $(SDRAM_FREQ) --seed $(SDRAM_SEED) \
		--report $(SDRAM_BUILD)/ooc/report-$(SDRAM_SEED).json -l $(SDRAM_BUILD)/ooc/nextpnr-$(SDRAM_SEED).log

sdram-ooc-seeds: $(SDRAM_BUILD)/ooc/sdram.json
	$(MAKE) -f mk/sdram.mk -j $(words $(SDRAM_SEEDS)) $(addprefix sdram-ooc-seed-,$(SDRAM_SEEDS))

sdram-ooc-seed-%: $(SDRAM_BUILD)/ooc/sdram.json
	$(MAKE) -f mk/sdram.mk sdram-ooc SDRAM_SEED=$*

# I/O cell packing of one device's pins on the top (banks 0 and 1) and on the left (bank 6). The pins are taken
# in package order from the installed device database, because the frozen pin list does not exist yet.
define SDRAM_PINS
import json, os, sys
database = os.path.join(os.environ["TRELLIS_DB"], "ECP5", "LFE5U-85F", "iodb.json")
io = json.load(open(database))
pio = {(m["row"], m["col"], m["pio"]): m for m in io["pio_metadata"]}
balls = sorted((p["row"], p["col"], p["pio"], ball) for ball, p in io["packages"]["CABGA756"].items()
               if pio.get((p["row"], p["col"], p["pio"]), {}).get("bank") in {int(b) for b in sys.argv[1].split(",")}
               and "GPLL" not in pio[(p["row"], p["col"], p["pio"])].get("function", ""))
names = ["sdram_clk_pin", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
names += [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_addr[{i}]" for i in range(12)]
names += [f"sdram_dqm[{i}]" for i in range(4)] + [f"sdram_dq[{i}]" for i in range(32)]
for name, ball in zip(names, balls):
    print(f'LOCATE COMP "{name}" SITE "{ball[3]}";')
    print(f'IOBUF PORT "{name}" IO_TYPE=LVCMOS33;')
endef
export SDRAM_PINS
TRELLIS_DB ?= /usr/local/share/trellis/database
export TRELLIS_DB

sdram-phy:
	mkdir -p $(SDRAM_BUILD)/phy
	yosys -q -l $(SDRAM_BUILD)/phy/yosys.log -p "read_verilog -lib +/lattice/cells_bb_ecp5.v; \
		read_slang rtl/sdram/sdram_phy.sv --top sdram_phy; synth_ecp5 -iopad -top sdram_phy -json $(SDRAM_BUILD)/phy/phy.json"
	python3 -c "$$SDRAM_PINS" 0,1 > $(SDRAM_BUILD)/phy/bank0.lpf
	python3 -c "$$SDRAM_PINS" 6 > $(SDRAM_BUILD)/phy/bank6.lpf
	nextpnr-ecp5 $(SDRAM_DEVICE) --json $(SDRAM_BUILD)/phy/phy.json --lpf $(SDRAM_BUILD)/phy/bank0.lpf \
		--lpf-allow-unconstrained --freq 125 -l $(SDRAM_BUILD)/phy/bank0.log
	nextpnr-ecp5 $(SDRAM_DEVICE) --json $(SDRAM_BUILD)/phy/phy.json --lpf $(SDRAM_BUILD)/phy/bank6.lpf \
		--lpf-allow-unconstrained --freq 125 -l $(SDRAM_BUILD)/phy/bank6.log
	grep -h "IOLOGIC:" $(SDRAM_BUILD)/phy/bank0.log $(SDRAM_BUILD)/phy/bank6.log

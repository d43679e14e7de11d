# Whole design: lint, synthesis, packing and the pin check in CI, place and route outside CI

TOP_BUILD := $(BUILD)/top
TOP_RTL := $(sort $(wildcard rtl/*/*.v))
TOP_DATA := $(sort $(wildcard rtl/*/*.vh rtl/*/*.mem))
TOP_NETLIST := $(TOP_BUILD)/bedrock_top.json
TOP_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v tb/host/DP16KD.v tb/host/IFS1P3DX.v sim/ecp5/LUT4.v sim/ecp5/PFUMX.v
TOP_WAIVERS := $(sort $(wildcard rtl/*/lint.vlt)) tb/host/lint.vlt
NEXTPNR_DEVICE := --85k --package CABGA756 --speed 8 --lpf constraints/bedrock.lpf

.PHONY: lint-top synth-top crossings-top pack-top pins-top pnr

lint-top:
	@mkdir -p $(TOP_BUILD)
	@if verilator --lint-only -Wall -Irtl/eth -Irtl/fec --top-module bedrock_top $(TOP_WAIVERS) \
			$(TOP_CELLS) $(TOP_RTL) > $(TOP_BUILD)/lint.log 2>&1; then \
		echo "lint-top: 1 passed, 0 failed"; \
	else \
		head -60 $(TOP_BUILD)/lint.log; echo "lint-top: 0 passed, 1 failed"; exit 1; \
	fi

# The stamp keeps the netlist while the sources, the script and yosys are unchanged
synth-top:
	@mkdir -p $(TOP_BUILD)
	@$(PYTHON) flow/stage.py synth --stamp $(TOP_BUILD)/synth.stamp --key "$$(yosys -V)" \
		--inputs $(TOP_RTL) $(TOP_DATA) flow/synth.ys --outputs $(TOP_NETLIST) $(TOP_BUILD)/synth_stat.txt \
		-- yosys -q -l $(TOP_BUILD)/synth.log -s flow/synth.ys || \
		{ tail -20 $(TOP_BUILD)/synth.log; echo "synth-top: 0 passed, 1 failed"; exit 1; }
	@$(PYTHON) flow/check_synth.py $(TOP_BUILD)/synth.log || { echo "synth-top: 0 passed, 1 failed"; exit 1; }
	@$(PYTHON) flow/utilization.py $(TOP_BUILD)/synth_stat.txt > $(TOP_BUILD)/utilization.txt || \
		{ cat $(TOP_BUILD)/utilization.txt; echo "synth-top: 0 passed, 1 failed"; exit 1; }
	@cat $(TOP_BUILD)/utilization.txt
	@echo "synth-top: 1 passed, 0 failed"

# The first flop of every synchronizer takes its data straight from a flop of the other clock
crossings-top: synth-top
	@$(PYTHON) flow/test_crossing_check.py || { echo "crossings-top: 0 passed, 1 failed"; exit 1; }
	@if $(PYTHON) flow/crossing_check.py $(TOP_NETLIST); then \
		echo "crossings-top: 1 passed, 0 failed"; \
	else \
		echo "crossings-top: 0 passed, 1 failed"; exit 1; \
	fi

# Packing must succeed with every clock of the LPF found in the design
pack-top: synth-top
	@if nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(TOP_NETLIST) --pack-only --threads 1 \
			--log $(TOP_BUILD)/pack.log --quiet && \
		$(PYTHON) flow/check_pack.py $(TOP_BUILD)/pack.log constraints/clocks.csv; then \
		echo "pack-top: 1 passed, 0 failed"; \
	else \
		echo "pack-top: 0 passed, 1 failed"; exit 1; \
	fi

pins-top:
	@$(PYTHON) scripts/pins/check_pins.py --top rtl/top/bedrock_top.v

TEST_TARGETS += lint-top synth-top crossings-top pack-top pins-top

# Full place and route from the committed seed, or PNR_SEEDS="1 2 3 4", outside CI
PNR_SEEDS ?= $(shell cat flow/seed)

pnr:
	flow/pnr.sh $(PNR_SEEDS)

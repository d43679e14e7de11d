# Host port, register bus and registers: lint, Verilator testbench, and the CS_n self-check

HOST_BUILD := $(BUILD)/host
HOST_RTL := $(sort $(wildcard rtl/host/*.v)) rtl/io/reset_sync.v
# behavioural DP16KD and I/O input register for Verilator, synthesis takes the device's own
HOST_SIM := tb/host/DP16KD.v tb/host/IFS1P3DX.v
HOST_TB_SRC := tb/host/host_tb.cpp tb/host/bench.cpp
HOST_TB_DEPS := tb/host/bench.h tb/host/host_bench.v tb/host/bench.vlt tb/host/lint.vlt $(HOST_SIM) mk/host.mk
HOST_TB_BIN := $(HOST_BUILD)/tb/host_tb
HOST_VARIANT_BIN := $(HOST_BUILD)/variant/host_tb
HOST_TESTS := registers first cs r9 domain-reset timeout fir counters rls-k settings snapshot snapshot-reset mdio budget
HOST_SEED ?= 1

# Constructors and other code that runs once are built without optimization,
# because they are large and g++ takes long over them at -O2.
HOST_VERILATE = verilator --cc --exe --build -j 1 --quiet-build --top-module host_bench \
	--x-assign unique --x-initial unique -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	-CFLAGS "-std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2"

.PHONY: lint-host test-host test-host-selfcheck ooc-host ooc-host-pins host-mutants

lint-host:
	@status=0; \
	verilator --lint-only -Wall --top-module host_block tb/host/lint.vlt $(HOST_RTL) $(HOST_SIM) || status=1; \
	yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog $(HOST_RTL); hierarchy -check -top host_block; proc; check -assert" || status=1; \
	if [ $$status = 0 ]; then echo "lint-host: 2 passed, 0 failed"; else echo "lint-host: 0 passed, 2 failed"; exit 1; fi

$(HOST_TB_BIN): $(HOST_RTL) $(HOST_TB_SRC) $(HOST_TB_DEPS)
	@mkdir -p $(HOST_BUILD)/tb
	$(HOST_VERILATE) -Mdir $(HOST_BUILD)/tb -o host_tb tb/host/lint.vlt tb/host/bench.vlt tb/host/host_bench.v $(HOST_RTL) $(HOST_SIM) $(abspath $(HOST_TB_SRC))

# the same bench on a port whose hand-over registers CS_n resets
$(HOST_VARIANT_BIN): $(HOST_RTL) $(HOST_TB_SRC) $(HOST_TB_DEPS) tb/host/cs_variant.py
	@mkdir -p $(HOST_BUILD)/variant
	$(PYTHON) tb/host/cs_variant.py rtl/host/qspi_port.v $(HOST_BUILD)/variant/qspi_port.v
	$(HOST_VERILATE) -Mdir $(HOST_BUILD)/variant -o host_tb tb/host/lint.vlt tb/host/bench.vlt tb/host/host_bench.v \
		$(filter-out rtl/host/qspi_port.v,$(HOST_RTL)) $(HOST_BUILD)/variant/qspi_port.v $(HOST_SIM) $(abspath $(HOST_TB_SRC))

test-host: $(HOST_TB_BIN)
	$(HOST_TB_BIN) --seed $(HOST_SEED) $(HOST_TESTS)

# The CS_n timing test must fail on the variant. Its own result line is
# renamed so that the failures it is meant to find are not counted.
test-host-selfcheck: $(HOST_VARIANT_BIN)
	@$(HOST_VARIANT_BIN) --seed $(HOST_SEED) cs > $(HOST_BUILD)/variant/cs.log 2>&1; status=$$?; \
	sed -n 's/^host-cs: \([0-9]* passed\)/variant of host-cs: \1/p' $(HOST_BUILD)/variant/cs.log; \
	if [ $$status -ne 0 ] && grep -Eq '^host-cs: [0-9]+ passed, [1-9][0-9]* failed' $(HOST_BUILD)/variant/cs.log; then \
		echo "test-host-selfcheck: 1 passed, 0 failed"; \
	else \
		echo "test-host-selfcheck: the CS_n test did not fail on hand-over registers reset by CS_n"; \
		echo "test-host-selfcheck: 0 passed, 1 failed"; exit 1; \
	fi

# every planted fault of tb/host/mutants.py must make its test fail, outside CI
host-mutants:
	$(PYTHON) tb/host/mutants.py --build $(HOST_BUILD)/mutants --seed $(HOST_SEED)

TEST_TARGETS += lint-host test-host test-host-selfcheck

# Out-of-context place and route, outside CI: the QSPI port alone at 50 MHz,
# then the whole host block with every clock at its target in one route
HOST_OOC := $(HOST_BUILD)/ooc
HOST_SEED_PNR ?= 1

ooc-host:
	@mkdir -p $(HOST_OOC)
	yosys -q -l $(HOST_OOC)/synth_port.log -p "read_verilog rtl/host/qspi_port.v" \
		-p "synth_ecp5 -top qspi_port -json $(HOST_OOC)/qspi_port.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(HOST_OOC)/qspi_port.json \
		--freq 50 --seed $(HOST_SEED_PNR) --report $(HOST_OOC)/port.report.json --log $(HOST_OOC)/port.log --quiet
	yosys -q -l $(HOST_OOC)/synth_block.log -p "read_verilog $(HOST_RTL)" \
		-p "synth_ecp5 -top host_block -json $(HOST_OOC)/host_block.json"
	printf '%s\n' 'ctx.addClock("clk_sys", 166)' 'ctx.addClock("qspi_sck", 50)' \
		'ctx.addClock("clk_adc0", 100)' 'ctx.addClock("clk_adc1", 100)' \
		'ctx.addClock("clk_dac", 100)' 'ctx.addClock("clk_eth_rx", 125)' > $(HOST_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(HOST_OOC)/host_block.json \
		--pre-pack $(HOST_OOC)/clocks.py --seed $(HOST_SEED_PNR) --threads 1 --report $(HOST_OOC)/block.report.json \
		--log $(HOST_OOC)/block.log --quiet
	sha256sum $(HOST_OOC)/qspi_port.json $(HOST_OOC)/host_block.json
	grep -hE "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:" $(HOST_OOC)/port.log $(HOST_OOC)/block.log

# the port with its I/O buffers on the planned balls, for the pin-to-register delays of the QSPI budget
ooc-host-pins:
	@mkdir -p $(HOST_OOC)
	grep -E '"(qspi_sck|qspi_cs_n|qspi_io\[[0-3]\]|ref_clk)"' constraints/bedrock.lpf > $(HOST_OOC)/qspi_pins.lpf
	yosys -q -l $(HOST_OOC)/synth_pins.log -p "read_verilog rtl/host/qspi_port.v tb/host/qspi_pins.v" \
		-p "synth_ecp5 -top qspi_pins -json $(HOST_OOC)/qspi_pins.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(HOST_OOC)/qspi_pins.json \
		--lpf $(HOST_OOC)/qspi_pins.lpf --seed $(HOST_SEED_PNR) --log $(HOST_OOC)/pins.log --quiet
	grep -E "Max delay|Max frequency" $(HOST_OOC)/pins.log

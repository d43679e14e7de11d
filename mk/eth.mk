# Ethernet payload path: lint of the RTL and the Verilator testbenches against the model

ETH_BUILD := $(BUILD)/eth
ETH_RTL := $(sort $(wildcard rtl/eth/*.v))
ETH_TB_BIN := $(ETH_BUILD)/obj/eth_tb
ETH_TB_SRC := tb/eth/eth_tb.cpp tb/eth/bench.cpp
ETH_DDR_MODELS := sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/LUT4.v
ETH_TB_DEPS := tb/eth/bench.h tb/eth/eth_tb.v $(ETH_DDR_MODELS) rtl/eth/eth_crc32.vh \
	$(wildcard model/include/bedrock/*.h) mk/eth.mk
ETH_TESTS := ingress egress link reset queue release stop

.PHONY: lint-eth test-eth test-eth-selfcheck
lint-eth:
	@test -n "$(ETH_RTL)" || { echo "lint-eth: 0 passed, 1 failed (no RTL in rtl/eth)"; exit 1; }
	@pass=0; fail=0; \
	for top in eth_ingress eth_egress ingress_counters; do \
		if verilator --lint-only -Wall -Irtl/eth rtl/eth/lint.vlt /usr/local/share/yosys/ecp5/cells_bb.v sim/ecp5/LUT4.v \
			$(ETH_RTL) --top-module $$top; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "lint-eth: $$pass passed, $$fail failed"; test $$fail -eq 0

$(ETH_TB_BIN): $(ETH_RTL) $(ETH_TB_SRC) $(ETH_TB_DEPS) $(MODEL_LIB)
	@mkdir -p $(ETH_BUILD)
	verilator --cc --exe --build -j 2 --quiet-build -Wno-fatal -Wno-TIMESCALEMOD --top-module eth_tb \
		-Irtl/eth -Mdir $(ETH_BUILD)/obj -o eth_tb \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tb/eth" \
		-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		tb/eth/eth_tb.v $(ETH_DDR_MODELS) $(ETH_RTL) $(abspath $(ETH_TB_SRC)) $(abspath $(MODEL_LIB)) \
		> $(ETH_BUILD)/verilate.log 2>&1 || { cat $(ETH_BUILD)/verilate.log; exit 1; }

# Pilot time stamps of the egress's pairs, a bench of its own around rtl/top/pilot_stamp.v
STAMP_TB_BIN := $(ETH_BUILD)/stamp/stamp_tb
$(STAMP_TB_BIN): rtl/top/pilot_stamp.v tb/eth/stamp_tb.cpp mk/eth.mk
	@mkdir -p $(ETH_BUILD)/stamp
	verilator --cc --exe --build -j 2 --quiet-build -Wno-fatal --top-module pilot_stamp -Mdir $(ETH_BUILD)/stamp \
		-o stamp_tb -CFLAGS "-std=c++17 -O2" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		rtl/top/pilot_stamp.v $(abspath tb/eth/stamp_tb.cpp) > $(ETH_BUILD)/stamp.log 2>&1 || \
		{ cat $(ETH_BUILD)/stamp.log; exit 1; }

# The ingress phase tracker against the true phase, a bench of its own around rtl/eth/phase_tracker.v
TRACKER_TB_BIN := $(ETH_BUILD)/tracker/tracker_tb
$(TRACKER_TB_BIN): rtl/eth/phase_tracker.v rtl/eth/eth_bit_sync.v tb/eth/tracker_tb.cpp mk/eth.mk
	@mkdir -p $(ETH_BUILD)/tracker
	verilator --cc --exe --build -j 2 --quiet-build -Wno-fatal --top-module phase_tracker -Mdir $(ETH_BUILD)/tracker \
		-o tracker_tb -CFLAGS "-std=c++17 -O2" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		rtl/eth/phase_tracker.v rtl/eth/eth_bit_sync.v $(abspath tb/eth/tracker_tb.cpp) > $(ETH_BUILD)/tracker.log 2>&1 || \
		{ cat $(ETH_BUILD)/tracker.log; exit 1; }

test-eth: $(ETH_TB_BIN) $(STAMP_TB_BIN) $(TRACKER_TB_BIN)
	@fail=0; for t in $(ETH_TESTS); do $(ETH_TB_BIN) $$t || fail=1; done; $(STAMP_TB_BIN) || fail=1; \
		$(TRACKER_TB_BIN) --quick || fail=1; exit $$fail

# Each testbench must fail once on a planted bad expectation
test-eth-selfcheck: $(ETH_TB_BIN) $(STAMP_TB_BIN) $(TRACKER_TB_BIN)
	@pass=0; fail=0; \
	if $(TRACKER_TB_BIN) --quick --plant > $(ETH_BUILD)/plant-tracker.log 2>&1; then \
		echo "  tracker passed with a planted fault"; fail=$$((fail + 1)); \
	elif grep -q "^tracker_tb: [0-9]* passed, [1-9][0-9]* failed" $(ETH_BUILD)/plant-tracker.log; then \
		pass=$$((pass + 1)); \
	else echo "  tracker did not report the planted fault"; fail=$$((fail + 1)); fi; \
	if $(STAMP_TB_BIN) --plant > $(ETH_BUILD)/plant-stamp.log 2>&1; then \
		echo "  stamp passed with a planted fault"; fail=$$((fail + 1)); \
	elif grep -q "^stamp_tb: [0-9]* passed, [1-9][0-9]* failed" $(ETH_BUILD)/plant-stamp.log; then \
		pass=$$((pass + 1)); \
	else echo "  stamp did not report the planted fault"; fail=$$((fail + 1)); fi; \
	for t in $(ETH_TESTS); do \
		if $(ETH_TB_BIN) $$t --plant > $(ETH_BUILD)/plant-$$t.log 2>&1; then \
			echo "  $$t passed with a planted fault"; fail=$$((fail + 1)); \
		elif grep -q "^eth_.*: [0-9]* passed, [1-9][0-9]* failed" $(ETH_BUILD)/plant-$$t.log; then \
			pass=$$((pass + 1)); \
		else \
			echo "  $$t did not report the planted fault"; fail=$$((fail + 1)); \
		fi; done; \
	echo "test-eth-selfcheck: $$pass passed, $$fail failed"; test $$fail -eq 0

TEST_TARGETS += lint-eth test-eth test-eth-selfcheck

# Out-of-context place and route of the clk_sys core at 166 MHz and of the ingress core with
# clk_eth_rx at 166 MHz and clk_dac at 133 MHz in the same route, outside CI
ETH_OOC := $(ETH_BUILD)/ooc
ETH_SEED ?= 1

.PHONY: ooc-eth
ooc-eth:
	@mkdir -p $(ETH_OOC)
	yosys -q -l $(ETH_OOC)/synth-sys.log -p "read_verilog -Irtl/eth rtl/eth/eth_egress_core.v rtl/eth/egress.v rtl/eth/mac_tx.v rtl/eth/eth_ram.v" \
		-p "synth_ecp5 -top eth_egress_core -json $(ETH_OOC)/sys.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(ETH_OOC)/sys.json \
		--freq 166 --seed $(ETH_SEED) --report $(ETH_OOC)/sys-$(ETH_SEED).json --log $(ETH_OOC)/sys-$(ETH_SEED).log --quiet
	yosys -q -l $(ETH_OOC)/synth-ingress.log -p "read_verilog -Irtl/eth rtl/eth/eth_ingress_core.v rtl/eth/mac_rx.v \
		rtl/eth/ingress_fifo.v rtl/eth/phase_tracker.v rtl/eth/framer.v rtl/eth/eth_ram.v rtl/eth/eth_bit_sync.v rtl/eth/eth_reset_sync.v" \
		-p "synth_ecp5 -top eth_ingress_core -json $(ETH_OOC)/ingress.json"
	printf 'ctx.addClock("clk_eth_rx", 166)\nctx.addClock("clk_dac", 133)\n' > $(ETH_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $(ETH_OOC)/ingress.json \
		--pre-pack $(ETH_OOC)/clocks.py --seed $(ETH_SEED) --report $(ETH_OOC)/ingress-$(ETH_SEED).json \
		--log $(ETH_OOC)/ingress-$(ETH_SEED).log --quiet
	@sha256sum $(ETH_OOC)/sys.json $(ETH_OOC)/ingress.json
	@grep -h -E "Max frequency for clock|Max delay" $(ETH_OOC)/sys-$(ETH_SEED).log $(ETH_OOC)/ingress-$(ETH_SEED).log

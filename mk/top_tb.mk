# Self-checking top-level testbench: bedrock_top in Verilator with the board, the channel and the model

TOP_TB_BUILD := $(BUILD)/top-tb
# Another copy of the RTL, for example one with a planted defect, builds with TOP_TB_RTL=path
TOP_TB_RTL := rtl
TOP_TB_SRC := $(sort $(wildcard tb/top/*.cpp))
TOP_TB_DEPS := $(wildcard tb/top/*.h) tb/top/top_tb.v tb/top/probes.vlt $(wildcard tb/top/cells/*.v) \
	$(wildcard sim/ecp5/*.v) $(wildcard $(TOP_TB_RTL)/*/*.v $(TOP_TB_RTL)/*/*.vh $(TOP_TB_RTL)/*/*.mem) $(wildcard model/include/bedrock/*.h) \
	mk/top_tb.mk
TOP_TB_RTL_DIRS := $(sort $(dir $(wildcard $(TOP_TB_RTL)/*/*.v)))
TOP_TB_VERILATOR = verilator --cc --exe --build --timing --vpi -j 2 --quiet-build --timescale 1ns/1fs \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module top_tb \
	$(addprefix -I,$(TOP_TB_RTL_DIRS)) -y sim/ecp5 -y tb/top/cells -y tb/host $(addprefix -y ,$(TOP_TB_RTL_DIRS)) \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tb/top" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	tb/top/probes.vlt tb/top/top_tb.v $(abspath $(TOP_TB_SRC)) $(abspath $(MODEL_LIB))

$(TOP_TB_BUILD)/obj/top_tb: $(TOP_TB_SRC) $(TOP_TB_DEPS) $(MODEL_LIB)
	@mkdir -p $(TOP_TB_BUILD)
	@test -f $(TOP_TB_RTL)/top/bedrock_top.v || { echo "top-tb: $(TOP_TB_RTL)/top/bedrock_top.v missing"; exit 1; }
	$(TOP_TB_VERILATOR) -Mdir $(TOP_TB_BUILD)/obj -o top_tb > $(TOP_TB_BUILD)/verilate.log 2>&1 || \
		{ tail -40 $(TOP_TB_BUILD)/verilate.log; echo "top-tb: build failed"; exit 1; }

$(TOP_TB_BUILD)/coverage/top_tb: $(TOP_TB_SRC) $(TOP_TB_DEPS) $(MODEL_LIB)
	@mkdir -p $(TOP_TB_BUILD)/coverage
	$(TOP_TB_VERILATOR) --coverage-line -Mdir $(TOP_TB_BUILD)/coverage -o top_tb \
		> $(TOP_TB_BUILD)/coverage/verilate.log 2>&1 || \
		{ tail -40 $(TOP_TB_BUILD)/coverage/verilate.log; echo "top-tb: coverage build failed"; exit 1; }

# Cases run four at a time, the longest first; each prints its own closing line and the log keeps the rest
TOP_TB_JOBS := 4
TOP_TB_CI := top-link-fade top-link-resets top-counters top-link top-link-egress top-lengths top-link-centres top-tx \
	top-r9 top-resets top-host top-tx-wait top-host-first top-adc top-dac-trim
TOP_TB_LONG := top-link-fade top-link-resets top-counters top-link top-link-egress top-link-centres top-tx top-resets \
	top-r9 top-adc top-host-first top-dac-trim top-tx-wait

define top_tb_run
	@mkdir -p $(TOP_TB_BUILD)/logs
	@printf '%s\n' $(2) | xargs -P $(TOP_TB_JOBS) -I{} sh -c '$(1) {} $(3) > $(TOP_TB_BUILD)/logs/{}$(4).log 2>&1; \
		echo $$? > $(TOP_TB_BUILD)/logs/{}$(4).rc'
	@fail=0; for c in $(2); do \
		grep -E "FAIL|NOT RUN" $(TOP_TB_BUILD)/logs/$$c$(4).log | head -12; \
		grep -E "^$$c(-[a-z0-9-]+)?: ([0-9]+ passed|wall time|not run)" $(TOP_TB_BUILD)/logs/$$c$(4).log; \
		$(PYTHON) scripts/known_misses.py --suite $$c --log $(TOP_TB_BUILD)/logs/$$c$(4).log \
			--rc "$$(cat $(TOP_TB_BUILD)/logs/$$c$(4).rc)" || fail=1; \
	done; test $$fail = 0
endef

.PHONY: test-top test-top-long test-top-lengths test-top-soak test-top-rates test-top-selfcheck \
	test-top-selfcheck-long coverage-top

test-top: $(TOP_TB_BUILD)/obj/top_tb
	$(call top_tb_run,$(TOP_TB_BUILD)/obj/top_tb,$(TOP_TB_CI),--quick,)

test-top-long: $(TOP_TB_BUILD)/obj/top_tb
	$(call top_tb_run,$(TOP_TB_BUILD)/obj/top_tb,$(TOP_TB_LONG),,-long)

# Outside CI: every frame length from 64 to 9,216 bytes in one run (hours), the soak through
# re-acquisitions of mixed causes, and the rates at the ports
TOP_TB_LENGTHS := 64:9216
test-top-lengths: $(TOP_TB_BUILD)/obj/top_tb
	$(call top_tb_run,$(TOP_TB_BUILD)/obj/top_tb,top-lengths,--part $(TOP_TB_LENGTHS),-long)

test-top-soak: $(TOP_TB_BUILD)/obj/top_tb
	$(call top_tb_run,$(TOP_TB_BUILD)/obj/top_tb,top-soak,,-long)

test-top-rates: $(TOP_TB_BUILD)/obj/top_tb
	$(call top_tb_run,$(TOP_TB_BUILD)/obj/top_tb,top-rates,,-long)

# Each planted fault must make its case fail
TOP_TB_PLANTS := top-host:host-id top-tx:tx-word top-tx:frame top-tx-wait:wait-spread
test-top-selfcheck: $(TOP_TB_BUILD)/obj/top_tb
	@mkdir -p $(TOP_TB_BUILD)/logs
	@pass=0; fail=0; for p in $(TOP_TB_PLANTS); do c=$${p%%:*}; f=$${p##*:}; \
		if $(TOP_TB_BUILD)/obj/top_tb $$c --quick --plant $$f > $(TOP_TB_BUILD)/logs/plant-$$f.log 2>&1; then \
			echo "  $$c passed with the planted fault $$f"; fail=$$((fail + 1)); \
		elif grep -q "^$$c: [0-9]* passed, [1-9][0-9]* failed" $(TOP_TB_BUILD)/logs/plant-$$f.log; then \
			pass=$$((pass + 1)); \
		else echo "  $$c did not report the planted fault $$f"; fail=$$((fail + 1)); fi; done; \
	echo "test-top-selfcheck: $$pass passed, $$fail failed"; test $$fail -eq 0

# The latency check on the link, which needs an acquisition first
test-top-selfcheck-long: $(TOP_TB_BUILD)/obj/top_tb
	@mkdir -p $(TOP_TB_BUILD)/logs
	@if $(TOP_TB_BUILD)/obj/top_tb top-link --quick --plant latency > $(TOP_TB_BUILD)/logs/plant-latency.log 2>&1; then \
		echo "test-top-selfcheck-long: 0 passed, 1 failed (top-link passed with the planted latency)"; exit 1; \
	elif grep -q "^top-link-traffic: [0-9]* passed, [1-9][0-9]* failed" $(TOP_TB_BUILD)/logs/plant-latency.log && \
		grep -q "more than 8 ns from the mean" $(TOP_TB_BUILD)/logs/plant-latency.log; then \
		echo "test-top-selfcheck-long: 1 passed, 0 failed"; \
	else echo "test-top-selfcheck-long: 0 passed, 1 failed (the latency check did not report the planted fault)"; exit 1; fi

# Line coverage of the RTL over the long cases, or the CI set with TOP_TB_COVERAGE_ARGS=--quick
TOP_TB_COVERAGE_ARGS ?=
coverage-top: $(TOP_TB_BUILD)/coverage/top_tb
	@mkdir -p $(TOP_TB_BUILD)/coverage/data $(TOP_TB_BUILD)/logs
	@rm -f $(TOP_TB_BUILD)/coverage/data/*.dat
	@printf '%s\n' $(TOP_TB_LONG) top-host | xargs -P 2 -I{} sh -c '$(TOP_TB_BUILD)/coverage/top_tb {} \
		$(TOP_TB_COVERAGE_ARGS) > $(TOP_TB_BUILD)/logs/{}-coverage.log 2>&1; \
		grep -h "^{}[a-z-]*: [0-9]* passed" $(TOP_TB_BUILD)/logs/{}-coverage.log'
	@ls $(TOP_TB_BUILD)/coverage/data/*.dat > /dev/null
	verilator_coverage --write-info $(TOP_TB_BUILD)/coverage/coverage.info $(TOP_TB_BUILD)/coverage/data/*.dat
	$(PYTHON) tb/top/coverage.py $(TOP_TB_BUILD)/coverage/coverage.info rtl

TEST_TARGETS += test-top

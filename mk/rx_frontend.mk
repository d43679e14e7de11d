# Receive front end RTL: lint, benches against the model, out-of-context place and route

RXFE_BUILD := $(BUILD)/rxfe
RXFE_RESAMPLER := rtl/rx/timing_loop.v rtl/rx/farrow.v rtl/rx/farrow_subfilter.v rtl/rx/farrow_chain.v \
	rtl/rx/agc.v rtl/rx/agc_post.v rtl/rx/derotator.v rtl/rx/derotator_table.v rtl/rx/timing_frontend.v
RXFE_RTL := $(RXFE_RESAMPLER) rtl/rx/fir.v rtl/rx/rx_frontend.v
RXFE_DSP := rtl/common/dsp_mult18.v
RXFE_SIM_MODELS := sim/ecp5/MULT18X18D.v sim/ecp5/LUT4.v sim/ecp5/PFUMX.v
RXFE_TABLE := rtl/rx/derotator_table.mem
RXFE_VERILATOR := verilator --default-language 1364-2005 tb/rx_frontend/lint.vlt

.PHONY: lint-rxfe test-rxfe ooc-rxfe ooc-rxfe-floor
lint-rxfe:
	@passed=0; failed=0; \
	if $(RXFE_VERILATOR) --lint-only -Wall --top-module rx_frontend $(RXFE_RTL) $(RXFE_DSP) $(RXFE_SIM_MODELS); then \
		passed=$$((passed + 1)); else echo "lint-rxfe: verilator fails"; failed=$$((failed + 1)); fi; \
	if yosys -q -p "read_verilog $(RXFE_RTL) $(RXFE_DSP); read_verilog -lib $(RXFE_SIM_MODELS); hierarchy -check -top rx_frontend; proc; check -assert" >/dev/null; then \
		passed=$$((passed + 1)); else echo "lint-rxfe: yosys fails"; failed=$$((failed + 1)); fi; \
	mkdir -p $(RXFE_BUILD); \
	if $(PYTHON) rtl/rx/derotator_table.py $(RXFE_BUILD)/derotator_table.mem && \
		cmp -s $(RXFE_BUILD)/derotator_table.mem $(RXFE_TABLE); then \
		passed=$$((passed + 1)); else echo "lint-rxfe: $(RXFE_TABLE) differs from its generator"; failed=$$((failed + 1)); fi; \
	echo "lint-rxfe: $$passed passed, $$failed failed"; test $$failed -eq 0

# Verilator benches linked with the model library (named in full: mk/model.mk defines it)
RXFE_CFLAGS := -std=c++17 -O2 -I$(CURDIR)/model/include
RXFE_DEPS := $(wildcard model/include/bedrock/*.h) $(BUILD)/model/libbedrock.a mk/rx_frontend.mk tb/rx_frontend/lint.vlt

$(RXFE_BUILD)/frontend/bench: $(RXFE_RTL) $(RXFE_DSP) $(RXFE_SIM_MODELS) $(RXFE_TABLE) tb/rx_frontend/frontend_tb.cpp $(RXFE_DEPS)
	@mkdir -p $(dir $@)
	$(RXFE_VERILATOR) --cc --exe --build -j 2 --quiet-build --top-module rx_frontend \
		--x-assign unique --x-initial unique -Mdir $(RXFE_BUILD)/frontend -o bench \
		-CFLAGS "$(RXFE_CFLAGS)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		$(RXFE_RTL) $(RXFE_DSP) $(RXFE_SIM_MODELS) $(CURDIR)/tb/rx_frontend/frontend_tb.cpp $(abspath $(BUILD)/model/libbedrock.a)

$(RXFE_BUILD)/fir/bench: rtl/rx/fir.v $(RXFE_DSP) $(RXFE_SIM_MODELS) rtl/host/fir_coef_port.v tb/rx_frontend/fir_bench.v tb/rx_frontend/fir_tb.cpp $(RXFE_DEPS)
	@mkdir -p $(dir $@)
	$(RXFE_VERILATOR) --cc --exe --build -j 2 --quiet-build --top-module fir_bench \
		--x-assign unique --x-initial unique -Mdir $(RXFE_BUILD)/fir -o bench \
		-CFLAGS "$(RXFE_CFLAGS)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		tb/rx_frontend/fir_bench.v rtl/host/fir_coef_port.v rtl/rx/fir.v $(RXFE_DSP) $(RXFE_SIM_MODELS) \
		$(CURDIR)/tb/rx_frontend/fir_tb.cpp $(abspath $(BUILD)/model/libbedrock.a)

test-rxfe: $(RXFE_BUILD)/frontend/bench $(RXFE_BUILD)/fir/bench
	@fail=0; \
	$(RXFE_BUILD)/frontend/bench || fail=1; \
	$(RXFE_BUILD)/fir/bench || fail=1; \
	tb/rx_frontend/selfcheck.sh $(RXFE_BUILD) || fail=1; \
	exit $$fail

TEST_TARGETS += lint-rxfe test-rxfe

# Out-of-context place and route of the resampler and one FIR, outside CI: make ooc-rxfe [RXFE_SEED=n]
RXFE_OOC := $(RXFE_BUILD)/ooc
RXFE_SEED ?= 1

ooc-rxfe:
	@mkdir -p $(RXFE_OOC)
	yosys -q -l $(RXFE_OOC)/timing_frontend.synth.log \
		-p "read_verilog $(RXFE_RESAMPLER) $(RXFE_DSP); synth_ecp5 -top timing_frontend -json $(RXFE_OOC)/timing_frontend.json"
	yosys -q -l $(RXFE_OOC)/fir.synth.log -p "read_verilog rtl/rx/fir.v $(RXFE_DSP); synth_ecp5 -top fir -json $(RXFE_OOC)/fir.json"
	@status=0; for design in timing_frontend fir; do \
		echo "$$design netlist sha256 $$(sha256sum $(RXFE_OOC)/$$design.json | cut -c1-64)"; \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 166 --seed $(RXFE_SEED) \
			--json $(RXFE_OOC)/$$design.json --report $(RXFE_OOC)/$$design-$(RXFE_SEED).json \
			--log $(RXFE_OOC)/$$design-$(RXFE_SEED).log --quiet || status=1; \
		grep -E "Max frequency for clock" $(RXFE_OOC)/$$design-$(RXFE_SEED).log | tail -1; \
		grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_RAMW):" $(RXFE_OOC)/$$design-$(RXFE_SEED).log; \
	done; exit $$status

# The front end against its listed out-of-context figures, seeds 1 and 2 side by side in folders
# of their own, outside CI: make ooc-rxfe-floor. ooc-rxfe fails on the 166 MHz target, which the
# front end misses, so the judge decides from the logs alone.
ooc-rxfe-floor:
	@mkdir -p $(RXFE_BUILD); \
	$(MAKE) --no-print-directory ooc-rxfe RXFE_SEED=1 RXFE_OOC=$(RXFE_BUILD)/ooc-seed1 > $(RXFE_BUILD)/ooc-seed1.out 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory ooc-rxfe RXFE_SEED=2 RXFE_OOC=$(RXFE_BUILD)/ooc-seed2 > $(RXFE_BUILD)/ooc-seed2.out 2>&1; \
	wait $$first; \
	grep -h "timing_frontend netlist sha256" $(RXFE_BUILD)/ooc-seed1.out $(RXFE_BUILD)/ooc-seed2.out | sort -u; \
	$(PYTHON) tb/rx_frontend/ooc_floor.py 1=$(RXFE_BUILD)/ooc-seed1/timing_frontend-1.log \
		2=$(RXFE_BUILD)/ooc-seed2/timing_frontend-2.log

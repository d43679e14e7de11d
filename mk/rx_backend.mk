# Receive back end RTL: lint, Verilator benches against the model, out-of-context runs outside CI

RXBE_BUILD := $(BUILD)/rxbe
RXBE_RTL := $(sort $(wildcard rtl/rx/frame_sync*.v rtl/rx/freq_est*.v rtl/rx/acquisition*.v \
	rtl/rx/stream_rot*.v rtl/rx/carrier*.v rtl/rx/demap*.v rtl/rx/rx_backend.v))
RXBE_MEM := $(wildcard rtl/rx/*.mem)
RXBE_VERILATOR := verilator --default-language 1364-2005 rtl/rx/lint.vlt
RXBE_LINT_TOPS := carrier stream_rot frame_sync freq_est acquisition rx_backend

.PHONY: lint-rxbe test-rxbe
lint-rxbe:
	@test -n "$(RXBE_RTL)" || { echo "lint-rxbe: 0 passed, 1 failed (no RTL in rtl/rx)"; exit 1; }
	@passed=0; failed=0; \
	for top in $(RXBE_LINT_TOPS); do \
		if $(RXBE_VERILATOR) --lint-only -Wall --top-module $$top $(RXBE_RTL) >/dev/null 2>&1; then \
			passed=$$((passed + 1)); else echo "lint-rxbe: verilator fails on $$top"; failed=$$((failed + 1)); fi; \
		if yosys -q -p "read_verilog $(RXBE_RTL); hierarchy -check -top $$top; proc; check -assert" >/dev/null; then \
			passed=$$((passed + 1)); else echo "lint-rxbe: yosys fails on $$top"; failed=$$((failed + 1)); fi; \
	done; \
	echo "lint-rxbe: $$passed passed, $$failed failed"; test $$failed -eq 0

# One Verilator model per bench; a bench top is an RTL module or a wrapper of the same name in tb/rx_backend
RXBE_TB_CXXFLAGS := -std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tb/rx_backend
RXBE_BENCHES := carrier_pair stream_rot frame_sync freq_est rx_backend
# the closed-loop bench reads the carriers' outputs inside the top
RXBE_FLAGS_rx_backend := --public-flat-rw

$(RXBE_BUILD)/%/bench: $(RXBE_RTL) $(RXBE_MEM) $(wildcard tb/rx_backend/*.v) tb/rx_backend/%_tb.cpp \
		tb/rx_backend/bench.h tb/rx_backend/acq_reference.h $(wildcard model/include/bedrock/*.h) $(BUILD)/model/libbedrock.a mk/rx_backend.mk
	@mkdir -p $(dir $@)
	$(RXBE_VERILATOR) --cc --exe --build -j 2 --quiet-build --top-module $* --x-assign unique --x-initial unique $(RXBE_FLAGS_$*) \
		-Mdir $(RXBE_BUILD)/$* -o bench \
		-CFLAGS "$(RXBE_TB_CXXFLAGS)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
		$(RXBE_RTL) $(wildcard tb/rx_backend/$*.v) $(CURDIR)/tb/rx_backend/$*_tb.cpp \
		$(abspath $(BUILD)/model/libbedrock.a)

test-rxbe: $(foreach b,$(RXBE_BENCHES),$(RXBE_BUILD)/$(b)/bench)
	@fail=0; for b in $(RXBE_BENCHES); do $(RXBE_BUILD)/$$b/bench || fail=1; done; \
	tb/rx_backend/selfcheck.sh $(RXBE_BUILD) || fail=1; exit $$fail

TEST_TARGETS += lint-rxbe test-rxbe

# Out-of-context place and route, outside CI: make ooc-rxbe [RXBE_SEED=n] [RXBE_PLACER=heap|static] [RXBE_OOC_TOPS="..."]
RXBE_OOC := $(RXBE_BUILD)/ooc
RXBE_SEED ?= 1
RXBE_PLACER ?= heap
RXBE_OOC_TOPS ?= frame_sync freq_est carrier stream_rot acquisition rx_backend
# each design reads only its own files, so that its netlist does not change with the others
RXBE_OOC_FILES_frame_sync := rtl/rx/frame_sync.v rtl/rx/frame_sync_correlator.v
RXBE_OOC_FILES_freq_est := rtl/rx/freq_est.v rtl/rx/freq_est_cordic.v
RXBE_OOC_FILES_carrier := rtl/rx/carrier.v
RXBE_OOC_FILES_stream_rot := rtl/rx/stream_rot.v
RXBE_OOC_FILES_acquisition := rtl/rx/acquisition.v
RXBE_OOC_FILES_rx_backend := $(RXBE_RTL)

$(RXBE_OOC)/%.json: $(RXBE_RTL) $(RXBE_MEM)
	@mkdir -p $(RXBE_OOC)
	yosys -q -l $(RXBE_OOC)/$*.synth.log -p "read_verilog $(RXBE_OOC_FILES_$*); synth_ecp5 -top $* -json $@"

.PHONY: ooc-rxbe
ooc-rxbe: $(foreach design,$(RXBE_OOC_TOPS),$(RXBE_OOC)/$(design).json)
	@status=0; for design in $(RXBE_OOC_TOPS); do \
		echo "$$design netlist sha256 $$(sha256sum $(RXBE_OOC)/$$design.json | cut -c1-64)"; \
		run=$(RXBE_OOC)/$$design-$(RXBE_PLACER)-$(RXBE_SEED); \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 166 --seed $(RXBE_SEED) \
			--placer $(RXBE_PLACER) --json $(RXBE_OOC)/$$design.json --report $$run.json \
			--log $$run.log --quiet || status=1; \
		grep -E "Max frequency for clock" $$run.log | tail -1 || status=1; \
		grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_RAMW):" $$run.log; \
	done; exit $$status

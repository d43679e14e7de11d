# In-place checks: every unit inside bedrock_top against the model during a link run

INPLACE_BUILD := $(BUILD)/inplace-tb
INPLACE_SRC := $(sort $(wildcard tb/inplace/*.cpp))
# The board, the air and the transmit decode of the top-level testbench, compiled as they stand
INPLACE_BOARD := tb/top/bench.cpp tb/top/board.cpp tb/top/txcheck.cpp tb/top/rxprobe.cpp
INPLACE_DEPS := $(wildcard tb/inplace/*.h) tb/inplace/probes.vlt $(wildcard tb/top/*.h) tb/top/top_tb.v \
	$(wildcard tb/top/cells/*.v) $(wildcard sim/ecp5/*.v) $(wildcard rtl/*/*.v rtl/*/*.vh rtl/*/*.mem) \
	$(wildcard model/include/bedrock/*.h) mk/inplace.mk
INPLACE_RTL_DIRS := $(sort $(dir $(wildcard rtl/*/*.v)))
inplace_verilator = verilator --cc --exe --build --timing --vpi -j 2 --quiet-build --timescale 1ns/1fs \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module top_tb \
	$(addprefix -I,$(1)) -y sim/ecp5 -y tb/top/cells -y tb/host $(addprefix -y ,$(1)) \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tb/top -I$(CURDIR)/tb/inplace" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	tb/inplace/probes.vlt tb/top/top_tb.v $(abspath $(INPLACE_SRC) $(INPLACE_BOARD)) $(abspath $(MODEL_LIB))

$(INPLACE_BUILD)/obj/inplace_tb: $(INPLACE_SRC) $(INPLACE_BOARD) $(INPLACE_DEPS) $(MODEL_LIB)
	@mkdir -p $(INPLACE_BUILD)
	@test -f rtl/top/bedrock_top.v || { echo "test-inplace: rtl/top/bedrock_top.v missing"; exit 1; }
	$(call inplace_verilator,$(INPLACE_RTL_DIRS)) -Mdir $(INPLACE_BUILD)/obj -o inplace_tb > $(INPLACE_BUILD)/verilate.log 2>&1 || \
		{ tail -40 $(INPLACE_BUILD)/verilate.log; echo "test-inplace: 0 passed, 1 failed (build failed)"; exit 1; }

# The run prints one line per unit and the summed closing line, which the known-miss judge reads
define inplace_run
	@mkdir -p $(INPLACE_BUILD)/logs
	@$(INPLACE_BUILD)/obj/inplace_tb $(2) > $(INPLACE_BUILD)/logs/$(1).log 2>&1; echo $$? > $(INPLACE_BUILD)/logs/$(1).rc
	@grep -E "FAIL|NOT RUN|^ *unit " $(INPLACE_BUILD)/logs/$(1).log | head -60
	@grep -E "^test-inplace(-[a-z]+)?: ([0-9]+ passed|wall time)" $(INPLACE_BUILD)/logs/$(1).log || \
		echo "test-inplace: 0 passed, 1 failed (no closing line, exit $$(cat $(INPLACE_BUILD)/logs/$(1).rc))"
	@$(PYTHON) scripts/known_misses.py --suite $(3) --log $(INPLACE_BUILD)/logs/$(1).log \
		--rc "$$(cat $(INPLACE_BUILD)/logs/$(1).rc)"
endef

.PHONY: test-inplace test-inplace-long test-inplace-plants

test-inplace: $(INPLACE_BUILD)/obj/inplace_tb
	$(call inplace_run,quick,--quick,test-inplace)

# Longer traffic, more injected codewords and the whole snapshot window, outside CI
test-inplace-long: $(INPLACE_BUILD)/obj/inplace_tb
	$(call inplace_run,long,,test-inplace-long)

# A copy of the RTL with one line of the unmixer changed, whose outputs the replay must reject
INPLACE_PLANT_RTL := $(INPLACE_BUILD)/plant-rtl
INPLACE_PLANT_LINE := y1r <= round_output(y_re1);
$(INPLACE_BUILD)/plant/inplace_tb: $(INPLACE_SRC) $(INPLACE_BOARD) $(INPLACE_DEPS) $(MODEL_LIB)
	@rm -rf $(INPLACE_PLANT_RTL) && mkdir -p $(INPLACE_PLANT_RTL) $(INPLACE_BUILD)/plant
	@cp -r rtl $(INPLACE_PLANT_RTL)/
	@grep -qF '$(INPLACE_PLANT_LINE)' $(INPLACE_PLANT_RTL)/rtl/unmixer/unmixer.v || \
		{ echo "test-inplace-plants: 0 passed, 1 failed (the planted unmixer line is gone)"; exit 1; }
	@sed -i 's/$(INPLACE_PLANT_LINE)/y1r <= round_output(y_re1) ^ 16'"'"'d1;/' \
		$(INPLACE_PLANT_RTL)/rtl/unmixer/unmixer.v
	$(call inplace_verilator,$(patsubst rtl/%,$(INPLACE_PLANT_RTL)/rtl/%,$(INPLACE_RTL_DIRS))) \
		-Mdir $(INPLACE_BUILD)/plant -o inplace_tb > $(INPLACE_BUILD)/plant/verilate.log 2>&1 || \
		{ tail -40 $(INPLACE_BUILD)/plant/verilate.log; echo "test-inplace-plants: 0 passed, 1 failed (build failed)"; exit 1; }

# Every unit's model perturbed at once in one quick run, each unit's own check must fail, and the
# unmixer copy must fail the unmixer's
INPLACE_PLANTS := frontend fir framesync estimator rotator carrier controller bytes deinterleaver decoder \
	transmit ingress egress counters coefficients snapshot
test-inplace-plants: $(INPLACE_BUILD)/obj/inplace_tb $(INPLACE_BUILD)/plant/inplace_tb
	@mkdir -p $(INPLACE_BUILD)/logs
	@$(INPLACE_BUILD)/obj/inplace_tb --quick --plant all > $(INPLACE_BUILD)/logs/plants.log 2>&1; \
	$(INPLACE_BUILD)/plant/inplace_tb --quick > $(INPLACE_BUILD)/logs/plant-unmixer.log 2>&1; \
	pass=0; fail=0; for p in $(INPLACE_PLANTS); do \
		if grep -q "^ *unit $$p: [0-9]* passed, [1-9][0-9]* failed" $(INPLACE_BUILD)/logs/plants.log; then \
			pass=$$((pass + 1)); \
		else echo "  planted $$p: its check did not fail"; fail=$$((fail + 1)); fi; done; \
	if grep -q "^ *unit unmixer: [0-9]* passed, [1-9][0-9]* failed" $(INPLACE_BUILD)/logs/plant-unmixer.log; then \
		pass=$$((pass + 1)); \
	else echo "  unmixer copy with y1r off by one LSB: the replay did not fail"; fail=$$((fail + 1)); fi; \
	echo "test-inplace-plants: $$pass passed, $$fail failed"; test $$fail -eq 0

TEST_TARGETS += test-inplace

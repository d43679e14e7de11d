# Release: the full-size flow and the release checks, outside CI except the checks' self-test

RELEASE_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
RELEASE_BUILD := $(BUILD)/release-$(RELEASE_COMMIT)
RELEASE_TREE := $(RELEASE_BUILD)/tree
RELEASE_SEEDS := 1 2 3 4

.PHONY: release release-flow release-tree release-coverage release-smoke release-xcheck release-summary \
	test-release-selfcheck

# The checks measure the committed tree, exported apart from any edits in the checkout
release-tree:
	@test -n "$(RELEASE_COMMIT)" || { echo "release: not a git checkout"; exit 1; }
	@git diff --quiet HEAD -- rtl tb flow sim || echo "release: edits in the checkout are not measured, only commit $(RELEASE_COMMIT)"
	@rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE)
	@git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE)
	@echo "release: commit $(RELEASE_COMMIT) in $(RELEASE_TREE)"

release-coverage: release-tree
	@mkdir -p $(RELEASE_BUILD)
	@set -o pipefail; scripts/release/coverage.sh $(RELEASE_TREE) $(RELEASE_BUILD)/coverage | tee $(RELEASE_BUILD)/coverage.txt

# A netlist of the flow can stand in for the check's own synthesis: RELEASE_NETLIST=build/top/bedrock_top.json
RELEASE_NETLIST ?=
release-smoke: release-tree
	@mkdir -p $(RELEASE_BUILD)
	@set -o pipefail; scripts/release/smoke.sh $(RELEASE_TREE) $(RELEASE_BUILD)/smoke $(RELEASE_NETLIST) | \
		tee $(RELEASE_BUILD)/smoke.txt

release-xcheck: release-tree
	@mkdir -p $(RELEASE_BUILD)
	@set -o pipefail; scripts/release/xcheck.sh $(RELEASE_TREE) $(RELEASE_BUILD)/xcheck | tee $(RELEASE_BUILD)/xcheck.txt

# Synthesis and four seeds side by side, each with its report, placement picture and bitstream
release-flow:
	@mkdir -p $(RELEASE_BUILD)
	@set -o pipefail; flow/pnr.sh $(RELEASE_SEEDS) 2>&1 | tee $(RELEASE_BUILD)/flow.txt

# The checks run after the flow even when a seed fails, and the summary gives every verdict
release:
	@mkdir -p $(RELEASE_BUILD)
	@$(MAKE) --no-print-directory release-flow; echo $$? > $(RELEASE_BUILD)/flow.rc
	@$(MAKE) --no-print-directory release-coverage; echo $$? > $(RELEASE_BUILD)/coverage.rc
	@$(MAKE) --no-print-directory release-smoke RELEASE_NETLIST=$(BUILD)/top/bedrock_top.json; \
		echo $$? > $(RELEASE_BUILD)/smoke.rc
	@$(MAKE) --no-print-directory release-xcheck; echo $$? > $(RELEASE_BUILD)/xcheck.rc
	@$(MAKE) --no-print-directory release-summary

release-summary:
	@$(PYTHON) scripts/release/summary.py --build $(RELEASE_BUILD) --commit $(RELEASE_COMMIT) \
		--seeds $(RELEASE_SEEDS) --flow-dir $(BUILD)/top --committed-seed $$(cat flow/seed)

# Each check's judge on bad inputs, a few seconds
test-release-selfcheck:
	@$(PYTHON) scripts/release/selftest.py

TEST_TARGETS += test-release-selfcheck

# SIMULATION CHECKS
# Logs go to build/checks. Each check has a bad input that it must refuse.
CHECKS := build/checks

.PHONY: checks check-xprop check-xprop-bad

checks: check-xprop check-xprop-bad

# FOUR-STATE RESET CHECK
check-xprop:
	scripts/check_xprop.sh good

# The slave's pending flag without its reset must leave the readies unknown.
check-xprop-bad:
	@mkdir -p $(CHECKS)
	@if scripts/check_xprop.sh bad > $(CHECKS)/xprop_bad.txt 2>&1; then \
	  echo "the four-state check passed an AXI slave without the reset of pending"; exit 1; \
	elif grep -q '^FAIL cycle .*: ready awready x' $(CHECKS)/xprop_bad.txt; then \
	  echo "the four-state check refused the AXI slave without the reset of pending as it must"; \
	else \
	  cat $(CHECKS)/xprop_bad.txt; echo "the four-state check failed for another reason"; exit 1; \
	fi

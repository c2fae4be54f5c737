# SIMULATION CHECKS
# Logs go to build/checks. Each check has a bad input that it must refuse.
CHECKS := build/checks

.PHONY: checks check-xprop check-xprop-bad check-xprop-netlist check-scan check-scan-sector check-scan-top check-scan-bad check-scan-sync-bad

checks: check-xprop check-xprop-bad check-xprop-netlist check-scan check-scan-bad check-scan-sync-bad

# FOUR-STATE RESET CHECK
check-xprop:
	scripts/check_xprop.sh good

# The same bench on the final netlists of the top and the partition.
check-xprop-netlist:
	scripts/check_xprop.sh netlist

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

# SCAN SHIFT AND CAPTURE
# Final netlists and chain lists of both levels; the top runs through the partition's netlist.
check-scan: check-scan-sector check-scan-top

check-scan-sector:
	scripts/check_scan.sh csv_sector good

check-scan-top:
	scripts/check_scan.sh csv_top good

# A partition chain list with positions 10 and 12 of chain 0 swapped must be refused.
check-scan-bad:
	@mkdir -p $(CHECKS)
	@if scripts/check_scan.sh csv_sector bad > $(CHECKS)/scan_bad.txt 2>&1; then \
	  echo "the scan check passed a chain list with two flops swapped"; exit 1; \
	elif grep -q '^FAIL chain 0 position 10 ' $(CHECKS)/scan_bad.txt && grep -q '^FAIL chain 0 position 12 ' $(CHECKS)/scan_bad.txt; then \
	  echo "the scan check refused the chain list with two flops swapped as it must"; \
	else \
	  cat $(CHECKS)/scan_bad.txt; echo "the scan check failed for another reason"; exit 1; \
	fi

# A top chain list with one synchronizer's second stage moved one place later must be refused.
check-scan-sync-bad:
	@mkdir -p $(CHECKS)
	@if scripts/check_scan.sh csv_top sync > $(CHECKS)/scan_sync_bad.txt 2>&1; then \
	  echo "the scan check passed a chain list with a synchronizer's stages apart"; exit 1; \
	elif grep -q 'the stages of synchronizer .* are not adjacent' $(CHECKS)/scan_sync_bad.txt; then \
	  echo "the scan check refused the chain list with a synchronizer's stages apart as it must"; \
	else \
	  cat $(CHECKS)/scan_sync_bad.txt; echo "the scan check failed for another reason"; exit 1; \
	fi

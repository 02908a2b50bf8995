# Steppings A1 and B1
# The symmetric-range change of release 1.2 on copies of stepping A and of stepping B. A copy holds the
# RTL, the reference model and the test cases, because the patch changes all three together.
A1_DIR := $(BUILD)/stepping_a1
B1_DIR := $(BUILD)/stepping_b1
A1_PATCH := eco/stepping_a1.patch
A1_SHARED = model/*.py $(shell find tests/cases -type f | sort)

.PHONY: stepping-a1-rtl stepping-b1-rtl symmetric-difference

stepping-a1-rtl: $(A1_DIR)/applied.patch
stepping-b1-rtl: $(B1_DIR)/applied.patch

$(A1_DIR)/stamps/rtl.sha256: FORCE
	$(call stamp,design.json $(RTL_FILES) $(A1_SHARED) $(A1_PATCH))

# No fuzz, as for stepping B
$(A1_DIR)/applied.patch: $(A1_DIR)/stamps/rtl.sha256
	rm -rf $(A1_DIR)/rtl $(A1_DIR)/model $(A1_DIR)/tests
	mkdir -p $(A1_DIR)/rtl $(A1_DIR)/model $(A1_DIR)/tests
	cp $(RTL_FILES) $(A1_DIR)/rtl/
	cp model/*.py $(A1_DIR)/model/
	cp -r tests/cases $(A1_DIR)/tests/
	patch -d $(A1_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(A1_PATCH)
	cp $(A1_PATCH) $@

$(B1_DIR)/stamps/rtl.sha256: $(B_DIR)/applied.patch FORCE
	$(call stamp,$(B_DIR)/rtl/*.sv $(A1_SHARED) $(A1_PATCH))

$(B1_DIR)/applied.patch: $(B1_DIR)/stamps/rtl.sha256
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/model $(B1_DIR)/tests
	mkdir -p $(B1_DIR)/rtl $(B1_DIR)/model $(B1_DIR)/tests
	cp $(B_DIR)/rtl/*.sv $(B1_DIR)/rtl/
	cp model/*.py $(B1_DIR)/model/
	cp -r tests/cases $(B1_DIR)/tests/
	patch -d $(B1_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(A1_PATCH)
	cp $(A1_PATCH) $@

# Stepping A's expected words against A1's, and B's against B1's
symmetric-difference: $(A1_DIR)/applied.patch $(B1_DIR)/applied.patch
	python3 -B scripts/symmetric_difference.py tests/cases $(A1_DIR) $(B1_DIR)

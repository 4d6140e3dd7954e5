# B0 stepping: both metal-only changes as patches over the frozen RTL, and their benches

B0_OUT = $(abspath $(BUILD))/b0
B0_PATCHES ?= eco/b0_lane.patch eco/b0_top.patch

.PHONY: b0-src b0-bench b0-bench-ctx_top b0-bench-ctx_lane

# the committed tree with both patches, which must apply exactly
b0-src:
	rm -rf $(B0_OUT)/src && mkdir -p $(B0_OUT)/src
	git archive $(REV) rtl tb tests design.json designs signoff doc | tar -x -C $(B0_OUT)/src
	for patch in $(B0_PATCHES); do \
	  git show $(REV):$$patch > $(B0_OUT)/$$(basename $$patch) || exit 1; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(B0_OUT)/src < $(B0_OUT)/$$(basename $$patch) || exit 1; \
	done
	! find $(B0_OUT)/src -name '*.rej' | grep .

# the patched benches through the sign-off command, a folder per level
b0-bench: b0-bench-ctx_top b0-bench-ctx_lane

b0-bench-ctx_top b0-bench-ctx_lane: b0-bench-%: b0-src
	cd $(B0_OUT)/src && signoff run signoff/$*.toml --only bench --out $(B0_OUT)/signoff/$*

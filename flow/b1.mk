# B1 FUNCTIONAL ECO
# B1 changes two counters of the frozen RTL by patches in eco/b1, applied to a copy of the
# RTL and the testbench, so that the frozen sources still rebuild A0, B0 and C0. A patch that
# does not apply exactly stops the target. See doc/eco.rst.
B1_DIR      = build/b1
B1_SRC      = $(B1_DIR)/src
B1_PATCHES  = $(sort $(wildcard eco/b1/*.patch))

.PHONY: b1-sources b1-sources-bad b1-apply
b1-sources: $(B1_SRC)/ready

$(B1_SRC)/ready: $(B1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f)
	$(MAKE) --no-print-directory b1-apply APPLY_DIR=$(B1_SRC) APPLY_PATCHES="$(B1_PATCHES)"
	touch $@

b1-apply:
	rm -rf $(APPLY_DIR) && mkdir -p $(APPLY_DIR)
	cp -r rtl tb $(APPLY_DIR)/
	for file in $(APPLY_PATCHES); do \
	  patch -d $(APPLY_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$file || exit 1; \
	done

# The bad input is the RTL patch with one context line changed, as after an edit of the frozen
# RTL that the patch does not follow.
b1-sources-bad:
	@mkdir -p $(B1_DIR)
	sed '0,/^ .*assign events/s//  assign events_changed/' eco/b1/rtl.patch > $(B1_DIR)/stale.patch
	$(call expect_failure,$(B1_DIR)/sources_bad.log,FAILED,\
	  $(MAKE) --no-print-directory b1-apply APPLY_DIR=$(B1_DIR)/bad APPLY_PATCHES=$(B1_DIR)/stale.patch)

# Release 1.6 (150 MHz) is a patch applied after those of releases 1.2, 1.4 and 1.5 and the crossing mends
# to a copy of the released RTL, testbench and cases.
FAST := $(BUILD)/eco/fast
FAST_SRC := $(FAST)/src
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))

.PHONY: fast-source
fast-source: $(FAST_SRC)/patched.sha1

$(FAST)/source.sha1: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES) $(DISCARD_PATCHES) $(MBIST_PATCHES) $(CROSSING_PATCHES) $(FAST_PATCHES),)

$(FAST_SRC)/patched.sha1: $(FAST)/source.sha1
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)/tests
	cp -r rtl tb $(FAST_SRC)/
	cp -r tests/cases $(FAST_SRC)/tests/
	for patch in $(ECO_PATCHES) $(DISCARD_PATCHES) $(MBIST_PATCHES) $(CROSSING_PATCHES) $(FAST_PATCHES); do \
	  patch -s -p1 -d $(FAST_SRC) --no-backup-if-mismatch -r - < $$patch; done
	cp $< $@

# Mends of the delivered tops' crossing and feeder, a patch applied after those of releases 1.2, 1.4 and 1.5
# to a copy of the released RTL, testbench and cases.
CROSSING := $(BUILD)/eco/crossing
CROSSING_SRC := $(CROSSING)/src
CROSSING_PATCHES := $(sort $(wildcard eco/crossing/*.patch))

.PHONY: crossing-source
crossing-source: $(CROSSING_SRC)/patched.sha1

$(CROSSING)/source.sha1: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES) $(DISCARD_PATCHES) $(MBIST_PATCHES) $(CROSSING_PATCHES),)

$(CROSSING_SRC)/patched.sha1: $(CROSSING)/source.sha1
	rm -rf $(CROSSING_SRC)
	mkdir -p $(CROSSING_SRC)/tests
	cp -r rtl tb $(CROSSING_SRC)/
	cp -r tests/cases $(CROSSING_SRC)/tests/
	for patch in $(ECO_PATCHES) $(DISCARD_PATCHES) $(MBIST_PATCHES) $(CROSSING_PATCHES); do \
	  patch -s -p1 -d $(CROSSING_SRC) --no-backup-if-mismatch -r - < $$patch; done
	cp $< $@

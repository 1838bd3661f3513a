# Release 1.4 (discard interrupt) is a patch applied after release 1.2's to a copy of the released RTL,
# testbench and cases.
DISCARD := $(BUILD)/eco/discard_irq
DISCARD_SRC := $(DISCARD)/src
DISCARD_PATCHES := $(sort $(wildcard eco/discard_irq/*.patch))

.PHONY: discard-source
discard-source: $(DISCARD_SRC)/patched.sha1

$(DISCARD)/source.sha1: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES) $(DISCARD_PATCHES),)

$(DISCARD_SRC)/patched.sha1: $(DISCARD)/source.sha1
	rm -rf $(DISCARD_SRC)
	mkdir -p $(DISCARD_SRC)/tests
	cp -r rtl tb $(DISCARD_SRC)/
	cp -r tests/cases $(DISCARD_SRC)/tests/
	for patch in $(ECO_PATCHES) $(DISCARD_PATCHES); do \
	  patch -s -p1 -d $(DISCARD_SRC) --no-backup-if-mismatch -r - < $$patch; done
	cp $< $@

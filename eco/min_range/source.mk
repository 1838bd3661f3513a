# Release 1.2 (minimum-range gate) is a patch on a copy of the released RTL, testbench and cases, so the
# released files still build release 1.1.
ECO := $(BUILD)/eco/min_range
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/min_range/*.patch))
ECO_BASE_FILES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv tb/runs.txt tests/cases/*))

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched.sha1

$(ECO)/source.sha1: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/patched.sha1: $(ECO)/source.sha1
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch -r - < $$patch; done
	cp $< $@

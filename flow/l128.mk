# DERIVATIVE SCD_L128
# The 128-lane derivative: release 1.3's sources with the derivative's own patches applied after that release's.
L128_BUILD := build/l128
L128_SRC := $(L128_BUILD)/src
L128_PATCHES := $(MECO_PATCHES) $(wildcard l128/rtl.patch l128/bench.patch)

ifneq ($(FLOW_BUILD),$(L128_BUILD))

.PHONY: l128-src

l128-src: $(L128_SRC)/applied.stamp

# PATCHED SOURCES
$(L128_BUILD)/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(CONSTRAINTS) $(L128_PATCHES))

$(L128_SRC)/applied.stamp: $(L128_BUILD)/src.stamp
	rm -rf $(L128_SRC)
	mkdir -p $(L128_SRC)
	cp -r rtl tb models constraints $(L128_SRC)/
	for patch in $(L128_PATCHES); do patch -s -p1 -d $(L128_SRC) --no-backup-if-mismatch < $$patch; done
	cp $< $@

endif

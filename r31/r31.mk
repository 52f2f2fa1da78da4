# RELEASES 3.1 AND 3.2
# The mends of the frame-type and record path. Release 3.1: no flash follows a flash, and the records of the last
# frames leave when the stream ends. Release 3.2: a stream end closes the open mini-GOP also when the ring has no
# room for the last record. Their patches apply after those of each block they mend, 3.1's before 3.2's: release
# 1.3's sources with them are the reference tree at 64 lanes without the memory gates, and flow/l128.mk and
# lp/lp_src.mk apply them to scd_l128 and scd_lp.
R31_BUILD := build/r31
R31_SRC := $(R31_BUILD)/src
R31_PATCHES := $(wildcard r31/rtl.patch r31/bench.patch)
R32_PATCHES := $(wildcard r32/rtl.patch r32/bench.patch)
MEND_PATCHES := $(R31_PATCHES) $(R32_PATCHES)
R31_RTL = $(addprefix $(R31_SRC)/,$(RTL_FILES))

.PHONY: r31-src

r31-src: $(R31_SRC)/applied.stamp

$(R31_BUILD)/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(CONSTRAINTS) $(MECO_PATCHES) $(MEND_PATCHES))

$(R31_SRC)/applied.stamp: $(R31_BUILD)/src.stamp
	rm -rf $(R31_SRC)
	mkdir -p $(R31_SRC)
	cp -r rtl tb models constraints $(R31_SRC)/
	for patch in $(MECO_PATCHES) $(MEND_PATCHES); do patch -s -p1 -d $(R31_SRC) --no-backup-if-mismatch < $$patch; done
	cp $< $@

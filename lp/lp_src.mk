# RESPIN SCD_LP
# Release 1.3's sources with the respin's own patch applied after that release's, and the respin's own bench
# files beside the locked bench.
LP_BUILD ?= build/lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(MECO_PATCHES) $(wildcard lp/rtl.patch) $(MEND_PATCHES)
LP_ADDED := $(if $(wildcard lp/rtl.patch),$(shell sed -n 's|^+++ [^/]*/\(rtl/[^[:space:]]*\.sv\).*|\1|p' lp/rtl.patch))
LP_RTL ?= $(addprefix $(LP_SRC)/,$(sort $(RTL_FILES) $(LP_ADDED)))
LP_BENCH_OWN := $(sort $(wildcard lp/tb/*.sv))

ifneq ($(FLOW_BUILD),$(LP_BUILD))

.PHONY: lp-src

lp-src: $(LP_SRC)/applied.stamp

$(LP_BUILD)/src.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv models/*.sv)) $(CONSTRAINTS) $(LP_PATCHES) $(LP_BENCH_OWN))

$(LP_SRC)/applied.stamp: $(LP_BUILD)/src.stamp
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb models constraints $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) --no-backup-if-mismatch < $$patch; done
	$(if $(LP_BENCH_OWN),cp $(LP_BENCH_OWN) $(LP_SRC)/tb/)
	cp $< $@

endif

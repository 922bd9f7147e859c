# Product selection

# PRODUCT picks the block that make builds. foremast_gmf is the eight-bank
# block of releases 1.2 to 1.4, built from rtl/ as it stands.
# foremast_gmf_n4 is the four-bank derivative: the same RTL with the
# changes of eco/ (revision 2 of the register file and the port registers
# cleared as rst rises), taken from the patched copy, and elaborated with
# the defines below.
PRODUCT ?= foremast_gmf

# Patched copy of the RTL, bench and models
REVISION2 := $(BUILD)/foremast_gmf_eco
ECO_SOURCE := $(REVISION2)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/reset_rtl.patch eco/reset_bench.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f sim/models/*.v sim/models/*.sv))

.PHONY: eco-source derivative-source
eco-source: $(ECO_SOURCE)/applied
derivative-source: $(ECO_SOURCE)/applied

$(REVISION2)/stamps/source: FORCE $(ECO_PATCHES) $(ECO_COPIED)
	@$(call flow_stamp,$@,patch -p1,$(filter-out FORCE,$^))

$(ECO_SOURCE)/applied: $(REVISION2)/stamps/source
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# The copied files come with the patched copy
$(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)): $(ECO_SOURCE)/applied ;

# Levels, sources and defines of each product
ifeq ($(PRODUCT),foremast_gmf)
BANK_LEVEL := gmf_bank
TOP_LEVEL := foremast_gmf
PRODUCT_SOURCE :=
PRODUCT_APPLIED :=
PRODUCT_DEFINES :=
else ifeq ($(PRODUCT),foremast_gmf_n4)
BANK_LEVEL := gmf_bank_n4
TOP_LEVEL := foremast_gmf_n4
PRODUCT_SOURCE := $(ECO_SOURCE)/
PRODUCT_APPLIED := $(ECO_SOURCE)/applied
PRODUCT_DEFINES := GMF_N4=1
else
$(error PRODUCT is foremast_gmf or foremast_gmf_n4, not $(PRODUCT))
endif

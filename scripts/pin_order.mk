# Pin order files

# The release keeps each level's pin order in doc/pins, and the floorplan
# check holds the partition's pins to its copy there.
PIN_ORDER_STAGE ?= 6_final
PIN_ORDER_LEVELS := $(BANK_LEVEL) $(TOP_LEVEL)

# Write a level's pin order from its layout
# The layout is read as the flow left it and never rebuilt, so a missing
# one fails.
pin-order-%:
	@test -f $(BUILD)/$*/$(PIN_ORDER_STAGE).def || { echo "pin order: FAIL  no layout $(BUILD)/$*/$(PIN_ORDER_STAGE).def"; exit 1; }
	@$(call flow_env,$*) PIN_ORDER_STAGE=$(PIN_ORDER_STAGE) PIN_ORDER_LAYOUT=$(BUILD)/$*/$(PIN_ORDER_STAGE).def \
	  PIN_ORDER_FILE=$(BUILD)/$*/pin_order.txt openroad -no_splash -exit scripts/pin_order.tcl 2>&1 \
	  | grep '^pin order:' ; exit $${PIPESTATUS[0]}

# Copy both levels' pin order into the release
.PHONY: pin-order-release
pin-order-release: $(foreach level,$(PIN_ORDER_LEVELS),pin-order-$(level))
	@mkdir -p doc/pins
	@for level in $(PIN_ORDER_LEVELS); do \
	  cp $(BUILD)/$$level/pin_order.txt doc/pins/$${level}_pins.txt && \
	  echo "pin order: doc/pins/$${level}_pins.txt from $(BUILD)/$$level/$(PIN_ORDER_STAGE).def" || exit 1; \
	done

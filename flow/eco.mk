# ============================================================================
# eco.mk : the ACQUIRE change as an ECO on the routed 1.0 bank
# ============================================================================
# The 1.0 sources stay as they are. The patches in eco/ are applied to a copy
# of rtl/, model/ and tb/ in the build folder, and the ECO bank is made from
# the routed 1.0 bank database by flow/bank/eco.tcl.

ECO_DIR      ?= $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   = $(sort $(wildcard rtl/*/*.sv model/*.sv model/cells/*.v tb/*.sv tb/*/*.sv))

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(ECO_DIR)/src.stamp: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched bank
# ----------------------------------------------------------------------------
# The same script and settings as the 1.0 bank, on the patched copy. Its
# netlist is what the ECO bank is proved against.
ECO_BANK_DIR     ?= $(BUILD)/svc_bank_eco
ECO_BANK_RTL     := $(addprefix $(ECO_SRC)/,$(BANK_RTL))
ECO_BANK_NETLIST := $(ECO_BANK_DIR)/synth/$(BANK).v

.PHONY: synth-bank-eco
synth-bank-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory BANK_DIR=$(ECO_BANK_DIR) BANK_RTL="$(ECO_BANK_RTL)" synth-bank

# trial synthesis of one unit for its cell count: module $(1), files $(2), black boxes $(3),
# constraints $(4), into BUILD/trial/$(1); prints the unit's cells, registers and area
define run_trial_synthesis
	rm -rf $(BUILD)/trial/$(1)
	mkdir -p $(BUILD)/trial/$(1)
	TOP=$(1) RTL="$(2)" SDC=$(4) OUT=$(BUILD)/trial/$(1) THREADS=$(THREADS) BLACKBOXES="$(3)" \
	  BUILD_DIR=$(BUILD)/trial/$(1) gatesyn tools/synth.tcl \
	  > $(BUILD)/trial/$(1)/log 2>&1 || { tail -30 $(BUILD)/trial/$(1)/log; exit 1; }
	awk '/^cells /{c=$$2} /^registers /{r=$$2} /^area /{a=$$2} \
	  END {if (c == "" || r == "" || a == "") exit 1; print "$(1):", c, "cells,", r, "registers, area", a}' \
	  $(BUILD)/trial/$(1)/results.rpt
endef

# Release 1.2 is a metal-only ECO on the release 1.1 top. rtl/, model/, tb/ and the flow of release 1.1
# stay as they are, so that make rebuilds release 1.1's database; the change stands as patches in
# eco/r1_2, which are applied to copies of those folders in build/dfe_top_r1_2/source.
R12_BUILD := $(BUILD)/dfe_top_r1_2
R12_PATCHES := eco/r1_2/rtl.patch eco/r1_2/model.patch eco/r1_2/tb.patch
R12_SOURCE := $(R12_BUILD)/source
dfe_top_r1_2_TOP := dfe_top
dfe_top_r1_2_CLOCK := clk_dsp pclk
dfe_top_r1_2_RTL := $(patsubst rtl/%,$(R12_SOURCE)/rtl/%,$(dfe_top_RTL))
dfe_top_r1_2_SDC := $(dfe_top_SDC)
dfe_top_r1_2_SIGNOFF := signoff/dfe_top_r1_2.toml

# patched copies of the RTL, the model and the testbench
$(R12_SOURCE)/inputs.sha256: $(dfe_top_RTL) $(wildcard model/*.sv tb/*.sv tb/*.rst) $(R12_PATCHES) FORCE
	$(call stamp)
$(R12_SOURCE)/outputs.sha256: $(R12_SOURCE)/inputs.sha256
	rm -rf $(R12_SOURCE)/rtl $(R12_SOURCE)/model $(R12_SOURCE)/tb
	cp -r rtl model tb $(R12_SOURCE)/
	for file in $(R12_PATCHES); do patch -d $(R12_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file; done
	cd $(R12_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)
$(dfe_top_r1_2_RTL) $(R12_SOURCE)/model/dfe_model.sv $(R12_SOURCE)/tb/dfe_tb.sv &: $(R12_SOURCE)/outputs.sha256 ;

# synthesis of the patched RTL, with the views of release 1.1's own synthesis, so that the two
# netlists differ by the RTL change alone
$(R12_BUILD)/synth/inputs.sha256: $(R12_SOURCE)/outputs.sha256 $(dfe_top_SDC) $(TOP_BUILD)/base_views/outputs.sha256 \
  flow/common.tcl tools/synth.tcl FORCE
	$(call stamp)
$(R12_BUILD)/synth/outputs.sha256: private export BLACKBOXES := dfe_tile
$(R12_BUILD)/synth/outputs.sha256: private export MACRO_LIBS := $(SRAM_LIB) $(TOP_BUILD)/base_views/dfe_tile_slow.lib
$(R12_BUILD)/synth/outputs.sha256: private export MACRO_LEFS := $(SRAM_LEF)
$(R12_BUILD)/synth/outputs.sha256: $(R12_BUILD)/synth/inputs.sha256
	$(call run_synthesis,dfe_top_r1_2,synth)
	sha256sum $(R12_BUILD)/synth/dfe_top.v > $@

# the logic patch between release 1.1's synthesized netlist and the patched one
$(R12_BUILD)/logic/inputs.sha256: $(R12_BUILD)/synth/outputs.sha256 $(TOP_BUILD)/synth/outputs.sha256 $(TOP_BUILD)/eco_synth/outputs.sha256 \
  $(TOP_BUILD)/views/outputs.sha256 flow/common.tcl flow/dfe_top/libraries.tcl flow/dfe_top_r1_2/logic.tcl \
  $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top_r1_2,logic))
$(R12_BUILD)/logic/outputs.sha256: $(R12_BUILD)/logic/inputs.sha256
	$(call run_layout,dfe_top_r1_2,logic)
	sha256sum $(R12_BUILD)/logic/patch.tcl > $@

.PHONY: source-dfe_top_r1_2 synth-dfe_top_r1_2 logic-dfe_top_r1_2
source-dfe_top_r1_2: $(R12_SOURCE)/outputs.sha256
synth-dfe_top_r1_2: $(R12_BUILD)/synth/outputs.sha256
logic-dfe_top_r1_2: $(R12_BUILD)/logic/outputs.sha256

# the logic patch on spare cells: pins moved, wires of the changed nets taken up
$(R12_BUILD)/eco/inputs.sha256: $(R12_BUILD)/logic/outputs.sha256 $(TOP_BUILD)/patch/outputs.sha256 doc/spares/dfe_top.txt \
  flow/common.tcl flow/dfe_top/libraries.tcl flow/dfe_top_r1_2/setup.tcl flow/dfe_top_r1_2/eco.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top_r1_2,eco))
$(R12_BUILD)/eco/outputs.sha256: $(R12_BUILD)/eco/inputs.sha256
	$(call run_layout,dfe_top_r1_2,eco)
	sha256sum $(R12_BUILD)/eco/dfe_top.def $(R12_BUILD)/eco/rerouted.txt > $@
.PHONY: eco-dfe_top_r1_2
eco-dfe_top_r1_2: $(R12_BUILD)/eco/outputs.sha256

# the changed nets routed in a scratch session that holds every other net's wires
$(R12_BUILD)/route/inputs.sha256: $(R12_BUILD)/eco/outputs.sha256 flow/common.tcl flow/dfe_top/libraries.tcl \
  flow/dfe_top_r1_2/setup.tcl flow/dfe_top_r1_2/route.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top_r1_2,route))
$(R12_BUILD)/route/outputs.sha256: $(R12_BUILD)/route/inputs.sha256
	$(call run_layout,dfe_top_r1_2,route)
	sha256sum $(R12_BUILD)/route/dfe_top.def > $@
.PHONY: route-dfe_top_r1_2
route-dfe_top_r1_2: $(R12_BUILD)/route/outputs.sha256

# the patched DEF with the rerouted nets' wiring, extracted and timed, and held to a change in the
# metal layers by the stage's guards against release 1.1's top: no cell added, removed, moved or
# resized, the listed nets exactly those with other pins and other wires, no new flop or clock pin
# moved, no new driver of an output port or a clock net, no used cell outside the spare list, no
# change on a clock or ring net, one driver for every net with loads, no input left open, and the
# DEF's other sections unchanged
ECO_GUARDS = python3 scripts/eco_guards.py --spares doc/spares/dfe_top.txt --lef $(CHECK_LEFS)
$(R12_BUILD)/final/inputs.sha256: $(R12_BUILD)/route/outputs.sha256 $(dfe_top_SDC) flow/common.tcl flow/eco.tcl \
  flow/dfe_top/libraries.tcl flow/dfe_top/reports.tcl flow/dfe_top_r1_2/setup.tcl flow/dfe_top_r1_2/splice.py \
  scripts/eco_guards.py doc/spares/dfe_top.txt \
  flow/dfe_top_r1_2/final.tcl $(LAYOUT_TOOL_FILES) FORCE
	$(call stamp,$(call layout_settings,dfe_top_r1_2,final))
$(R12_BUILD)/final/outputs.sha256: $(R12_BUILD)/final/inputs.sha256
	python3 flow/dfe_top_r1_2/splice.py --patched $(R12_BUILD)/eco/dfe_top.def --routed $(R12_BUILD)/route/dfe_top.def \
	  --nets $(R12_BUILD)/eco/rerouted.txt --out $(R12_BUILD)/final/dfe_top.def
	$(call run_layout,dfe_top_r1_2,final)
	$(ECO_GUARDS) --start $(TOP_BUILD)/patch/dfe_top.def --final $(R12_BUILD)/final/dfe_top.def \
	  --rerouted $(R12_BUILD)/eco/rerouted.txt | tee $(R12_BUILD)/final/guards.log
	$(call top_outputs_r12,final)
top_outputs_r12 = sha256sum $(R12_BUILD)/$(1)/dfe_top.odb $(R12_BUILD)/$(1)/dfe_top.def > $@
.PHONY: final-dfe_top_r1_2
final-dfe_top_r1_2: $(R12_BUILD)/final/outputs.sha256

# GDS, merged as release 1.1's
$(R12_BUILD)/gds/inputs.sha256: $(R12_BUILD)/final/outputs.sha256 $(TILE_BUILD)/gds/outputs.sha256 \
  $(TOP_BUILD)/views/outputs.sha256 flow/dfe_top/gds.py flow/common.tcl FORCE
	$(call stamp,$(shell $(TOP_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'))
$(R12_BUILD)/gds/outputs.sha256: $(R12_BUILD)/gds/inputs.sha256
	$(TOP_PYTHON) flow/dfe_top/gds.py --def $(R12_BUILD)/final/dfe_top.def --top dfe_top \
	  --technology $(TOP_TECHNOLOGY) --lef $(CELL_LEFS) $(SRAM_LEF) $(TOP_BUILD)/views/dfe_tile.lef \
	  --cells $(TOP_CELL_GDS) --blocks $(TILE_BUILD)/gds/dfe_tile.gds --empty fakeram_256x64 \
	  --pin-datatype 251 --pin-copies 20 --out $(R12_BUILD)/gds/dfe_top.gds \
	  > $(R12_BUILD)/gds/log 2>&1 || { tail -30 $(R12_BUILD)/gds/log; exit 1; }
	grep -h '^gds:' $(R12_BUILD)/gds/log
	sha256sum $(R12_BUILD)/gds/dfe_top.gds > $@
.PHONY: gds-dfe_top_r1_2
gds-dfe_top_r1_2: $(R12_BUILD)/gds/outputs.sha256

# the spare cells that release 1.2 uses and leaves, listed from its layout in doc/spares, and the
# committed list held to the layout. Seen to fail: a committed list with one cell's state changed.
R12_SPARE_USE = python3 scripts/spare_use.py --level dfe_top --release 1.2 --spares doc/spares/dfe_top.txt \
  --def $(R12_BUILD)/final/dfe_top.def --source $(R12_BUILD)/final/dfe_top.def --lef $(CELL_LEFS)
.PHONY: spare-use-dfe_top_r1_2 check-spare-use-dfe_top_r1_2
spare-lists: spare-use-dfe_top_r1_2
spare-use-dfe_top_r1_2: $(R12_BUILD)/final/outputs.sha256 scripts/spare_use.py
	$(R12_SPARE_USE) --out doc/spares/dfe_top_r1_2.txt
check-spare-use-dfe_top_r1_2: $(R12_BUILD)/final/outputs.sha256 scripts/spare_use.py
	$(R12_SPARE_USE) --check doc/spares/dfe_top_r1_2.txt

# release 1.2's own checks: those of release 1.1 again, on its layout and its patched RTL, with their
# results in BUILD/checks_r1_2, then the spare use, the ECO stage's guards and the masks
R12_CHECKS := check-base-layout check-scan-dfe_tile check-scan-dfe_top check-four-state check-four-state-dfe_tile \
  check-slvt check-ir check-flat-timing check-flat-skew check-ring-budget check-spare-lists
.PHONY: checks-dfe_top_r1_2
checks-dfe_top_r1_2: $(R12_BUILD)/final/outputs.sha256 $(R12_SOURCE)/outputs.sha256
	$(MAKE) --no-print-directory CHECKS=$(BUILD)/checks_r1_2 TOP_CHECK_DIR=$(R12_BUILD)/final TOP_CHECK_STAGE=final \
	  FOUR_STATE_RTL="$(dfe_top_r1_2_RTL)" IR_TOP_REPORT=build/signoff/dfe_top_r1_2/report.json $(R12_CHECKS)
	$(MAKE) --no-print-directory check-spare-use-dfe_top_r1_2 check-eco-guards-faults check-masks
	echo "PASS checks-dfe_top_r1_2: the own checks of release 1.2"

# the top's part of make all for release 1.2
R12_TARGETS := gds-dfe_top_r1_2

# the stage's guards, each seen to fail: the unchanged top passes every guard, each planted fault fails the
# guards named after it and passes all others, and release 1.1 fails against release 1.0
ECO_GUARD_NAMES := cells routing flops drivers spares held connectivity sections
ECO_GUARD_FAULTS := moved:cells added:cells removed:cells resized:cells unlisted_reroute:routing \
  listed_held_reroute:routing spare_flop_used:flops added_flop:cells+flops clock_pin:flops+held \
  port_driver:drivers+connectivity clock_driver:drivers+held+connectivity unlisted_spare:spares spare_on_clock:held \
  spare_on_ring:held undriven_net:connectivity spare_input_open:connectivity via_changed:sections
.PHONY: check-eco-guards-faults
check-eco-guards-faults: $(TOP_BUILD)/patch/outputs.sha256 $(TOP_BUILD)/fill/outputs.sha256 doc/spares/dfe_top.txt \
  scripts/eco_guards.py
	mkdir -p $(CHECKS)/eco_guards
	: > $(CHECKS)/eco_guards/none.txt
	$(ECO_GUARDS) --start $(TOP_BUILD)/patch/dfe_top.def --final $(TOP_BUILD)/patch/dfe_top.def \
	  --rerouted $(CHECKS)/eco_guards/none.txt > $(CHECKS)/eco_guards/unchanged.log \
	  || { cat $(CHECKS)/eco_guards/unchanged.log; echo "FAIL check-eco-guards-faults: the unchanged top fails"; exit 1; }
	for guard in $(ECO_GUARD_NAMES); do \
	  grep -q "^PASS eco-guards: $$guard:" $(CHECKS)/eco_guards/unchanged.log \
	    || { cat $(CHECKS)/eco_guards/unchanged.log; echo "FAIL check-eco-guards-faults: no $$guard guard in the log"; exit 1; }; \
	done
	for pair in $(ECO_GUARD_FAULTS); do \
	  fault=$${pair%%:*}; expected=" $$(echo $${pair#*:} | tr + ' ') "; status=0; \
	  $(ECO_GUARDS) --start $(TOP_BUILD)/patch/dfe_top.def --final $(TOP_BUILD)/patch/dfe_top.def \
	    --rerouted $(CHECKS)/eco_guards/none.txt --fault $$fault > $(CHECKS)/eco_guards/$$fault.log || status=$$?; \
	  echo "fault $$fault: guards failed: $$(sed -n 's/^FAIL eco-guards: \([a-z]*\):.*/\1/p' $(CHECKS)/eco_guards/$$fault.log | xargs)"; \
	  test $$status = 1 || { cat $(CHECKS)/eco_guards/$$fault.log; echo "FAIL check-eco-guards-faults: fault $$fault exits with $$status"; exit 1; }; \
	  for guard in $(ECO_GUARD_NAMES); do \
	    case "$$expected" in *" $$guard "*) state=FAIL;; *) state=PASS;; esac; \
	    grep -q "^$$state eco-guards: $$guard:" $(CHECKS)/eco_guards/$$fault.log \
	      || { cat $(CHECKS)/eco_guards/$$fault.log; echo "FAIL check-eco-guards-faults: fault $$fault, the $$guard guard does not $$state"; exit 1; }; \
	  done; \
	done
	status=0; $(ECO_GUARDS) --start $(TOP_BUILD)/fill/dfe_top.def --final $(TOP_BUILD)/patch/dfe_top.def \
	  --rerouted $(CHECKS)/eco_guards/none.txt > $(CHECKS)/eco_guards/release_1_1.log || status=$$?; \
	test $$status = 1 && grep -q "^FAIL eco-guards: cells:" $(CHECKS)/eco_guards/release_1_1.log \
	  || { cat $(CHECKS)/eco_guards/release_1_1.log; echo "FAIL check-eco-guards-faults: release 1.1 passes against 1.0"; exit 1; }
	echo "PASS check-eco-guards-faults: the unchanged top passes all $(words $(ECO_GUARD_NAMES)) guards, $(words $(ECO_GUARD_FAULTS)) faults fail their own guards alone, and release 1.1 fails against 1.0"

# masks of release 1.2 against release 1.1, of which only M1 to M9 and V1 to V9 may differ, and at least one
# of them must; the pin copies on datatypes 16 (the tile's) and 20 are named after their layer. Seen to fail:
# one cell moved by a site, and release 1.1 against itself.
MASK_CHECK = $(TOP_PYTHON) scripts/check_masks.py --top dfe_top --pin-datatypes 16 20 --threads 4 --expect-rerouted \
  --before $(TOP_BUILD)/gds/dfe_top.gds --after $(R12_BUILD)/gds/dfe_top.gds
.PHONY: check-masks
check-masks: $(TOP_BUILD)/gds/outputs.sha256 $(R12_BUILD)/gds/outputs.sha256 scripts/check_masks.py
	mkdir -p $(CHECKS)
	$(MASK_CHECK) | tee $(CHECKS)/masks.log
	status=0; $(MASK_CHECK) --fault moved > $(CHECKS)/masks_moved.log || status=$$?; \
	test $$status = 1 && grep -q "below M1$$" $(CHECKS)/masks_moved.log \
	  || { cat $(CHECKS)/masks_moved.log; echo "FAIL check-masks: a cell moved by one site passes"; exit 1; }
	status=0; $(MASK_CHECK) --after $(TOP_BUILD)/gds/dfe_top.gds > $(CHECKS)/masks_same.log || status=$$?; \
	test $$status = 1 && grep -q "no metal or via layer differs" $(CHECKS)/masks_same.log \
	  || { cat $(CHECKS)/masks_same.log; echo "FAIL check-masks: release 1.1 against itself passes"; exit 1; }
	echo "PASS check-masks: a cell moved by one site and release 1.1 against itself fail"

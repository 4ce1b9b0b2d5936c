LEVEL ?= store_slice
BUILD := build/$(LEVEL)
SHELL := bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c

export LEVEL
export BUILD_DIR := $(BUILD)
export FILELIST := $(BUILD)/files.txt

OPENROAD := openroad -no_init -exit
STA := sta -no_init -no_splash -threads 4 -exit
YOSYS := yosys -q

.PHONY: all ci synth floorplan tapcell pdn scan place cts route_global route_detail eco finish gds views picture picture-final check-floorplan \
  ci-place ci-checks collector-sweep clean signoff bumps FORCE
all: place

# content stamps
# A stamp holds the checksum of one input and is rewritten only when that input's content changes, so a
# stage reruns on a real change and never on a date alone.
STAMPS := $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# sources and constraints
RTL := $(shell python3 flow/filelist.py $(LEVEL))

$(BUILD)/files.txt: FORCE
	@mkdir -p $(@D)
	@python3 flow/filelist.py $(LEVEL) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Until the constraints of a level are written, the flow runs on a scratch clock and port budget.
SDC_FILE := $(firstword $(wildcard constraints/$(LEVEL)/flow.sdc constraints/$(LEVEL)/func.sdc) $(BUILD)/scratch.sdc)
MODE_SDC := $(wildcard constraints/$(LEVEL)/func.sdc constraints/$(LEVEL)/shift.sdc constraints/$(LEVEL)/capture.sdc)
export SDC_FILE

$(BUILD)/scratch.sdc:
	@mkdir -p $(@D)
	printf '%s\n' \
	  '# written by make: scratch clock and port budget, until constraints/$(LEVEL)/flow.sdc exists' \
	  'create_clock -name clk -period 938 [get_ports clk]' \
	  'set_clock_uncertainty -setup 30 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 10 [get_clocks clk]' \
	  'set data_inputs [delete_from_list [all_inputs] [get_ports clk]]' \
	  'set_input_delay -clock clk 470 $$data_inputs' \
	  'set_output_delay -clock clk 470 [all_outputs]' \
	  'set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $$data_inputs' \
	  'set_load 2 [all_outputs]' > $@

SETTINGS := flow/$(LEVEL)/settings.tcl flow/libraries.tcl flow/technology.tcl

# views of the hardened partitions inside the level, as its settings name them
PARTITION_VIEWS := $(shell printf '%s\n' 'source flow/$(LEVEL)/settings.tcl' \
  'if {[info exists partition_views]} {dict for {name views} $$partition_views {puts [glob $$views/$$name.lef $$views/$${name}_*.lib]}}' | tclsh)

# stages
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(call stamp,flow/synth.tcl flow/synth_timing.tcl flow/report_paths.tcl $(SETTINGS) $(BUILD)/files.txt $(RTL) $(SDC_FILE))
	$(YOSYS) -l $(BUILD)/1_synth.log -c flow/synth.tcl > /dev/null
	$(STA) flow/synth_timing.tcl > $(BUILD)/1_synth_timing.log

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(call stamp,flow/floorplan.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl \
  flow/$(LEVEL)/outline.tcl $(PARTITION_VIEWS) $(SETTINGS) $(SDC_FILE) $(BUILD)/1_synth.v)
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1

tapcell: $(BUILD)/3_tapcell.odb
$(BUILD)/3_tapcell.odb: $(call stamp,flow/tapcell.tcl $(SETTINGS) $(BUILD)/2_floorplan.odb)
	$(OPENROAD) flow/tapcell.tcl > $(BUILD)/3_tapcell.log 2>&1

pdn: $(BUILD)/4_pdn.odb
$(BUILD)/4_pdn.odb: $(call stamp,flow/pdn.tcl $(wildcard flow/$(LEVEL)/grid.tcl) $(SETTINGS) $(BUILD)/3_tapcell.odb)
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/4_pdn.log 2>&1

scan: $(BUILD)/5_scan.odb
$(BUILD)/5_scan.odb: $(call stamp,flow/scan_replace.tcl $(SETTINGS) $(BUILD)/4_pdn.odb)
	$(OPENROAD) flow/scan_replace.tcl > $(BUILD)/5_scan.log 2>&1

place: $(BUILD)/6_place.odb
$(BUILD)/6_place.odb: $(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/report_paths.tcl $(SETTINGS) $(SDC_FILE) \
  $(PARTITION_VIEWS) $(BUILD)/5_scan.odb)
	$(OPENROAD) flow/place.tcl > $(BUILD)/6_place.log 2>&1

# Each mode is timed in a session of its own, because a session keeps the port budgets of the first SDC
# that it reads.
MODES := func shift capture
report_modes = for mode in $(MODES); do \
	  MODE=$$mode STAGE=$(1) PARASITICS=$(2) $(OPENROAD) flow/report_timing.tcl > $(BUILD)/$(1)_report_$$mode.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)_report_$$mode.log; exit 1; }; \
	done; \
	cat $(foreach mode,$(MODES),$(BUILD)/$(1)_timing_$(mode).txt)
TIMING := flow/corners.tcl flow/report_timing.tcl flow/report_paths.tcl flow/clock_groups.tcl flow/netlist_checks.tcl $(MODE_SDC) \
  constraints/shared.tcl constraints/$(LEVEL)/common.tcl

# The functional repair runs with the tree (at a level with partitions, only after the clock delay step),
# then each test mode, then the functional mode again to check that the test modes' hold buffers cost no setup.
cts: $(BUILD)/7_cts.odb
# The clock delay step takes each partition's mean clock arrival at SS and FF from beside its views.
PARTITION_CLOCKS := $(foreach corner,ss ff,$(patsubst %_$(corner).lib,%_$(corner)_clock.txt,$(filter %_$(corner).lib,$(PARTITION_VIEWS))))
$(BUILD)/7_cts.odb: $(call stamp,flow/cts.tcl flow/clock_delay.tcl flow/repair_setup.tcl flow/netlist_checks.tcl flow/repair_timing.tcl $(TIMING) \
  $(SETTINGS) $(PARTITION_VIEWS) $(PARTITION_CLOCKS) $(BUILD)/6_place.odb)
	$(OPENROAD) flow/cts.tcl > $(BUILD)/7_1_cts.log 2>&1
	MODE=func INPUT_DB=$(BUILD)/7_1_cts.odb OUTPUT_DB=$(BUILD)/7_1_func_delay.odb \
	  $(OPENROAD) flow/clock_delay.tcl > $(BUILD)/7_1_func_delay.log 2>&1
	MODE=shift INPUT_DB=$(BUILD)/7_1_func_delay.odb OUTPUT_DB=$(BUILD)/7_1_shift_delay.odb \
	  $(OPENROAD) flow/clock_delay.tcl > $(BUILD)/7_1_shift_delay.log 2>&1
	MODE=capture INPUT_DB=$(BUILD)/7_1_shift_delay.odb OUTPUT_DB=$(BUILD)/7_1_delay.odb \
	  $(OPENROAD) flow/clock_delay.tcl > $(BUILD)/7_1_capture_delay.log 2>&1
	MODE=shift INPUT_DB=$(BUILD)/7_1_delay.odb OUTPUT_DB=$(BUILD)/7_2_shift.odb \
	  $(OPENROAD) flow/repair_timing.tcl > $(BUILD)/7_2_shift.log 2>&1
	MODE=capture INPUT_DB=$(BUILD)/7_2_shift.odb OUTPUT_DB=$(BUILD)/7_3_capture.odb \
	  $(OPENROAD) flow/repair_timing.tcl > $(BUILD)/7_3_capture.log 2>&1
	MODE=func INPUT_DB=$(BUILD)/7_3_capture.odb OUTPUT_DB=$@ \
	  $(OPENROAD) flow/repair_timing.tcl > $(BUILD)/7_4_func.log 2>&1
	$(call report_modes,7_cts,placement)

route_global: $(BUILD)/8_route_global.odb
$(BUILD)/8_route_global.odb: $(call stamp,flow/route_global.tcl flow/repair_setup.tcl $(TIMING) $(SETTINGS) $(PARTITION_VIEWS) \
  $(BUILD)/7_cts.odb)
	$(OPENROAD) flow/route_global.tcl > $(BUILD)/8_route_global.log 2>&1
	$(call report_modes,8_route_global,global_routing)

route_detail: $(BUILD)/9_route_detail.odb
$(BUILD)/9_route_detail.odb: $(call stamp,flow/route_detail.tcl flow/route_fill.tcl $(SETTINGS) $(BUILD)/8_route_global.odb)
	$(OPENROAD) flow/route_detail.tcl > $(BUILD)/9_route_detail.log 2>&1

# The last misses after extraction are mended on the routed database. The top takes a second round, on the
# first one's routed result, whose repairs see the extracted wires of the first one's repeaters, and then a
# threshold-voltage trim that changes no wire.
ECO_DB := $(if $(filter register_store,$(LEVEL)),$(BUILD)/9_eco_flat.odb,$(BUILD)/9_eco.odb)
eco: $(ECO_DB)
$(BUILD)/9_eco.odb: $(call stamp,flow/eco.tcl flow/eco_edit.tcl flow/mode_hold.tcl flow/partitions.tcl flow/route_fill.tcl flow/eco_route.tcl flow/extract.tcl flow/netlist_checks.tcl flow/net_names.tcl $(TIMING) $(SETTINGS) \
  $(PARTITION_VIEWS) $(BUILD)/9_route_detail.odb)
	$(OPENROAD) flow/eco.tcl > $(BUILD)/9_eco.log 2>&1
$(BUILD)/9_eco_2.odb: $(call stamp,flow/eco.tcl flow/eco_edit.tcl flow/mode_hold.tcl flow/partitions.tcl flow/route_fill.tcl flow/eco_route.tcl flow/extract.tcl flow/netlist_checks.tcl flow/net_names.tcl $(TIMING) $(SETTINGS) \
  $(PARTITION_VIEWS) $(BUILD)/9_eco.odb)
	INPUT_DB=$(BUILD)/9_eco.odb OUTPUT_DB=$@ $(OPENROAD) flow/eco.tcl > $(BUILD)/9_eco_2.log 2>&1
$(BUILD)/9_eco_vt.odb: $(call stamp,flow/eco_vt.tcl flow/partitions.tcl flow/extract.tcl flow/net_names.tcl $(TIMING) $(SETTINGS) $(PARTITION_VIEWS) \
  $(BUILD)/9_eco_2.odb)
	for mode in shift capture; do \
	  SDC_FILE=constraints/$(LEVEL)/$$mode.sdc VT_HOLD_LIST=$(BUILD)/9_eco_vt_hold_$$mode.txt INPUT_DB=$(BUILD)/9_eco_2.odb \
	    OUTPUT_DB=$(BUILD)/9_eco_vt_hold_$$mode.odb $(OPENROAD) flow/eco_vt.tcl > $(BUILD)/9_eco_vt_hold_$$mode.log 2>&1 \
	    || exit 1; \
	done
	VT_HOLD_LISTS="$(BUILD)/9_eco_vt_hold_shift.txt $(BUILD)/9_eco_vt_hold_capture.txt" INPUT_DB=$(BUILD)/9_eco_2.odb \
	  OUTPUT_DB=$@ $(OPENROAD) flow/eco_vt.tcl > $(BUILD)/9_eco_vt.log 2>&1

# The top's last stage mends the hold misses that flat timing of the cluster shows at the slices' inputs and
# the views hide (flow/eco_flat.tcl). Each mode at each corner is listed by a flat session of its own, after a
# session of the top alone has named the registers that the port budgets count from.
PARTITION_NETLISTS := $(foreach lef,$(filter %.lef,$(PARTITION_VIEWS)),build/$(basename $(notdir $(lef)))/10_final.v)
PARTITION_SPEFS := $(PARTITION_NETLISTS:.v=.spef)
FLAT_HOLD_MODES := func shift capture
$(BUILD)/9_eco_flat.odb: $(call stamp,flow/eco_flat.tcl flow/eco_edit.tcl flow/flat_hold.tcl flow/flat_session.tcl flow/eco_route.tcl flow/route_fill.tcl flow/netlist_checks.tcl \
  flow/extract.tcl flow/net_names.tcl flow/partitions.tcl $(TIMING) $(SETTINGS) $(PARTITION_VIEWS) $(PARTITION_NETLISTS) $(PARTITION_SPEFS) \
  $(BUILD)/9_eco_vt.odb)
	STEP=prepare INPUT_DB=$(BUILD)/9_eco_vt.odb OUTPUT_DB=$@ $(OPENROAD) flow/eco_flat.tcl > $(BUILD)/9_eco_flat_prepare.log 2>&1
	rm -f $(BUILD)/9_eco_flat_hold_*.txt $(BUILD)/9_eco_flat_setup_*.txt
	for corner in ss ff; do \
	  for mode in $(FLAT_HOLD_MODES); do \
	    for tool in openroad sta; do \
	      role=$$([ $$tool = openroad ] && echo reference || echo flat); \
	      ROLE=$$role MODE=$$mode CORNER=$$corner SLICE_NETLIST=$(PARTITION_NETLISTS) SLICE_SPEF=$(PARTITION_SPEFS) \
	        SLICE_VIEWS=$(dir $(firstword $(filter %.lef,$(PARTITION_VIEWS)))) TOP_NETLIST=$(BUILD)/9_eco_flat_before.v \
	        TOP_DATABASE=$(BUILD)/9_eco_flat_before.odb TOP_SPEF=$(BUILD)/9_eco_flat_before.spef \
	        REFERENCE=$(BUILD)/9_eco_flat_reference_$${mode}_$$corner.tsv HOLD_LIST=$(BUILD)/9_eco_flat_hold_$${mode}_$$corner.txt \
	        SETUP_LIST=$(BUILD)/9_eco_flat_setup_$${mode}_$$corner.txt \
	        timeout 1800 $$tool -no_init -no_splash -threads 4 -exit flow/flat_hold.tcl \
	          > $(BUILD)/9_eco_flat_$${mode}_$${corner}_$$role.log 2>&1 || { rm -f $(BUILD)/9_eco_flat_{hold,setup}_$${mode}_$$corner.txt; break; }; \
	    done & \
	  done; \
	  wait; \
	done
	HOLD_LISTS="$(foreach corner,ss ff,$(foreach mode,$(FLAT_HOLD_MODES),$(BUILD)/9_eco_flat_hold_$(mode)_$(corner).txt))" \
	  SETUP_LISTS="$(foreach corner,ss ff,$(foreach mode,$(FLAT_HOLD_MODES),$(BUILD)/9_eco_flat_setup_$(mode)_$(corner).txt))" \
	  STEP=edit INPUT_DB=$(BUILD)/9_eco_flat_before.odb OUTPUT_DB=$@ $(OPENROAD) flow/eco_flat.tcl > $(BUILD)/9_eco_flat.log 2>&1

finish: $(BUILD)/10_final.odb
$(BUILD)/10_final.odb: $(call stamp,flow/finish.tcl flow/extract.tcl flow/net_names.tcl $(TIMING) $(SETTINGS) $(PARTITION_VIEWS) \
  $(ECO_DB))
	INPUT_DB=$(ECO_DB) $(OPENROAD) flow/finish.tcl > $(BUILD)/10_finish.log 2>&1
	$(call report_modes,10_final,$(BUILD)/10_final.spef)

# The kit's fakeram and fakeregfile macros have no layout, so their cells stay empty in the GDS.
gds: $(BUILD)/10_final.gds
# A partition's layout is its own routed GDS, beside its views.
PARTITION_GDS := $(foreach lef,$(filter %.lef,$(PARTITION_VIEWS)),build/$(basename $(notdir $(lef)))/10_final.gds)
$(BUILD)/10_final.gds: $(call stamp,flow/stream.py flow/$(LEVEL)/settings.tcl $(BUILD)/10_final.odb $(PARTITION_GDS))
	klayout -zz -r flow/stream.py -rd design=$(LEVEL) -rd design_def=$(BUILD)/10_final.def -rd gds=$@ \
	  -rd partition_lefs='$(filter %.lef,$(PARTITION_VIEWS))' -rd partition_gds='$(PARTITION_GDS)' \
	  -rd allow_empty='fake(ram|regfile)_.*' > $(BUILD)/10_stream.log 2>&1 || { tail -n 20 $(BUILD)/10_stream.log; exit 1; }

# Every Liberty view is written in a session with its own corner alone: with several loaded, each view
# would take the slow corner's clock-to-output.
VIEW_CORNERS := ss tt ff
VIEWS := $(BUILD)/views
# A level without views.sdc (the top) has no Liberty rule here; the hand-off writes its views.
ifeq ($(wildcard constraints/$(LEVEL)/views.sdc),)
views:
	@echo "views: $(LEVEL) has no constraints/$(LEVEL)/views.sdc; make handoff writes its views"; exit 1
else
views: $(VIEWS)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib) $(VIEWS)/$(LEVEL).v
endif
$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v &: $(call stamp,flow/views.tcl $(SETTINGS) $(BUILD)/10_final.odb)
	@mkdir -p $(@D)
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(VIEWS)/abstract.log 2>&1
$(VIEWS)/$(LEVEL)_%.lib $(VIEWS)/$(LEVEL)_%_clock.txt: $(call stamp,flow/views.tcl flow/corners.tcl $(SETTINGS) constraints/$(LEVEL)/views.sdc \
  $(MODE_SDC) constraints/shared.tcl constraints/$(LEVEL)/common.tcl $(BUILD)/10_final.odb)
	@mkdir -p $(@D)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(VIEWS)/$*.log 2>&1

# The top's supply sources for sign-off, a committed file, written again whenever the grid changes.
bumps: signoff/register_store.bumps.toml
signoff/register_store.bumps.toml: $(call stamp,flow/register_store/bumps.tcl build/register_store/4_pdn.odb)
	BUILD_DIR=build/register_store $(OPENROAD) flow/register_store/bumps.tcl > build/register_store/bumps.log 2>&1

# hand-off to chip integration
# Both levels' views and reports, from the finished stages of the build folder or of HANDOFF_SOURCE. They are
# made by a make of its own that has no rule for any stage, so a missing stage output stops it and no stage
# is run again.
.PHONY: handoff handoff-check
handoff:
	$(MAKE) -f flow/handoff.mk
handoff-check:
	$(MAKE) -f flow/handoff.mk check

picture: $(BUILD)/6_place.png
$(BUILD)/6_place.png: $(call stamp,flow/picture.py $(BUILD)/6_place.odb)
	klayout -zz -r flow/picture.py -rd design=$(BUILD)/6_place.def -rd png=$@ \
	  -rd lefs='$(filter %.lef,$(PARTITION_VIEWS))' > $(BUILD)/6_picture.log

# the routed level, from the DEF of the finish stage
picture-final: $(BUILD)/10_final.png
$(BUILD)/10_final.png: $(call stamp,flow/picture.py $(BUILD)/10_final.odb)
	klayout -zz -r flow/picture.py -rd design=$(BUILD)/10_final.def -rd png=$@ \
	  -rd lefs='$(filter %.lef,$(PARTITION_VIEWS))' > $(BUILD)/10_picture.log

# checks
check-floorplan: $(BUILD)/6_place.odb
	openroad -python -exit tests/check_floorplan.py $(LEVEL) $< > $(BUILD)/check_floorplan.log 2>&1 \
	  || { cat $(BUILD)/check_floorplan.log; exit 1; }
	@grep "floorplan check" $(BUILD)/check_floorplan.log

# Placement of the slice with the flow's own checks, for every landing.
ci-place:
	$(MAKE) LEVEL=store_slice place ci-checks check-floorplan

ci-checks: $(BUILD)/6_place.odb
	for sdc in $(sort $(SDC_FILE) $(MODE_SDC)); do \
	  CHECK_SDC=$$sdc $(OPENROAD) flow/ci_checks.tcl > $(BUILD)/ci_checks.log 2>&1 \
	    || { grep -E '^ERROR|FAIL' $(BUILD)/ci_checks.log; exit 1; }; \
	  tail -n 1 $(BUILD)/ci_checks.log; \
	done

# collector sizes
# The parameter is set by text in a copy of the sources, so the design's files keep their own count.
collector-sweep:
	for entries in 4 6 8; do \
	  copy=build/store_slice_entries$$entries; \
	  mkdir -p $$copy/rtl; \
	  python3 flow/filelist.py store_slice | while read -r file; do \
	    mkdir -p $$copy/rtl/$$(dirname $$file); \
	    sed -E "s/(COLLECTOR_ENTRIES *= *)[0-9]+/\1$$entries/" $$file > $$copy/rtl/$$file; \
	    echo $$copy/rtl/$$file; \
	  done > $$copy/files.txt; \
	  LEVEL=store_slice BUILD_DIR=$$copy FILELIST=$$copy/files.txt \
	    $(YOSYS) -l $$copy/1_synth.log -c flow/synth.tcl > /dev/null || exit 1; \
	  grep -m1 -E '^ +[0-9]+ .* cells$$' $$copy/1_synth_stat.txt | sed "s/^/entries $$entries: /"; \
	done

clean:
	rm -rf $(BUILD)

# every landing
ci:
	bash tests/ci.sh

# full sign-off
# Both levels from a clean checkout to GDS, the slice's views, the sign-off command on each with its figures
# written to the run record, slice first, and then the project's own checks. The top's own views have no rule
# here: the hand-off writes them (make handoff). Every step runs even when one before it
# fails, and the target fails at the end.
OWN_CHECKS := flat_timing shift_simulation reset_simulation netlist_bist peak_ir hold_buffer_share \
  slice_utilization channel_width slvt_share
signoff:
	@failed=""; \
	$(MAKE) LEVEL=store_slice gds views || failed="$$failed store_slice-flow"; \
	signoff run signoff/store_slice.toml -j 8 --record || failed="$$failed store_slice-signoff"; \
	$(MAKE) LEVEL=register_store gds || failed="$$failed register_store-flow"; \
	signoff run signoff/register_store.toml -j 8 --record || failed="$$failed register_store-signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) check-$$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# the project's own checks
include $(wildcard checks/*.mk)

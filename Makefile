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

.PHONY: all synth floorplan tapcell pdn scan place picture check-floorplan ci-place ci-checks collector-sweep clean FORCE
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

# stages
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(call stamp,flow/synth.tcl flow/synth_timing.tcl flow/report_paths.tcl $(SETTINGS) $(BUILD)/files.txt $(RTL) $(SDC_FILE))
	$(YOSYS) -l $(BUILD)/1_synth.log -c flow/synth.tcl > /dev/null
	$(STA) flow/synth_timing.tcl > $(BUILD)/1_synth_timing.log

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(call stamp,flow/floorplan.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl $(SETTINGS) $(SDC_FILE) $(BUILD)/1_synth.v)
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1

tapcell: $(BUILD)/3_tapcell.odb
$(BUILD)/3_tapcell.odb: $(call stamp,flow/tapcell.tcl $(SETTINGS) $(BUILD)/2_floorplan.odb)
	$(OPENROAD) flow/tapcell.tcl > $(BUILD)/3_tapcell.log 2>&1

pdn: $(BUILD)/4_pdn.odb
$(BUILD)/4_pdn.odb: $(call stamp,flow/pdn.tcl $(SETTINGS) $(BUILD)/3_tapcell.odb)
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/4_pdn.log 2>&1

scan: $(BUILD)/5_scan.odb
$(BUILD)/5_scan.odb: $(call stamp,flow/scan_replace.tcl $(SETTINGS) $(BUILD)/4_pdn.odb)
	$(OPENROAD) flow/scan_replace.tcl > $(BUILD)/5_scan.log 2>&1

place: $(BUILD)/6_place.odb
$(BUILD)/6_place.odb: $(call stamp,flow/place.tcl flow/scan_stitch.tcl flow/report_paths.tcl $(SETTINGS) $(SDC_FILE) $(BUILD)/5_scan.odb)
	$(OPENROAD) flow/place.tcl > $(BUILD)/6_place.log 2>&1

picture: $(BUILD)/6_place.png
$(BUILD)/6_place.png: $(call stamp,flow/picture.py $(BUILD)/6_place.odb)
	klayout -zz -r flow/picture.py -rd design=$(BUILD)/6_place.def -rd png=$@ > $(BUILD)/6_picture.log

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
# The parameter is set by text in a copy of the sources, so the design's files keep the planned 6.
collector-sweep:
	for entries in 4 8; do \
	  copy=build/store_slice_entries$$entries; \
	  mkdir -p $$copy/rtl; \
	  python3 flow/filelist.py store_slice | while read -r file; do \
	    mkdir -p $$copy/rtl/$$(dirname $$file); \
	    sed -E "s/(COLLECTOR_ENTRIES *= *)6\b/\1$$entries/" $$file > $$copy/rtl/$$file; \
	    echo $$copy/rtl/$$file; \
	  done > $$copy/files.txt; \
	  LEVEL=store_slice BUILD_DIR=$$copy FILELIST=$$copy/files.txt \
	    $(YOSYS) -l $$copy/1_synth.log -c flow/synth.tcl > /dev/null || exit 1; \
	  grep -m1 -E '^ +[0-9]+ .* cells$$' $$copy/1_synth_stat.txt | sed "s/^/entries $$entries: /"; \
	done

clean:
	rm -rf $(BUILD)

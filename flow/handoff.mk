SHELL := bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c

HANDOFF_SOURCE ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
PIN_ORDER_DIR ?= handoff
export HANDOFF_SOURCE HANDOFF_DIR HANDOFF_THREADS

OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)
MODES := func shift capture
CORNERS := ss tt ff
SLICE := $(HANDOFF_DIR)/store_slice
TOP := $(HANDOFF_DIR)/register_store
SLICE_SOURCE := $(HANDOFF_SOURCE)/store_slice
TOP_SOURCE := $(HANDOFF_SOURCE)/register_store
LOGS := $(HANDOFF_DIR)/logs

level_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner)_clock.txt) $(foreach mode,$(MODES),$(1)_$(mode).sdc) \
  $(1)_pins.txt peak_ir.rpt)

.PHONY: all check FORCE
all: $(call level_files,store_slice) $(call level_files,register_store)

# The pin-order files are committed and name the run that they come from.
ifeq ($(filter check,$(MAKECMDGOALS)),)
$(if $(HANDOFF_RUN),,$(error name the top's routed run, e.g. HANDOFF_RUN=top-route-7))
$(if $(HANDOFF_SLICE_RUN),,$(error name the slice's routed run, e.g. HANDOFF_SLICE_RUN=slice-route-10))
endif
run_of = $(if $(filter store_slice,$(1)),$(HANDOFF_SLICE_RUN),$(HANDOFF_RUN))

# layout, netlist and parasitics as routed
$(SLICE)/store_slice.%: $(SLICE_SOURCE)/10_final.%
	@mkdir -p $(@D)
	cp $< $@
$(TOP)/register_store.%: $(TOP_SOURCE)/10_final.%
	@mkdir -p $(@D)
	cp $< $@

# the slice's own views, as the top was built on them
SLICE_VIEWS := $(addprefix $(SLICE)/,store_slice.lef \
  $(foreach corner,$(CORNERS),store_slice_$(corner).lib store_slice_$(corner)_clock.txt))
$(SLICE_VIEWS): $(SLICE)/%: $(SLICE_SOURCE)/views/%
	@mkdir -p $(@D)
	cp $< $@

# the top's abstract and timing views
$(TOP)/register_store.lef: flow/handoff.tcl $(TOP_SOURCE)/10_final.odb
	@mkdir -p $(@D) $(LOGS)
	LEVEL=register_store STEP=abstract $(OPENROAD) flow/handoff.tcl > $(LOGS)/register_store_abstract.log 2>&1 \
	  || { tail -n 20 $(LOGS)/register_store_abstract.log; exit 1; }

TIMING := flow/handoff.tcl flow/corners.tcl flow/report_paths.tcl constraints/shared.tcl
$(TOP)/register_store_%.lib $(TOP)/register_store_%_clock.txt: $(TIMING) constraints/register_store/func.sdc \
  constraints/register_store/common.tcl $(TOP_SOURCE)/10_final.odb $(TOP_SOURCE)/10_final.spef \
  $(SLICE_SOURCE)/views/store_slice_%.lib
	@mkdir -p $(@D) $(LOGS)
	LEVEL=register_store STEP=liberty CORNER=$* $(OPENROAD) flow/handoff.tcl > $(LOGS)/register_store_$*.log 2>&1 \
	  || { tail -n 20 $(LOGS)/register_store_$*.log; exit 1; }

# each mode's constraints and timing
$(SLICE)/store_slice_%.sdc $(SLICE)/timing/%_summary.txt: $(TIMING) constraints/store_slice/%.sdc \
  constraints/store_slice/common.tcl $(SLICE_SOURCE)/10_final.odb $(SLICE_SOURCE)/10_final.spef
	@mkdir -p $(@D) $(LOGS)
	LEVEL=store_slice STEP=mode MODE=$* $(OPENROAD) flow/handoff.tcl > $(LOGS)/store_slice_$*.log 2>&1 \
	  || { tail -n 20 $(LOGS)/store_slice_$*.log; exit 1; }
$(TOP)/register_store_%.sdc $(TOP)/timing/%_summary.txt: $(TIMING) constraints/register_store/%.sdc \
  constraints/register_store/common.tcl $(TOP_SOURCE)/10_final.odb $(TOP_SOURCE)/10_final.spef \
  $(SLICE_SOURCE)/views/store_slice_ss.lib $(SLICE_SOURCE)/views/store_slice_ff.lib
	@mkdir -p $(@D) $(LOGS)
	LEVEL=register_store STEP=mode MODE=$* $(OPENROAD) flow/handoff.tcl > $(LOGS)/register_store_$*.log 2>&1 \
	  || { tail -n 20 $(LOGS)/register_store_$*.log; exit 1; }

# pin order
# The committed file is written again on every hand-off, so that it always names the run handed off.
$(PIN_ORDER_DIR)/%_pins.txt: flow/pin_order.tcl FORCE
	@mkdir -p $(@D) $(LOGS)
	DATABASE=$(HANDOFF_SOURCE)/$*/10_final.odb OUTPUT=$@ ORIGIN="$*/10_final.odb of run $(call run_of,$*)" \
	  $(OPENROAD) flow/pin_order.tcl > $(LOGS)/$*_pins.log 2>&1 || { tail -n 20 $(LOGS)/$*_pins.log; exit 1; }
FORCE:
$(SLICE)/store_slice_pins.txt: $(PIN_ORDER_DIR)/store_slice_pins.txt
$(TOP)/register_store_pins.txt: $(PIN_ORDER_DIR)/register_store_pins.txt
$(SLICE)/store_slice_pins.txt $(TOP)/register_store_pins.txt:
	@mkdir -p $(@D)
	cp $< $@

# static IR drop at 1.25 times the func and shift peaks, both levels in one run
# The report is handed off with its verdict, so a drop over its share still gives a hand-off. A run that ends
# without a verdict stops it. The top's power session links the slices by the views beside the slice database
# of HANDOFF_SOURCE, in place of the folder that the top's settings name.
include checks/peak_ir.mk
$(LOGS)/peak_ir.rpt: checks/peak_ir.py checks/peak_ir_power.tcl checks/peak_ir_grid.tcl flow/corners.tcl \
  $(SLICE_SOURCE)/10_final.odb $(SLICE_SOURCE)/10_final.spef $(TOP_SOURCE)/10_final.odb $(TOP_SOURCE)/10_final.spef \
  $(SLICE_SOURCE)/views/store_slice_tt.lib
	@mkdir -p $(LOGS)/peak_ir
	python3 checks/peak_ir.py --slice $(SLICE_SOURCE)/10_final.odb --top $(TOP_SOURCE)/10_final.odb \
	  --slice-views $(SLICE_SOURCE)/views --slice-share $(PEAK_IR_SLICE_SHARE) --top-share $(PEAK_IR_TOP_SHARE) \
	  --bump-pitch $(PEAK_IR_BUMP_PITCH) --bump-pad $(PEAK_IR_BUMP_PAD) \
	  --work $(LOGS)/peak_ir --report $@ > $(LOGS)/peak_ir.log 2>&1 || true
	tail -n 1 $@ | grep -Eqx 'peak_ir (PASS|FAIL)' || { rm -f $@; tail -n 20 $(LOGS)/peak_ir.log; exit 1; }
$(SLICE)/peak_ir.rpt $(TOP)/peak_ir.rpt: $(LOGS)/peak_ir.rpt
	@mkdir -p $(@D)
	cp $< $@

# the views read as a chip's integration reads them
# A bad input is a copy of the hand-off folder with one pin taken out of the top's LEF, the SS Liberty copied as
# the FF one, a set_input_delay on a port that does not exist added to the top's func SDC, and the slice's cell
# emptied in the top's GDS. On the hand-off of top-route-7 each of the four gave its own FAIL line.
check:
	@mkdir -p $(HANDOFF_DIR)/check
	python3 flow/handoff_check.py --handoff $(HANDOFF_DIR) --threads $(HANDOFF_THREADS) \
	  --report $(HANDOFF_DIR)/check/handoff_check.rpt > $(HANDOFF_DIR)/check/handoff_check.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/check/handoff_check.rpt; exit 1; }
	cat $(HANDOFF_DIR)/check/handoff_check.rpt

# flat timing of the cluster, every mode at SS and FF
# A bad input is the top's netlist with slice 0's scan inputs tied low, so that no chain crosses from slice 1's
# shift group into slice 0's:
#   python3 tests/cases/scan_cut_crossing.py build/register_store/10_final.v build/checks/cases/register_store_cut_crossing.v
#   make check-flat_timing FLAT_TOP_NETLIST=build/checks/cases/register_store_cut_crossing.v
# On top-route-1 the shift runs stopped with "no path from scan_clk_s1 to scan_clk_s0", and the check failed
# with "0 chain crossings timed".
FLAT_SLICE_NETLIST ?= build/store_slice/10_final.v
FLAT_SLICE_SPEF ?= build/store_slice/10_final.spef
FLAT_TOP_NETLIST ?= build/register_store/10_final.v
FLAT_TOP_SPEF ?= build/register_store/10_final.spef
FLAT_OUT := build/checks/flat_timing

.PHONY: check-flat_timing
check-flat_timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.txt
	@for mode in func shift capture; do \
	  for corner in ss ff; do \
	    MODE=$$mode CORNER=$$corner SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) RESULT=$(FLAT_OUT)/$${mode}_$$corner.txt \
	      timeout 1800 sta -no_init -no_splash -threads 4 -exit checks/flat_timing.tcl \
	        > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	$(call check_verdict,flat_timing,python3 checks/flat_timing.py --report build/checks/flat_timing.rpt \
	  --inputs "$(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)" \
	  $(foreach mode,func shift capture,$(foreach corner,ss ff,$(FLAT_OUT)/$(mode)_$(corner).txt)))

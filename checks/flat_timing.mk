# flat timing of the cluster, every mode at SS and FF, and capture with the groups clocked apart
# A bad input is the top's netlist with slice 0's scan inputs tied low, so that no chain crosses from slice 1's
# shift group into slice 0's:
#   python3 tests/cases/scan_cut_crossing.py build/register_store/10_final.v build/checks/cases/register_store_cut_crossing.v
#   make check-flat_timing FLAT_TOP_NETLIST=build/checks/cases/register_store_cut_crossing.v
# Its shift runs stop with "no path from scan_clk_s1 to scan_clk_s0", and the check fails with "0 chain
# crossings timed". A bad input for capture with the groups apart is the top's SPEF with 300 times the ground
# capacitance on one clock leaf net of the top's group:
#   awk -v net='clknet_2_0__leaf_u_task_scheduler\\.in_clk_copy1' '$2 == net && !id {id = $1}
#     $1 == "*D_NET" {on = ($2 == id)} on && NF == 3 && $1 ~ /^[0-9]+$/ {$3 *= 300} {print}' \
#     build/register_store/10_final.spef > build/checks/cases/register_store_slow_leaf.spef
#   make check-flat_timing FLAT_TOP_SPEF=build/checks/cases/register_store_slow_leaf.spef
FLAT_SLICE_NETLIST ?= build/store_slice/10_final.v
FLAT_SLICE_SPEF ?= build/store_slice/10_final.spef
FLAT_SLICE_VIEWS ?= build/store_slice/views
FLAT_TOP_NETLIST ?= build/register_store/10_final.v
FLAT_TOP_DATABASE ?= build/register_store/10_final.odb
FLAT_TOP_SPEF ?= build/register_store/10_final.spef
FLAT_OUT ?= build/checks/flat_timing
FLAT_THREADS ?= 4
FLAT_MODES := func shift capture capture_groups

.PHONY: check-flat_timing
check-flat_timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.txt
	@rm -f $(FLAT_OUT)/*_reference.tsv
	@for mode in $(FLAT_MODES); do \
	  for corner in ss ff; do \
	    for tool in openroad sta; do \
	      role=$$([ $$tool = openroad ] && echo reference || echo flat); \
	      ROLE=$$role MODE=$$mode CORNER=$$corner SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	        SLICE_VIEWS=$(FLAT_SLICE_VIEWS) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_DATABASE=$(FLAT_TOP_DATABASE) \
	        TOP_SPEF=$(FLAT_TOP_SPEF) REFERENCE=$(FLAT_OUT)/$${mode}_$${corner}_reference.tsv \
	        RESULT=$(FLAT_OUT)/$${mode}_$$corner.txt \
	        timeout 1800 $$tool -no_init -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl \
	          > $(FLAT_OUT)/$${mode}_$${corner}_$$role.log 2>&1 || break; \
	    done & \
	  done; \
	  wait; \
	done
	$(call check_verdict,flat_timing,python3 checks/flat_timing.py --report build/checks/flat_timing.rpt \
	  --inputs "$(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_VIEWS) $(FLAT_TOP_NETLIST) $(FLAT_TOP_DATABASE) $(FLAT_TOP_SPEF)" \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,ss ff,$(FLAT_OUT)/$(mode)_$(corner).txt)))

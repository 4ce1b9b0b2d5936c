First placement of the slice
============================

Run ``slice-place-1``, commit c54d8e3, ``make LEVEL=store_slice place`` with 4 threads.

The first synthesis of ``store_slice`` at 6 collector entries mapped to 33,319 cells and
7,478 um2 with the nine macros (3,898 um2 of cells, 4,800 flip-flops, 34 clock gates). That is
45% above the plan's 23,000 cells, and the cell area is 11% above the plan's 3,500 um2. The
crossbar alone accounts for about 12,700 NOR2 cells, because the flow keeps the kit's xp cells out
of mapping and ABC builds the 5-to-1 selects from two-input gates.

The floorplan sized the core from the synthesized area plus 15% for scan and repair at 56%, which
gave 142.78 x 101.79 um. Placement with repair ended at:

.. code-block:: text

   wns_ps 3.5
   tns_ps 0.0
   cells 33297
   cell_area_um2 4362.8
   utilization_pct 55.6
   slvt_share_pct 0.0

The global-route estimate had no overflow (M2 42.7%, M3 42.0% of capacity). The worst paths were
slice inputs that reached logic before a register (``res_valid`` to the bank write selects, 13
stages) and the picker to the attribute macro's address (16 stages, +56.5 ps). Both were fixed in
the RTL, see the record of the timing rework. Synthesis timing without wires read -2,757 ps on
unbuffered lane-mask nets with 32 pins each; placement repair buffers them, so that figure is not
used.

Not run: clock tree, hold, routing.

Release 1.0 runs
================

Runs ``slice-route-18`` with ``top-route-17``, made by one ``make signoff`` at commit ef51921 in a
fresh clone beside the locked limits with an empty build folder, and ``top-route-18``, which the same
target made at commit bb8aaf2 in a second fresh clone whose build folder held a copy of the first
run's slice and top stages, so that only the stages from the threshold-voltage trim on ran again. They
follow ``slice-route-17`` and ``top-route-16`` (``runs/capture_clock_balance.rst``).

``slice-route-18`` and ``top-route-17``
---------------------------------------

One ``make signoff`` at ef51921 from an empty build folder, nothing resumed, started at 12:08 and
ended at 15:15 (the top's sign-off 25 min, the own checks about 20 min, beside other work).

The slice repeated ``slice-route-17`` figure for figure: SIGNOFF PASS, 28 checks, setup +16.5 ps at
SS and hold +5.9 ps at FF, 3,633.1 um2 of cell area. Its release run (``signoff run --release`` with
its own output folder) gave SIGNOFF PASS, 29 checks.

The top, on the slice's views:

.. code-block:: text

   stage                      func setup SS   func hold FF   test-mode hold FF
   global route                    -0.2 ps         3.7 ps          7.9 ps (capture)
   ECO round 1 (before route)     -16.8 ps             -               -
   ECO round 2 (before route)     -12.5 ps          9.0 ps             -
   threshold-voltage trim          -2.2 -> +4.4 ps (one round, 38 cells to SLVT)
   final (extracted)               +4.4 ps         9.1 ps         -2.6 ps (shift and capture)

The first ECO round touched more than a tenth of the nets and routed every net (61,274) in one
session, with no marker: this is the path that commit ef51921 had changed and that had run only in a
trial on ``top-route-16``'s routed database (61,309 nets, 0 markers). The second round touched 2,985
nets; their route stopped on pin access (DRT-1231 on an untouched flop's scan enable), and a fresh
session routed every net with no marker. Every driver within 15% of the slew limit was widened
before that route (commit faed68a), and the sign-off's ``electrical`` check passed, where
``top-route-16`` had failed it by one net.

Final: 59,129 cells, 8,823.6 um2, hold buffers 3.63% of cell area, SLVT 1.4% of cells. The sign-off
command gave SIGNOFF FAIL, 28 checks passed, ``slack`` failed on one path in two modes:

.. code-block:: text

   hold/shift/FF    -2.6 ps  u_apb_regs.u_core.tile_count[2]/QN -> u_apb_regs.prdata[3]/SI, 1 of 22,522 endpoints
   hold/capture/FF  -2.6 ps  same path, 1 of 22,530 endpoints

The path has no logic cell: it is the scan chain's wire from one APB register to the next. Its
launch register is clocked in the core's group at 259.3 ps and its capture register in the APB
group at 297.2 ps. The second ECO round's hold repair met it on the round's input; the route of
every net after it moved it under 0. The threshold-voltage trim, which is the last stage that may
change a cell, lists for its RVT twins the logic cells on the test modes' hold paths within 3 ps,
and skips registers, so for this path it listed nothing.

``check-flat_timing`` failed on the same path alone (-2.6 ps in shift, capture and capture with
the groups apart, at FF), and passed everything else: func setup +4.4 ps at SS and hold +6.0 ps at
FF; top into slices 0 to 3 with the groups clocked apart +20.4, +13.3, +20.6 and +25.2 ps at FF,
slices into the top +47.5 ps or more; the four crossings between shift groups hold by 1,538.2 ps or
more at FF. shift_simulation, reset_simulation and netlist_bist passed.

Commit bb8aaf2
--------------

A test mode's hold list in the trim now also takes the paths with no logic cell. Each of the two
registers is tried in its RVT twin and put back, and the one that leaves the larger least hold slack
at its own pins in that mode (its data and scan inputs included) is listed, if that beats the path's
slack. The func session then guards setup as it does for every listed cell (a cell keeps its twin
only with at least 25 ps of setup left at its pins). On ``top-route-17``'s second ECO database in
shift:

.. code-block:: text

   register                          in RVT: least hold slack at its pins
   u_apb_regs.prdata[3] (capture)    -2.6 -> +0.2 ps
   u_apb_regs.u_core.tile_count[2]   -2.6 -> +8.0 ps   listed

``top-route-18``
----------------

A first ``make signoff`` at bb8aaf2 in a second fresh clone beside the locked limits, whose build
folder held a copy of ``slice-route-18``'s and ``top-route-17``'s stages, ran the trim's hold lists
(the shift list named ``tile_count[2]`` as above), but the trim's func
session then swapped nothing for hold: it read each list line as a Tcl list, which turns
``tile_count\[2\]`` into ``tile_count[2]``, found no such instance and skipped the line without a
word. That run was stopped. Commit f2aaa86 splits the line on its space and stops the stage on a name
that the database does not hold.

``top-route-18`` is ``make signoff`` at f2aaa86 in the same clone and build folder. Make found every
slice stage and every top stage up to the second ECO round up to date by content and ran the trim,
the finish and the GDS of the top again, then the slice's sign-off (again SIGNOFF PASS, 28 checks,
the same figures), the top's sign-off and the own checks, each with ``--record`` where it applies.

The trim gave ``tile_count[2]`` its RVT twin (its setup in func stayed above the 50 ps guard), then
ran the same round of 38 SLVT swaps as in ``top-route-17``: setup at SS -2.2 -> +4.4 ps.

.. code-block:: text

   mode     corner  setup WNS   hold WNS    (flow's final report, extracted)
   func     SS         +4.4       +21.0
   func     FF       +189.2        +9.1
   shift    SS       +627.1       +21.0
   shift    FF       +787.8        +8.0
   capture  SS       +880.2       +21.0
   capture  FF       +907.7        +8.0

59,129 cells (LVT 58,231, RVT 89, SLVT 809), 8,823.6 um2, hold buffers 3.63%, SLVT 1.4%. The
sign-off command gave SIGNOFF PASS, 29 checks, with setup +4.4 ps at SS (func) and hold +8.0 ps at
FF (shift and capture); IR drop at the workload 0.825% on VDD and 0.688% on VSS; 336.9 mW.

The own checks in the same make all passed, and the make ended with exit 0: ``flat_timing``
(func setup +4.4 ps at SS, hold +6.0 ps at FF; shift and capture hold +6.0 ps at FF; the four
crossings between shift groups +1,538.2 ps or more at FF; with the groups clocked apart the top into
slices 0 to 3 +20.4, +13.3, +20.6 and +25.2 ps and the slices into the top +43.2 ps or more at FF),
``shift_simulation`` (25,333 flip-flops in 16 chains, 0 mismatches), ``reset_simulation`` (0
unknown at both levels), ``netlist_bist`` (a clean run and two injected faults at each level),
``peak_ir`` (top 0.95% on VDD and 1.06% on VSS in func, 0.17% in shift; slice 0.31% and 0.05%),
``hold_buffer_share`` (4.84% and 3.63%), ``slice_utilization`` (56.40%), ``channel_width``
(6.21 um) and ``slvt_share`` (0.71% and 1.37%). The reports are in ``runs/checks/``.

Release runs and hand-off
-------------------------

``signoff run --release`` on the slice, each time with its own output folder: in the clone of the
clean run at ef51921, SIGNOFF PASS, 29 checks, and again in the clone of ``top-route-18`` at
f2aaa86, SIGNOFF PASS, 29 checks. On the top, in the clone of
``top-route-18`` at f2aaa86 with its own output folder: SIGNOFF PASS, 30 checks (its record check matching the figures that the make recorded).

``make handoff HANDOFF_RUN=top-route-18 HANDOFF_SLICE_RUN=slice-route-18
HANDOFF_SOURCE=<the build folder of top-route-18>`` in a third fresh clone with no ``build/`` of its
own, at f2aaa86, at the default four threads: 22 minutes. Its slice pin-order file is that of
``slice-route-17`` and ``slice-route-16`` but for its header line; the top's has the four slice scan
clocks at the band ends (eaafe91). The files are committed in ``handoff/``.

``make handoff-check`` at f2aaa86 failed one of its 35 items: "clock-to-output is longest at SS and
shortest at FF", output slack SS 522.6, TT 416.0 and FF 511.2 ps. The views' arcs order right
(``tile_data[95]``: 980.1, 730.2 and 587.2 ps). The check timed the wrapper with an ideal clock, and
OpenSTA then takes the view's ``max_clock_tree_path`` of ``clk`` off each arrival; ``write_timing_model``
wrote that value (rise) as 564.8 ps at SS but 208.0 ps at TT and 172.2 ps at FF (in ``top-route-14``'s
views 277.1 ps at SS), and at TT and FF below the ``min_clock_tree_path`` value. Commit 0bc3338
propagates the check's clock, as a chip times the placed block: ``make handoff-check`` then gave
``handoff_check PASS``, 35 of 35, with output slack SS -42.1, TT 208.0 and FF 339.0 ps (the SS
figure is below 0 because the arc includes the block's insertion delay and no clock latency
outside is set). The changed item was run on a copy of the hand-off with the SS view copied as the
FF view and failed on it alone (SS -42.1, TT 208.0, FF -42.1 ps).

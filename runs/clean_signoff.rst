Flat timing and the clean sign-off run
======================================

Runs ``top-cts-5`` (a trial of the tree and global route) and ``slice-route-12`` with
``top-route-10``, which one ``make signoff`` made at commit cdbf4d1 in a fresh clone with an empty
build folder. They follow ``top-route-9`` (``runs/top_closure.rst``), whose sign-off and release runs
passed while ``check-flat_timing`` failed.

Causes
------

``check-flat_timing`` on ``top-route-9`` failed in two places, both where the top is timed through
the slices' Liberty views.

Func setup at SS, -4.4 ps, on ``res_tag[26]`` into slice 1's ``u_result.cmp_valid``. Sign-off read
+20.3 ps at the same pin through the view. A slice's view gives each input one setup arc, timed
against the slice's late clock, so the top's repairs saw 24.7 ps that flat timing does not give. The
path carries a hold buffer of the top's (76.5 ps at SS) that the view's hold arc called for, and
sign-off gives it 57.5 ps of hold at FF.

Capture hold at FF, -17.8 ps, from slice 0's ``ow_data`` registers into the output store. In
capture the five scan clock ports each feed their own group's clock mux, and nothing balanced the
groups: slice 0's registers were clocked at 270 ps and the output store's at 347 ps. In func the
same paths hold, because the clock delay step balances the slices' muxes on ``clk``. The view's one
clock-to-output arc is also the late one (213.8 ps at FF for ``ow_data[119]``, against 183.9 ps in
flat timing), so the top's capture repair saw +0.9 ps. A session of the top at FF in capture, with
the slices' arcs derated early to 0.82 as the ECO does in func, found 3,185 endpoints under 15 ps.

Changes
-------

Commit cdbf4d1:

- The clock delay step gives each test clock port its clock buffer before it measures the groups
  (the ECO stage did this before, after the groups had been balanced without it).
- A capture step of the clock delay balances each slice's registers to the core's mean on the scan
  clock, with clock buffers ahead of the slice's mux on its scan clock input, since buffers behind
  the mux would also move func. The core's and the APB registers' muxes stay as the shift step
  balanced them.
- The ECO stage times setup at the slices' clock pins with 60 ps of uncertainty, the func clock's
  30 ps and 30 ps for the view's late clock, and hold there with the clock's own 10 ps.
- ``make signoff`` passes ``--record`` to the sign-off command.

``top-cts-5``
-------------

The tree and global route of cdbf4d1 on ``top-route-9``'s placement, run by hand in a copy of its
build folder. The capture step added one buffer ahead of slice 0's mux and three ahead of slice 3's,
and none for slices 1 and 2, whose registers already arrived at or after the core's mean (slice 1 at
566.1 ps against the core's 486.3 ps at SS, since its scan clock port has the placer's input buffer):

.. code-block:: text

   clock  mux                      registers   before    after   target (ps, SS, placement parasitics)
   scan_clk g_clock[0]                    1     456.2    481.6    487.7
   scan_clk g_clock[1]                    1     566.1    566.1    487.7
   scan_clk g_clock[2]                    1     507.4    507.4    487.7
   scan_clk g_clock[3]                    1     409.9    478.6    487.7

The capture repair after the tree found 671 endpoints with hold misses and inserted 658 buffers,
where ``top-route-9`` found 1,270 and inserted 1,303. At global route, func setup at SS was -4.3 ps
(``tile_data[86]`` from the beat buffer's head pointer, five endpoints, TNS -16.6 ps), against 0.0 ps
in ``top-route-9``, and hold was met in every mode (capture at FF +1.6 ps).

``slice-route-12`` and ``top-route-10``
---------------------------------------

One ``make signoff`` at cdbf4d1 in a fresh clone with an empty build folder. That clone had no
locked limits beside it, so the sign-off command could not compare the lock there.

The slice repeated ``slice-route-11`` exactly: SIGNOFF PASS, 27 checks, setup +7.66 ps and hold
+4.95 ps.

The top ended with func setup at SS of -2.9 ps in the flow's own final report, 58,956 cells,
8,817.3 um2 of cell area and 3,016 hold buffers (307.8 um2); hold at FF was +4.9 ps in capture and
in shift. The sign-off command gave SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   check            mode / corner        figure       limit      where
   output_setup     func / SS            -1.1 ps      0          u_output_store head pointer -> tile_data[68]
   max_capacitance  every mode / FF      23.08 fF     23.04 fF   driver _56444_/Y

``check-flat_timing`` failed on func setup at SS (-1.1 ps, the same output), on capture hold at FF
with one capture clock (-4.4 ps) and with the groups clocked apart (slice 1 from the top -3.1 ps,
slice 2 from the top -4.4 ps). Shift and the chain crossings passed, the crossings with at least
1,526 ps. Against ``top-route-9`` (flat func -4.4 ps, capture -17.8 ps), the capture balance took
the capture miss from -17.8 ps to -4.4 ps, and the input setup margin at the slices cleared
``res_tag[26]``. What remained were capture hold misses that the ECO did not time, since it repairs
hold in func only, and the two sign-off misses above, which appeared after the ECO's last
extraction.

Changes after this run:

- Commit f9ab54b: the ECO lists the capture hold misses per corner, in a session of their own with
  the slices' arcs derated early as in func, and mends each listed pin with hold buffers until func
  hold at that pin grows by the lack, taking a buffer back out where func setup would fall under the
  ECO's setup margin. Commit 41b3dae leaves and reports a listed pin that func does not time for
  hold at some corner.
- Commit 1ab9b7b: the ECO's electrical repair also widens the driver of each net whose load comes
  within ``eco_cap_margin`` percent of the driver's capacitance limit (5 for the top, 0 for the
  slice).

``slice-route-13`` and ``top-route-11``
---------------------------------------

``make signoff`` at f9ab54b in a clone beside the locked limits, from an empty build folder. The
slice gave SIGNOFF PASS with 28 checks (the lock compared), and its ``--release`` run SIGNOFF PASS
with 29. The top's first ECO round stopped with an error: the test-mode list held 327 pins, one of
which had no func hold path at one corner, and the repair read an empty slack. After 41b3dae the
make resumed from the ECO in the same build folder; the machine that held the run was replaced
before the ECO ended, and the run's figures past detailed route were not recorded.

``slice-route-14`` and ``top-route-12``
---------------------------------------

``make signoff`` at 1ab9b7b in a clone beside the locked limits, from an empty build folder, on a
new machine (the build folders of the runs before were gone). The slice repeated ``slice-route-11``
again: 27,868 cells, 3,633.1 um2, func setup +7.7 ps at SS and hold +5.0 ps at FF in the flow's own
final report, and SIGNOFF PASS with 28 checks, the lock compared.

The top, from the flow's own reports:

.. code-block:: text

   stage                      func setup SS      hold, worst mode and corner
   tree (placement RC)        +1.8 ps            capture FF -14.3 ps (one endpoint)
   global route               -4.3 ps, TNS -16.6 shift and capture FF +1.6 ps

Global route gave the same figures as ``top-cts-5``, the trial of the same scripts on
``top-route-9``'s placement: the flow repeats exactly at its fixed thread counts. The ECO's
test-mode repair listed its capture pins and inserted 317 hold buffers for them, and the stage then
stopped on its summary line: the repair had reused the name of the stage's starting cell count for
its func slacks. Commit 788e56b renames it, and the make resumed from the ECO in the same build
folder, so the top's stages from the ECO on are not part of one clean ``make signoff``.

In the resumed first ECO round the test-mode repair listed 327 capture pins with hold under the
ECO's 10 ps margin at FF or SS (the slices' arcs derated early to 0.82) and met 317 of them with one
hold buffer or more. Nine, all data inputs of the fetch sequencer's ``iss_instr`` registers, kept no
buffer, since one buffer took their func setup to between -9.7 ps and +4.7 ps, under the ECO's
5 ps margin; the repair left ``u_apb_regs.command_addr[3]``'s scan input too, which func does not
time for hold at every corner. Those ten pins are where flat capture hold can still miss. The same
round widened 103 drivers for slew or load and added 800 repeaters; it then routed all 59,927
signal nets again on the kept guides.

On the first round's routed result, the second ECO round's extraction read func setup -24.6 ps and
func hold +7.1 ps (worst over the corners), and its capture list held 50 pins, against the first
round's 327. The second round, the trim, the finish, the views and the sign-off of ``top-route-12``
had not ended when this record was written.

In the ``make signoff`` of this run, the steps after the stopped ECO ran without a finished top and
failed: the top's ``signoff run`` gave SIGNOFF FAIL with 7 checks passed and 23 failed for want of
the final database, and every own check but ``slice_utilization`` (which passed) failed for want of
the top's final files: ``flat_timing``, ``shift_simulation``, ``reset_simulation``,
``netlist_bist``, ``peak_ir``, ``hold_buffer_share``, ``channel_width`` and ``slvt_share``. They have not run again on ``top-route-12``.

The make was not resumed on ``top-route-12``: the machine that held it was replaced again.

``slice-route-15`` and ``top-route-13``
---------------------------------------

``make signoff`` at 6a9efe0 in a clone beside the locked limits, from an empty build folder. The
slice's sign-off gave SIGNOFF PASS, read from the make's log while it ran. The machine was replaced
while the top was at placement, and the build folder and logs went with it before any figure was
written into this repository; nothing of the top was measured.

``slice-route-16`` and ``top-route-14``
---------------------------------------

``make signoff`` at 6a9efe0 again, in a clone beside the locked limits, from an empty build folder on
the new machine, with no step resumed or run by hand: started at 19:17 and ended at 22:50 (UTC,
2026-12-22), the slice's stages at 8 threads and the top's detailed route at 8 threads.

The slice repeated ``slice-route-11``: 27,868 cells, 3,633.1 um2, func setup +7.7 ps at SS and hold
+5.0 ps at FF in the flow's final report, and SIGNOFF PASS with 28 checks (the lock compared, 13
figures recorded, none moved).

The top, from the flow's own reports (func setup at SS; hold worst over modes and corners):

.. code-block:: text

   stage                                      func setup SS          hold
   tree (placement RC)                        +1.8 ps                capture FF -14.3 ps (one endpoint)
   global route (0 overflow)                  -4.3 ps, TNS -16.6     shift and capture FF +1.6 ps
   detailed route, ECO round 1's extraction   -22.1 ps               -1.9 ps
   ECO round 2's extraction                   -24.6 ps               +7.1 ps
   threshold-voltage trim's extraction        -14.5 ps               +8.8 ps (FF)
   final (finish stage's extraction)          +2.7 ps, TNS 0         shift and capture FF +4.7 ps

The figures up to round 2 repeat ``top-route-12``'s, as the flow repeats at its fixed thread counts.
ECO round 1 listed 327 capture pins and met 317 of them with 317 hold buffers, added 800 repeaters
and 343 func hold buffers, and routed all 59,927 signal nets again; round 2 listed 50 capture pins
(lacks of 0.0 to 6.0 ps against its 10 ps margin) and met 36, and routed all 62,537 nets again,
with 0 router markers. Each full route moved the worst setup path by 10 to 25 ps, and the trim,
which changes no wire, closed it: 182 cells to SLVT, 5 swaps undone for hold. The final top has
59,255 cells, 8,833.7 um2, 3,313 hold buffers (3.67% of cell area) and 1.6% SLVT cells.

The capture pins that the ECO left, each with its capture hold at FF against the ECO's 10 ps margin
(``9_eco_2_hold_test_modes.txt``): ``u_slice0/alu_ready`` (+6.1 ps, a buffer would take func setup
to -18.1 ps), ``u_slice1/alu_ready`` (+8.5 ps, -23.7 ps), eleven data inputs of the fetch
sequencer's ``iss_instr`` registers (+8.1 ps to +10.0 ps) and ``u_apb_regs.command_addr[3]``'s scan
input (+4.0 ps, which func does not time for hold at every corner).

Sign-off of the top: SIGNOFF PASS, 29 checks, the lock compared and 17 figures recorded.

.. code-block:: text

   setup/func/SS         +3.462 ps  u_task_scheduler.pick_valid to u_fetch_sequencer.iss_instr[27]
   output_setup/func/SS  +6.223 ps  u_output_store.head_beat to tile_data[68]
   hold/func/FF          +7.853 ps  dec_instr[76] to u_task_scheduler.in_instr[76]
   hold/shift/FF         +4.725 ps  u_output_store.g_slice[3].data[37] to u_apb_regs.command_addr[3] (scan input)
   hold/capture/FF       +4.210 ps  alu_ready[0] to u_slice0/alu_ready
   capacitance           21.04 fF against 23.04 fF (FF), no pin over in slew or load
   ir                    0.80% on VDD, 0.72% on VSS; power 337.2 mW with the slices
   drc 0, router markers 0, lvs pass, clk port skew 35.3 ps (at most 46.9)

The release runs after the make (``signoff run signoff/NAME.toml --release -j 4`` with an
``--out`` of their own, in the same clone): SIGNOFF PASS for the slice, 29 checks, and SIGNOFF PASS
for the top, 30 checks, whose record check found the 19 figures that the make had recorded.

The make's summary line also named the top's flow step as failed: ``make LEVEL=register_store gds
views`` stopped on ``No rule to make target 'build/register_store/views/register_store_ss.lib'``,
since the views rule needs a level's ``views.sdc`` and only the slice has one; the top's Liberty
views are written by ``make handoff``. The GDS, the abstract and every stage had been made, and
sign-off does not read the top's views. The target has asked for them since it was written, so
the earlier runs of ``make signoff`` would have stopped at the same step; their records do not
mention it. Commit 0278864 asks for the top's GDS alone, and ``make signoff`` ran again at 0278864 in
the same build folder, where every stage was up to date and nothing was rebuilt: the slice and the
top gave SIGNOFF PASS again with the same figures, every project check gave the same report, and
the make ended with ``make signoff failed: flat_timing``. The reports in ``runs/checks/`` are
those of this second make.

The project's checks in the same make: ``shift_simulation``, ``reset_simulation``,
``netlist_bist``, ``peak_ir``, ``hold_buffer_share``, ``slice_utilization``, ``channel_width`` and
``slvt_share`` pass (reports in ``runs/checks/``). ``flat_timing`` fails:

.. code-block:: text

   func           ss  setup +3.5 ps   hold +24.5 ps
   func           ff  setup +155.0    hold +5.9 ps
   shift          ss/ff               hold +24.5 / +4.7 ps; crossings between shift groups 1,538 ps or more
   capture        ss  hold +3.0 ps
   capture        ff  hold -9.5 ps    alu_ready[0] -> slice 0 u_dispatch.alu_valid (also -8.1, -8.0 ps into slice 0's entries)
   capture_groups ff  hold top -> slice 0 -9.5 ps, top -> slice 1 -7.4 ps, top -> slice 2 -5.4 ps,
                       top -> slice 3 +10.7 ps; every group's own paths and every other crossing hold
   capture_groups ss  hold +3.0 ps (top -> slice 1) and more

Func, shift and the chain crossings pass flat now, and the only misses are ALU ready inputs into
slices 0 to 2 in capture at FF. The paths, read in a probe of the same flat netlist at FF (the flat
check's setup with ``report_checks -format full_clock_expanded`` from ``alu_ready[0]``):

.. code-block:: text

   mode     launch reference register  slice 0 register clock   data path   hold
   func     306.3 ps (clk)             376.3 ps                  98.7 ps     +11.8 ps
   capture  267.4 ps (scan_clk_top)    358.7 ps                  98.7 ps      -9.5 ps

The slice's register is 70.0 ps behind the budget's reference in func and 91.3 ps in capture, and
the slice's own hold buffer on ``alu_ready`` (43.5 ps) covers only the first. In func every group's
mux takes ``clk`` from one tree. In capture each group has its own scan clock port, and the five
ports lie together on the west edge: slice 0's scan clock runs about 160 um to its mux, with the
capture step's delay buffer at the mux taking 81.8 ps from the port buffer's output at FF, and
slices 1 and 2's run about 300 um and 210 um to muxes at x = 207 um (slice 3's, 70 um). The capture step balanced the groups at
SS with placement parasitics; a path whose delay is mostly wire shrinks less from SS to FF than
the core's, whose delay is mostly cells, so the balance made at SS leaves the slices late at FF.
The sign-off's view of the slice reads the same input at +4.2 ps, 13.7 ps better than flat timing.
The ECO's capture repair listed ``u_slice0/alu_ready`` and ``u_slice1/alu_ready`` and left them,
since a buffer there would cost func setup 18 to 24 ps on the same input.

What would answer it, not yet run: balance the scan clocks of the capture step at FF as well as at
SS on routed parasitics, with the slices' capture arrival taken against their func arrival, and
drive the long scan clock wires with repeaters so that they scale like the core's tree. The paths
the other way leave room for it: from slices 0, 1 and 2 into the top, capture holds by 76.6, 81.3
and 75.0 ps at FF with the groups clocked apart, so those slices' scan clocks could arrive 10 to
15 ps earlier in capture without a miss in that direction.

The trim stage's own timing after its round of swaps read setup -1,348.7 ps at SS and -933.3 ps at
FF, and the stage stopped after that round, where the finish stage's extraction of the same
database reads +2.7 ps and sign-off +3.5 ps. The stage's figure after its swaps is therefore wrong
somewhere in its own session; this was not looked into further, and the stage ended after one round
where it allows ten.

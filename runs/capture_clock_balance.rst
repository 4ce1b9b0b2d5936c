Capture clocks of the slices, ECO routing and the trim's timing
===============================================================

Runs ``top-route-15`` (floorplan to global route), ``top-route-16`` (tree to sign-off, on
``slice-route-16``'s views, in the working build folder), ``slice-route-17`` (the slice of a
``make signoff`` at 1d6f203, stopped at the top's tree to give the machine to ``top-route-16``),
and trials of the ECO's routing and the trim on ``top-route-14``'s databases. They follow
``top-route-14`` (``runs/clean_signoff.rst``), whose only miss was flat capture hold at FF on the
ALU ready inputs into slices 0 to 2.

Cause
-----

In capture each slice's group is clocked from its own scan clock port. The five ports stood
together on the west edge, 70 to 300 um from the slices' clock muxes, and the design repair had
left at most two buffers on each wire. The capture step of the clock delay balanced the slices at
SS on placement parasitics. A clock path whose delay is mostly wire shrinks less from SS to FF
than the core's tree, whose delay is mostly cells, so at FF the slices' registers sat 21.3 ps
later against the core in capture than in func (91.3 ps against 70.0 ps behind the budget's
reference), and the slice's hold buffer on ``alu_ready``, sized for func, fell short.

Changes
-------

Commit eaafe91:

- ``scan_clk_s0`` and ``scan_clk_s3`` enter at the south and north ends of the band's west edge,
  ``scan_clk_s1`` and ``scan_clk_s2`` at those of the east edge, each beside its slice's clock mux.
- The capture step rebuilds each slice's scan clock wire as a trunk of clock buffers at most 35 um
  apart, the spacing of the core tree's trunk (26 to 39 um in ``top-route-14``).
- The func step measures each group's offset from the core's registers at SS and FF on global
  routes. The capture step routes globally as well and brings each slice to its func offset, less
  ``capture_clock_lead``, with buffers ahead of the mux's scan input, aiming at the mean of the two
  corners' errors.
- Each stage's timing report writes the groups' mean arrivals and offsets at SS and FF in func and
  capture (``*_clock_groups_MODE.txt``): at placement, at global route and at the end.
- ``flat_timing`` writes the hold path from ``alu_ready[0]`` with both clock paths expanded
  (``MODE_CORNER_alu_ready.txt``), which gives the clock positions quoted above.

``top-route-15`` and ``top-route-16``
-------------------------------------

Both were built from the floorplan (``top-route-15``) or the tree (``top-route-16``) in the working
build folder, on ``slice-route-16``'s views and ``top-route-14``'s synthesis. ``top-route-15`` took
a capture clock lead of 30 ps, from the window that ``top-route-14``'s flat paths left at FF (the inputs into
the slices about 12 ps at the func offset, the outputs 58.7 to 81.3 ps in capture). Its capture
step read every slice within 2 to 9 ps of the target at both corners, but at the global-route
stage the slices stood 49 ps ahead of func at FF, and slice 1's paths into the output store missed
capture hold at FF by 10.7 ps. ``capture_clock_lead`` became 0 (commit eaafe91), and ``top-route-16`` was built
from the tree with it.

Slice offsets from the core's registers (ps, the four slices' range), read by the stage reports:

.. code-block:: text

   run            stage          func SS        func FF      capture SS     capture FF
   top-route-15   global route   -26 .. -27     -4 .. -6     -79 .. -85     -54 .. -59
   top-route-16   placement      -9 .. -16      +2 .. +6     -19 .. -23     -16 .. -19
   top-route-16   global route   -26 .. -28     -5 .. -6     -15 .. -21     -11 .. -16

The trunks came out with one buffer for the 69 um wires of slices 0, 1 and 3 and two for slice 2's
70 um, because the step divided two integers, and the capture chains with two or three buffers.
Counted in floating point (commit b02e949), the same step on ``top-route-16``'s tree database
builds trunks of 2, 2, 3 and 2 buffers and chains of 2, 2, 1 and 2, and leaves every slice within
11 ps of its func offset at SS and FF on global routes (the mean of the two corners -0.9 to
-1.8 ps). ``top-route-16`` itself was built before that fix. At its global route the slices'
capture clocks stand 6 to 12 ps after func at SS and 5 to 10 ps ahead of it at FF, where
``top-route-14`` had them 21 ps behind at FF.

At the end of ``top-route-16`` (extracted parasitics) the slices stand 2 to 15 ps ahead of the
core in capture at SS and 5 to 11 ps at FF, against 12 to 22 ps and -3 to +4 ps in func.

Results of ``top-route-16``
---------------------------

The flow's final reports (extracted, SS and FF):

.. code-block:: text

   mode     corner  setup      hold
   func     SS      +2.1 ps    +24.6 ps
   func     FF      +164.2     +8.5
   shift    SS/FF   +622.4     +20.1 / +8.5
   capture  SS/FF   +874.4     +20.1 / +8.5

59,265 cells, 8,839.3 um2, hold buffers 3.72% of the cell area, SLVT 1.7%, 0 router markers
(``top-route-14``: +2.7 ps, 59,255 cells, 8,833.7 um2, 3.67%, 1.65%).

``make check-flat_timing`` on it passes (``flat_timing PASS``, slice ``slice-route-16``):

.. code-block:: text

   mode            corner  top-route-14                 top-route-16
   func            SS      setup +3.5 ps                setup +0.3 ps
   func            FF      hold +5.9 ps                 hold +3.8 ps
   capture         FF      hold -9.5 ps                 hold +5.8 ps
   capture_groups  FF      top to slices 0..3:          top to slices 0..3:
                           -9.5, -7.4, -5.4, +10.7 ps   +21.2, +17.4, +20.9, +28.3 ps
   capture_groups  FF      slices to top +58.7 to       slices to top +40.9 to +47.0 ps
                           +81.3 ps
   shift           SS/FF   crossings 1,538 ps or more   crossings 1,543.9 ps or more

The hold path from ``alu_ready[0]`` into slice 0 at FF (``flat_timing``'s
``MODE_ff_alu_ready.txt``) now puts the slice's register 68.2 ps behind the budget's reference in
func (310.7 and 378.9 ps) and 60.2 ps in capture (282.1 and 342.3 ps), with hold +13.2 and
+21.2 ps; ``top-route-14`` had 70.0 and 91.3 ps, +11.8 and -9.5 ps.

Func setup at SS is +0.3 ps flat and +2.1 ps in the flow, 3.2 ps and 0.6 ps below ``top-route-14``.
The worst paths are of the same kinds as before: the beat buffer's head pointer into
``tile_data[67]`` (+0.3 ps flat, +2.1 ps in the flow), then the scheduler's heads into
``iss_instr`` and the attribute inputs. The moved pins and the second ECO round's route shifted
them. The new clock path cannot add to them: the capture trunks and chains sit ahead of the
muxes' scan inputs, which func holds unused.

The project's other checks on it pass: ``shift_simulation``, ``reset_simulation``,
``netlist_bist``, ``hold_buffer_share``, ``slvt_share``, ``channel_width``, ``slice_utilization``
and ``peak_ir`` (the top 1.00% on VDD and 1.08% on VSS in ``func``, 0.14% and 0.17% in ``shift``,
against 2.5%).

Sign-off (``signoff run signoff/register_store.toml -j 8`` with its own output folder, the slice's
``slice-route-16`` sign-off beside it) fails ``electrical``: one net, driven by ``place5996``
(BUFx10 in SLVT, 36 loads), reaches 320.4 ps of slew at SS and 338.0 ps at FF on 8 of its pins,
against the 320 ps limit, in every mode. Its driver comes from the placement repair, and the trim
gave it its SLVT twin. Neither ECO round listed the net, which each round does for a slew within 5%
of the limit on its own extraction at SS or FF, so the second round's route of every net, the
last change to its wire, is the likely cause; the rounds' slews on it were not recorded.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/FF: 8 pins over; worst _70888_/B1 0.338 ns (at most 0.32)
   SIGNOFF FAIL register_store (not signed off): 29 passed; failed: electrical

Every other check passed, ``drc``, ``routing``, ``slack``, ``clocks``, ``ir``, ``levels`` and
``record`` among them. The top's ECO now widens the driver of each net within 15% of the slew limit
(``eco_slew_margin`` in the top's settings), which would list ten nets of ``top-route-16``'s final
database. That change has not been run. One ``make signoff`` from an empty build folder with it is
the next step.

ECO routing
-----------

Each ECO round destroyed every signal wire and routed the design again, which moved the worst
setup path by 10 to 25 ps from the wires the repair had been timed on. The round now destroys only
the wires of the nets whose pins changed and of every cell added, resized or moved or standing
within 1 um of one, and the router keeps the rest. Trials of the first round on ``top-route-14``'s
routed database:

.. code-block:: text

   nets routed again                         result
   6,898 (changed cells only)                DRT-1231 on an untouched flop's scan enable, 4.5 min in
   same session, every net again             11,283 markers kept through 64 iterations, stopped
   18,986 (with neighbours), own session     DRT-1231 on a flop's scan input in iteration 2, 23 min in
   every net, fresh session                  16,486 and 3,505 markers after iterations 0 and 1, stopped

The route now runs in a session of its own (``flow/eco_route.tcl``), and a fresh session routes
every net when it stops or ends with markers. In ``slice-route-17`` the slice's round touched
1,591 of its 28,628 nets and routed clean in 6.5 minutes (10 minutes before), and the slice signed
off with setup +16.5 ps at SS, where ``slice-route-16`` had +7.7 ps with the same cells (27,868)
and hold buffers (1,723). The top's first round touches about a third of its nets, so a round
that touches more than a tenth (``eco_route_touched_share``) routes every net at once (commit
ba2d482). In
``top-route-16`` the first round routed every net (62,791) and the second touched 4,037 nets, whose
route stopped with DRT-1231 on an untouched flop's scan enable 2.5 minutes in. A fresh session then
routed every net. At the top the router's pin access fails wherever wires are kept near new cells,
so the top's rounds still route every net; the slice's round keeps its untouched wires.

Test-mode hold in the ECO
-------------------------

The ECO lists each pin that misses hold in capture on the round's input and gives it hold buffers
until its func hold slack has grown by the capture lack. The growth was counted from after the
round's func hold repair, so a path that both modes lacked was buffered for both. In
``top-route-16``'s first round this gave 814 buffers for capture at 689 listed pins, 571 of them
in the output store on paths out of the slices, such as ``g_slice[1].data[80]``, where func lacked
23.3 ps (SS) and 12.1 ps (FF) on the input and capture 42.3 and 41.9 ps. The growth now counts from
the func slack on the round's input (commit 83225e8), and the same round then gave 571 buffers.

Threshold-voltage trim
----------------------

In ``top-route-14`` the trim's log read setup -1,348.7 ps at SS after its first round, where the
finish stage's extraction of the same database read +2.7 ps. Run again on the same input with the
figures taken from a path search, its round 0 read +2.7 ps, and a report of the paths under 0 ps in
the session of the old script found none: ``sta::worst_slack`` kept a stale tally after the
``swapMaster`` calls. The stage had stopped after round 0 because no cell on a path within 3 ps had
a twin left, not because of the figure. The trim took the top's setup at SS from -14.5 ps to
+2.7 ps. In ``top-route-16`` it ran three rounds (-52.7, -12.9, -0.8 and +2.1 ps at SS) and
stopped with no cell left to swap, and the finish stage's extraction read +2.1 ps.

How ``top-route-16`` was built
------------------------------

``make LEVEL=register_store gds`` in the working build folder, on ``top-route-15``'s placement and
``slice-route-16``'s views. The tree and both routes ran at eaafe91. The first ECO round ran at
ba2d482 and failed after its route had ended clean, because ``flow/eco.tcl`` was edited (83225e8)
while the round ran and OpenROAD reads its script as it goes, and make deleted the round's
database. The edit had also changed a comment of ``flow/clock_delay.tcl``, so make would have
built the tree again: that stamp was set back by hand to keep the tree, and ``make`` then ran
every stage from the first ECO round on at 83225e8. It is no clean run.

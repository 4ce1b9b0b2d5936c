Output-store drain with the kit's read data
===========================================

Runs ``slice-route-19``, ``top-route-19``, ``top-route-20``, ``slice-route-20`` and ``top-route-21``, each
pair from an empty build folder on a fresh machine, ``top-route-22``, the flat hold stage on
``top-route-21``, and ``slice-route-21`` with ``top-route-23``, a ``make signoff`` from an empty build
folder that was stopped in the top's flat hold stage. They follow release 1.0 (``runs/release.rst``).

Cause
-----

The drain took beat 1 of every row one cycle or more after the row's read, from the macro outputs.
The kit's behavioural model of fakeram_256x128 drives its read data unknown after an edge with
``ce_in`` low and returns the old row on a write, so only the cycle after a read gives the row. The
project's macro model held its read data, so no testbench run saw it. With a copy of the model
changed to the kit's read data, the top bench on 45473c6 failed 10 of its 16 runs, the first miss
being:

.. code-block:: text

   BENCH FAIL tile 0 row 0 lane 2 drained c9df0177, expected 30000004 (cycle 1636)

Under sign-off's Verilator (``--x-assign unique``) the unknown value is one pseudo-random word for
the whole run.

Fix
---

9de5ec2 gives each beat a spare entry behind its port entry. A row is read only when both spare
entries will be free in the next cycle, and both beats are taken in the cycle after the read.
fa5d0d8 gives both macro models the kit's read data and adds the ``drain`` run.

With both models giving the kit's read data, the top bench on 9de5ec2 passes its 16 runs, and the
new ``drain`` run fails on the drain of 45473c6 in the case of design review C1 (a full-mask write
of the next tile to row 0, granted between the two takes of row 8, on a copy of the model that holds
its read data over idle cycles):

.. code-block:: text

   tile 1 row 8 lane 2 drained 30000004, expected 3000190c

Drain rate with ``tile_ready`` high (``drain`` run, beats 64 to 511 of a tile):

.. code-block:: text

   output writes of the next tile          45473c6   9de5ec2
   none                                      1.000     1.000
   partial mask, one every 8 cycles          0.752     0.875
   partial mask, one every 4 cycles          0.500     0.875
   full mask, one every 4 cycles             1.000     1.000

Throughput of the eight-task mix (``tests/ipc_sweep.py``, ``runs/ipc_sweep.rst``): 0.8922, 0.8985
and 0.8990 at 4, 6 and 8 collector entries, where 45473c6 gave 0.8930, 0.8980 and 0.8990. At 4
entries the mix takes 3,443 cycles in place of 3,440. The drain's own cycles are the same. The runs
first differ in the second tile's drain, where an output write of the next tile reaches the store a
cycle earlier, because ``drain_row`` now advances in the cycle after a row's read. Two variants were
run on the bench and not kept: advancing ``drain_row`` one cycle later, through a register, gave
0.8930 (3,440 cycles), and advancing it when beat 1 enters its port entry gave 0.8917 (3,445
cycles). So the figure moves by a few cycles either way with the cycle in which a row is released, and
the design keeps the earliest safe release. The specification's target is 0.85.

``top-route-19``
----------------

The top on 9de5ec2, with ``slice-route-19``. At global route, func setup at SS was -36.9 ps (TNS
-2,315.5 ps), every one of the 30 worst endpoints a ``tile_data`` port:

.. code-block:: text

   -36.9     9      u_output_store.head_beat$_SDFF_PN0_/QN     tile_data[90]
   -36.1     9      u_output_store.head_beat$_SDFF_PN0_/QN     tile_data[184]

The head pointer's select net of 265 loads passed six buffers, about 300 ps from the register's
output to the last mux, where ``top-route-18`` met the path by 5.6 ps. bc9e1ac selects each 32-bit group of ``tile_data`` by a
copy of the head pointer of its own. Synthesis merges equal registers written in RTL (a test
synthesis of the output store alone joined all eight copies into ``head_beat``), so each copy is a
kit flop behind a wrapper. The run was stopped in its first ECO round.

``slice-route-19`` and ``top-route-20``
---------------------------------------

The slice, from an empty build folder at 9de5ec2, repeated ``slice-route-18`` figure for figure in
27 minutes from synthesis to views: setup +16.5 ps at SS, hold +5.9 ps at FF, 3,633.1 um2. Its
sign-off (``--record``) gave SIGNOFF PASS, 28 checks.

The top at bc9e1ac, on the slice's views. Its make was stopped by mistake during detailed routing.
The router's session ran on to its end and wrote its database (0 violations), and the same make was
started again, which found the stage up to date by content and went on.

.. code-block:: text

   stage                        func setup SS   func hold FF   test-mode hold FF
   global route                      -2.4 ps         6.1 ps         -5.0 ps (capture)
   ECO round 1 (before repair)      -19.2 ps        min -13.6 ps (the round's own report)
   ECO round 2 (before repair)       -9.2 ps        min  -6.4 ps (the round's own report)
   threshold-voltage trim       one round, 70 cells to SLVT
   final (extracted)                 +3.1 ps         9.5 ps          5.1 ps (shift)

No ``tile_data`` path was among the worst endpoints listed at global route. Final: 61,697 cells, 9,205.2 um2, hold buffers
4.34% of cell area, SLVT 1.35% of cells.

The sign-off (``signoff run signoff/register_store.toml -j 8 --record``) gave SIGNOFF OPEN, 28
checks passed, with ``size`` open (46,493 cells against 24,000, ``signoff/pending``):

.. code-block:: text

   setup/func/SS          +3.3 ps  u_attribute_path.g_place[0].row[3] -> u_task_scheduler.wait_flight[1][47]
   output_setup/func/SS   +4.2 ps  u_output_store.g_beat[1].data[129] -> tile_data[129]
   hold, every mode, FF   +5.4 ps
   IR at the workload     0.81% VDD, 0.66% VSS (339.8 mW)

The nine own checks, each ``make check-NAME`` in the same build folder, passed: flat timing func
+3.3 ps at SS and +6.0 ps at FF, shift and capture hold +5.4 ps at FF, top into slices 0 to 3 with
the groups apart +44.0, +33.5, +40.7 and +46.2 ps at FF; the shift simulation 25,870 flops in 16
chains with 0 mismatches; peak IR of the top 1.05% on VDD in ``func``. The reports are in
``runs/checks/``.

``make signoff`` at bc9e1ac in the same build folder then found every stage up to date and ran both
sign-offs with ``--record`` and the nine own checks again, with the same results: slice SIGNOFF
PASS (28), top SIGNOFF OPEN (28 passed, ``size`` open), every own check passing. The make reported
no failed step, since the OPEN verdict does not fail it. Not run: the release runs (``signoff run --release``), since the top's
sign-off is open.

Release at the read (593ce59)
-----------------------------

``drain_row`` now counts the rows read, so an output write of the next tile to a row is eligible
from the cycle after the row's read, one cycle earlier than in 9de5ec2. The write still passes the
pick, a slice and the ALU before it reaches the macro, so it is written after both beats were
taken. The top bench on 593ce59 (``signoff run --only bench``) passed its 16 runs, and the
``drain`` run's rates did not change. ``ipc-sweep-5`` (``runs/ipc_sweep.rst``):

.. code-block:: text

   collector entries          4        6        8
   ipc-sweep-4 (bc9e1ac)   0.8922   0.8985   0.8990
   ipc-sweep-5 (593ce59)   0.8938   0.8941   0.8946

At 4 entries the mix takes 3,437 cycles. At 6 and 8 entries the mix fell by about 0.0045, which was
not looked into, since the design is built with 4.

``slice-route-20`` and ``top-route-21``
---------------------------------------

Both levels at 593ce59, from an empty build folder on a fresh machine. The slice repeated
``slice-route-19`` figure for figure in 45 minutes from synthesis to views, beside a CI run on the
same machine, and its sign-off
(``--record``) gave SIGNOFF PASS, 28 checks, setup +16.5 ps at SS and hold +5.9 ps at FF.

.. code-block:: text

   stage                        func setup SS   hold
   synthesis                        +150.6 ps
   placement                          +3.6 ps   53,836 cells, 77.3%
   clock tree                         +0.9 ps   +0.5 ps (func SS)
   global route                       +0.1 ps   +2.3 ps (shift FF), 0 overflow
   detailed route                               0 violations
   ECO round 1 (before repair)       -43.0 ps   -21.9 ps; 466 hold buffers, 804 repeaters, every net routed again, 0 markers
   ECO round 2 (before repair)        -6.5 ps   -9.1 ps; 48 hold buffers, 3,398 touched nets routed again, 0 markers
   threshold-voltage trim       one round, 74 cells to SLVT
   final (extracted)                  +3.8 ps   +9.3 ps (shift FF)

The top took 2 h 15 min from synthesis to GDS. Final: 60,676 cells, 9,115.6 um2, hold buffers 3.52% of cell area, SLVT 1.50% of cells. In round 2
the touched nets were rerouted with the other wires kept, and the router finished with no marker.

The first sign-off (``signoff run signoff/register_store.toml -j 8 --record``) gave SIGNOFF FAIL,
27 checks passed, ``size`` open and ``crossings`` failed:

.. code-block:: text

   fail other/u_apb_regs.prdata: u_apb_regs.scratch: matches no crossing that an earlier entry has not taken

In this layout the scan stitch left no ``scratch`` register at a chain end, so the entry for the
``pclk`` registers that reach ``scan_out`` in func names ``prdata`` alone now. ``--only crossings``
then passed, 11 of 11 items.

The second sign-off gave SIGNOFF OPEN, 28 checks passed, ``size`` open:

.. code-block:: text

   setup, every mode, SS   +3.8 ps  (setup_slack_ns 0.003757)
   hold, every mode, FF    +9.1 ps  (hold_slack_ns 0.009054)
   size                    46,401 cells against 24,000
   IR at the workload      0.85% VDD, 0.69% VSS (339.7 mW)
   bench                   16 of 16, eight-task mix 0.8938 IPC in 3,437 cycles

The nine own checks, each ``make check-NAME`` in the same build folder: eight pass, and
``flat_timing`` fails on capture hold at FF, flat:

.. code-block:: text

   capture  ff  setup_wns_ps 906.6 hold_wns_ps -0.7
   capture_groups ff  crossing scan_clk_top -> scan_clk_s3  setup_wns_ps 5769.5 hold_wns_ps -0.7

   Startpoint: alu_ready[3] (input port clocked by scan_clk)
   Endpoint: u_slice3/u_dispatch.alu_valid$_SDFF_PN0_
    275.8  275.8   clock network delay (propagated)
     43.6  360.2 v u_slice3/hold6111/Y (HB4xp67_ASAP7_75t_L)
    376.6          data arrival time
    360.3  360.3   clock network delay (propagated)
    377.3          data required time
     -0.7   slack (VIOLATED)

The port's input delay counts from the mean arrival at the top's flip-flops (275.8 ps at FF), and
slice 3's flip-flops are clocked 84.5 ps later. The sign-off's ``slack`` check times the slice by its
Liberty view and passes. ``top-route-20`` met it, and the same
path into slice 0 missed by 9.5 ps in ``top-route-14``. It was mended in ``top-route-22`` (below).
The other figures: func setup +3.8 ps at SS and hold +0.4 ps at FF, shift hold +6.0 ps at FF, the
shift scan simulation 25,861 flip-flops through 16 chains with no mismatch, peak IR of the top
1.00% on VDD and 1.03% on VSS in ``func``. The reports are in ``runs/checks/``.

``top-route-22``: the flat hold stage
-------------------------------------

The ECO rounds time each slice by its Liberty view, and a view cannot show how a path from the top
meets the registers inside the slice. The top's flow therefore gained a last stage after the
threshold-voltage trim, ``9_eco_flat`` (``flow/eco_flat.tcl``, commit 198c92d). It times the
cluster flat, the top's netlist and extraction with each slice's netlist and SPEF, in func, shift
and capture at SS and FF, each in an OpenSTA session of its own (``flow/flat_hold.tcl``, with the
session set-up that the flat timing check also uses). Each slice input that a path from the top
crosses with a flat hold slack under 5 ps is listed with what it lacks. The stage puts hold
buffers ahead of each listed input until its hold by the views has grown at each corner by that
amount, and keeps a buffer only where the flat setup slack through the input, less the buffer's
cost at SS by the views, and the views' own setup slack stay at 5 ps or more. The touched nets
are then routed with the other wires kept.

``make LEVEL=register_store gds`` ran the stage on ``top-route-21``'s trimmed database and then the
finish and GDS stages. The earlier stages' inputs were unchanged, so none ran again. The flat
sessions took 8 minutes at 3 x 4 threads. Capture at FF listed 23 slice inputs and func at FF 5,
25 in all, and no other mode or corner listed any. The route of the touched nets took 4 minutes.

.. code-block:: text

   slice inputs listed            25 (alu_ready of slices 0 and 3, res_tag and res_data bits)
   lacked at FF                   0.5 to 5.7 ps
   buffered                       24, one HB1xp67 each, 9.8 to 14.8 ps gained at FF
   left                           u_slice0/alu_ready: flat setup would fall to 5.0 ps
   u_slice3/alu_ready             lacked 5.7 ps, gained 10.6; setup 21.9 ps by the views, 7.7 flat (estimated)
   nets routed again              48, 0 markers
   final                          60,700 cells, 9,117.0 um2, hold buffers 3.53%, SLVT 1.50%
   flow's report, extracted       func setup +3.8 ps at SS, hold +9.3 ps (shift, FF)

The sign-off (``signoff run signoff/register_store.toml -j 8 --record``) gave SIGNOFF OPEN, 28
checks passed, ``size`` open, with the figures of ``top-route-21``: setup +3.8 ps at SS, hold +9.1
ps at FF, IR 0.85% on VDD and 0.69% on VSS at 339.7 mW, bench 16 of 16, eight-task mix 0.8938 IPC.
All nine own checks pass. ``flat_timing``:

.. code-block:: text

   func     ss  setup_wns_ps 1.6 hold_wns_ps 18.0
   func     ff  setup_wns_ps 180.3 hold_wns_ps 6.0
   shift    ff  setup_wns_ps 792.2 hold_wns_ps 6.0
   capture  ff  setup_wns_ps 906.6 hold_wns_ps 1.1
   capture_groups ff  crossing scan_clk_top -> scan_clk_s0 .. s3  hold_wns_ps 1.1, 10.1, 17.0, 5.1

Slice 3's worst capture hold from the top rose from -0.7 to +5.1 ps at FF, less than the 10.6 ps
that the views gave the buffer. Two figures are thin. Capture hold at FF is +1.1 ps from ``alu_ready[0]`` into slice 0, the input
that the stage left. Flat func setup at SS fell from +3.8 to +1.6 ps, on ``alu_ready[3]`` into slice
3's output clock gate enable (``u_dispatch.u_out_gate``): the stage estimated 7.7 ps after the
buffer, 6.1 ps more than the flat timing of the routed result. The buffer's new nets carry no
extracted parasitics in the edit session, so the estimate left out their wires; whether that
accounts for all of the 6.1 ps was not measured. The same path had 30.4 ps before
the stage. Both ports drive a short hold path (``alu_valid``) and a long setup path (the clock
gate's enable) inside the slice, so a buffer at the top delays both. The sign-off's own slack
check, timing the slices by their views, is unchanged at +3.8 ps, whose worst path lies in the
scheduler.

The flat timing check's set-up moved into the shared session file. Its shift bad input, the top's
netlist with slice 0's scan inputs tied low (made from the stage's input netlist), still fails it
with "0 chain crossings timed".

The hand-off, ``make handoff HANDOFF_RUN=top-route-22 HANDOFF_SLICE_RUN=slice-route-20
HANDOFF_THREADS=4`` in a fresh clone at 198c92d with ``HANDOFF_SOURCE`` set to the build folder,
took 21 minutes and wrote nothing into that folder, as listings of its files before and after
showed. ``make handoff-check`` gave ``handoff_check PASS``, 35 of 35 items, in 2 minutes. The
pin-order files changed only in their header line, and the integration notes give the new views'
figures. Against ``top-route-20``'s hand-off, the views' worst output slack moved to
``tile_data[184]`` (-25.6 ps at SS, from -29.1 ps), the published insertion delay of ``clk`` to
501.8, 373.3 and 300.4 ps at SS, TT and FF, and every port budget's reference register changed.
The integration notes gave 46 and 47 M9 supply stripes in the top's LEF, where this LEF and the
DEF have 45 of ``VDD`` and 46 of ``VSS``. ``top-route-20``'s LEF was not read again to see whether
the earlier figure was a miscount.

``make signoff`` at 848b3f6 in the same build folder (16:57 to 18:00) found every stage up to date
and ran the slice's sign-off (SIGNOFF PASS, 28 checks), the top's (SIGNOFF OPEN, 28 passed,
``size`` open) and the nine own checks, which all passed, and exited 0. Its figures in
``runs/signoff.csv`` and its check reports equal those above but for run times.

``slice-route-21`` and ``top-route-23``: ``make signoff`` at ab00411 from an empty build folder
--------------------------------------------------------------------------------------------------

One ``make signoff`` at ab00411 in a fresh clone beside the locked limits, from an empty build
folder on a fresh machine, started at 19:52. ab00411 moves the route of an edited database, which
the ECO rounds and the flat hold stage share, into ``flow/eco_edit.tcl``, and changes no setting.

The slice repeated ``slice-route-20`` figure for figure: synthesis to views in 58 minutes (19:52 to
20:50), 24,488 cells at synthesis, func setup +16.5 ps at SS and hold +5.9 ps at FF in the flow's
final report, and its sign-off (``--record``) gave SIGNOFF PASS, 28 checks, with 3,633.1 um2 of
cell area. The figures it wrote to ``runs/signoff.csv`` were those already there.

The top started at 21:05 and repeated ``top-route-21`` (and ``top-route-22``) at every stage it had
finished when it was stopped:

.. code-block:: text

   stage                        top-route-23                          top-route-21
   placement                    53,836 cells                          53,836 cells
   global route                 func setup +0.1 ps SS, hold +2.3 ps   +0.1 ps, +2.3 ps (shift FF)
                                (shift FF)
   detailed route               22:03 to 23:02
   ECO round 1 (before repair)  -43.0 ps, -21.9 ps; 466 hold buffers,  the same
                                804 repeaters, every net routed
                                again, 0 markers
   ECO round 2 (before repair)  -6.5 ps, -9.1 ps; 48 hold buffers,     the same
                                3,398 touched nets routed again,
                                0 markers
   threshold-voltage trim       74 cells to SLVT, 2 undone for hold;   74 cells to SLVT
                                setup -14.5 -> +3.8 ps at SS
   flat hold stage              25 slice inputs listed, 24 hold        the same (top-route-22)
                                buffers, 48 nets to route again

The run was stopped at 01:16, during the flat hold stage's route of its 48 touched nets, so that
the work could land. That route, the finish, the GDS, the top's sign-off and the nine own checks
were not reached, so the run neither shows that ab00411 repeats ``top-route-22`` to the end nor
completes a ``make signoff`` from an empty build folder. On the previous machine, a rerun of the slice's ECO
round and of the top's first ECO round at ab00411, in a copy of the build folder of
``top-route-22``, gave databases byte for byte equal to the earlier ones; that machine was replaced
before the later top stages of that rerun ended.

Not run on this layout: the release runs (``signoff run --release``), since the top's sign-off is
open.

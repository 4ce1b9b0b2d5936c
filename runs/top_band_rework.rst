Band floorplan, clock gate copies and the first routed top
==========================================================

Runs ``top-place-3`` and ``top-cts-2`` (RTL of commit 9007eaa, flow of commit 9be4294) and
``top-cts-3`` (RTL after freeze, commit b4f516f), each ``make LEVEL=register_store`` with 4
threads on the views of the routed slice (``slice-route-6``). They follow the first clock tree and
global route of the top (``runs/top_first_route.rst``).

Floorplan
---------

The first global route overflowed beside the two inner output-store macros. A count of the nets
whose pins lie on both sides of a vertical cut through the band of the placed top
(``top-place-2``) gave the east-west traffic that a macro column has to carry:

.. code-block:: text

   x (um)        4    20    36-52   68-80   100-116   132-164   180-196   228-244   260-272
   nets cut    577   825   ~1,160  ~1,800    ~1,450    ~1,650    ~1,560      ~740      ~600

A standing macro blocks M1 to M4 over 84 of the band's 96 um, so at a macro the traffic had M6
and two rows of 6 um. The macros now stand as back-to-back pairs near the west and east edges,
where the count is lowest, with 12 um strips to the edges for the edge ports and the outer
macros' pins, and the band grew to 108 um so that rows of about 8 um lie above and below the
macros. The die is 274.27 x 307.80 um (it was 274.27 x 295.92 um).

.. code-block:: text

   top-place-3: global route of the placed top, flow layer adjustments
   Layer   Resource   Demand   Usage (%)   Overflow
   M2        677703   198641     29.31%        0
   M4        805502   254771     31.63%        0
   M6        697830   154581     22.15%        0
   M7        617269     3625      0.59%        0
   (1 extra iteration)

Placement (``top-place-3``) ended at -17.2 ps (TNS -173.8 ps) with 51,518 cells.

Clock gates and the APB clock
-----------------------------

In ``top-cts-1`` the tree builder clocked each clock gate ahead of its registers by the depth of
the gate's own subtree, 200 ps for the 512 registers of the beat buffer, and every enable lost
that much of the cycle. The clock tree stage now splits every gate with more than 64 registers
into copies, one for each group of at most 64 registers by location, with the same clock, enable
and test enable (``7_cts_gate_copies.txt``: the two attribute places 16 gates each, the beat buffer
8, each slice's output writer 4). At SS in ``func`` (``7_1_cts.odb`` of ``top-cts-2``, estimated
wires) the 172 gates' groups have mean arrivals from 440.6 to 560.1 ps, against 514.9 ps for the
1,837 free registers, and 4,600 of the 7,546 gated registers lie within 30 ps of that mean.

In ``shift`` and ``capture`` the APB registers (82) and the core's registers (1,837 free ones)
share ``scan_clk_top`` through their own muxes. A new step after the tree measures both groups'
mean arrival at SS in ``shift`` and puts clock buffers behind the earlier mux (``top-cts-2``):

.. code-block:: text

   scan_clk_top   u_clock_mux_pclk.u_mux    82 registers   178.3 ->  532.5 ps  target 536.2 ps  16 buffers
   scan_clk_top   u_clock_mux_top.u_mux   1837 registers   536.2 ->  536.2 ps

In ``top-cts-2`` hold repair then added 58 buffers in ``shift`` and 76 in ``capture``, and the ``pclk`` to ``clk``
bound in ``func`` holds again.

.. code-block:: text

   top-cts-2 (RTL 9007eaa)  func SS  WNS -133.3 ps  TNS -3,139.3 ps   hold +9.1 ps (FF)
                             hold buffers 1,915 (2.40% of cell area), 55,490 cells
   top-cts-1                 func SS  WNS -766.6 ps  TNS -76,663 ps

Every endpoint still failing in ``top-cts-2`` began at ``attr_valid`` or ``tile_ready``, ports
with 420 ps of outside delay, and ended at the enable of a clock gate copy up to 230 um away
(-129.7 and -133.3 ps), or at the beat buffer's data (-24.5 ps).

RTL change after freeze
-----------------------

With this record as its reason, the attribute queue and the beat buffer now gate their clocks on
registered state only (commit b4f516f). The free place under the write pointer takes the
attribute port's row and data on every cycle that ``attr_ready`` is high, and ``attr_valid``
only marks the place valid. The beat buffer is clocked while a row is parked or a beat is held,
and ``tile_ready`` only selects what it takes. The ports behave as before: the top's ``design``,
``bench`` (16 of 16 items), ``coverage`` (100% of lines and branches) and ``mutants`` (29 of 30
and 20 of 20) checks of the sign-off pass on it.

.. code-block:: text

   top-cts-3 (RTL b4f516f)  placement WNS -2.4 ps (TNS -12.6 ps), 52,474 cells
                             func SS  WNS -23.1 ps  TNS -520.2 ps   hold +10.0 ps (FF)
                             hold buffers 2,147 (2.61%), 56,713 cells

The last misses run from ``tile_ready`` to the beat buffer's data, whose 512 registers it now
selects.

Routing
-------

Run ``top-route-1`` continues ``top-cts-3`` (RTL of commit b4f516f, flow of commit dc11dcc) with
``make LEVEL=register_store gds`` at 4 threads.

At 20 ps of hold margin the repair on the global route met 6,539 endpoints and had not ended its
first pass after 25 minutes (in ``top-cts-2``), so the top's margin there is now 8 ps, as in the
slice, and the ECO stage mends what extraction shows.

.. code-block:: text

   global route (after repair)    0 overflow; M2 32.9%, M4 33.3%, M6 23.5%, M7 0.7% used
                                  func SS WNS -26.7 ps, TNS -49.8 ps; hold +7.4 ps (FF)
                                  74 hold buffers added, 2,221 in all (2.69% of cell area)
                                  56,824 cells, 8,402.6 um2
   detailed route (61 minutes)    20,461 -> 3,690 -> 2,872 -> 64 -> 7 -> 6 -> 6 -> 0 violations
                                  652,019 um of wire, nothing on M8 and M9
   ECO (extracted, every signal     8 hold buffers, 31 drivers widened for slew; 60,423 nets
   net routed again, 62 minutes)    routed again, 0 router markers
   final (flow's report, SPEF)      func SS WNS -38.2 ps, TNS -463.2 ps; hold +4.5 ps (FF)
                                    56,832 cells, 8,403.9 um2; hold buffers 2.70%; SLVT 2.3%

After extraction the worst paths are the fetch sequencer's issue path from ``credit_ok`` through
20 to 22 logic levels to its clock gate's enable and to ``iss_instr`` (-38.2 ps), one
``attr_data`` input to its place register (-23.5 ps), and the scheduler's pick into the task
heads (-14.3 ps).

The database was built on the views of ``slice-route-6``. Its GDS (streamed by the Makefile's
command, which now merges each partition's own GDS) and the top's sign-off read the slice of
``slice-route-8``, whose ECO changed only cells inside the slice. Since the top's floorplan stage
takes the slice's views as inputs, ``make`` would build the top again from its floorplan on them.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/register_store.toml -j 12 --record`` on ``top-route-1``, with the slice of
``slice-route-8`` (SIGNOFF PASS) as its hardened block, after a first whole run that failed on
stale rows of ``signoff/pending`` and on the crossings, which the configuration did not yet list:
SIGNOFF OPEN.

.. code-block:: text

   passes    lock, size, design, bench, coverage, structure, placement, equiv, gatesim, grid, routing,
             parasitics, corners, macros, lvs, power, crossings, exceptions, constrained, sdc,
             mutants, levels, goals (23 checks)
   fails     slack      setup -478.2 ps at SS in func, u_slice3/cmp_id[2] to u_task_scheduler.eligible[7]
                        hold -314.6 ps (func SS), -406.4 ps (shift SS), -107.5 ps (capture SS)
             electrical 56 pins over the slew limit (scan enable at the clock gate copies, 1,134 ps)
             ir         3.76% on VDD, 2.71% on VSS at the workload against 2.0% (36 bumps)
             rtl        4,017 of 8,670 registers' next states unmatched; 810 and 279 registers unpaired
             drc        93 markers of M4.W.3 around (222, 253) um, inside slice 2's outline, in the
                        174 of 868 windows that the deck sampled
             clocks     port skew 97.0 ps at SS against 46.9 (581 of 1,715 port registers), clock
                        slew 69.5 ps at TT against 60 on 4 pins

The slack misses and the flat timing's have one cause. ``flow/corners.tcl``, which every stage after
placement reads, loaded the macros' views but not the slices', so from the clock tree on the top
timed nothing across a slice's edge. The tree builder then took each slice's clock pin for a plain
sink and delayed it with 16 buffers ahead of the slice's clock mux to the top's registers' arrival
(the mux's output at 627 ps at SS, 450 ps of it in the buffers). Inside the slice the clock takes another
295 ps (the view's ``max_clock_tree_path``), so the slices' registers are clocked at about 960 ps
at SS against 483 ps for the top's. Placement, which reads the views through
``flow/libraries.tcl``, had timed the whole top at -2.4 ps in ``top-route-1``. The flow now reads every partition's view
for each corner in ``flow/corners.tcl``; the top has not been rebuilt with it.

The project's checks on the final netlists (reports in ``runs/checks/``):

.. code-block:: text

   flat_timing        func setup -493.4 ps (SS), hold -327.6 ps (SS) and -225.3 ps (FF)
                      shift hold -13.4 ps (FF); the chain crossings s3->s2->s1->s0->top hold by
                      1,654.6, 1,712.0, 1,882.9 and 1,443.4 ps at SS
                      capture hold -113.4 ps (SS)                                     FAIL
   shift_simulation   24,717 flops through 16 chains, staggered edges, 0 mismatches   PASS
   reset_simulation   0 of 30 control bits unknown after reset                        PASS
   netlist_bist       clean run and two injected faults reported                      PASS
   channel_width      6.21 um                                                         PASS
   slvt_share         2.32%                                                           PASS
   hold_buffer_share  2.70%                                                           PASS

The flat timing script had multiplied slacks by 1e12 as if sta gave seconds, and its shift mode
filtered pins by a property that pins lack; both were found on this run's inputs and fixed before
the figures above.

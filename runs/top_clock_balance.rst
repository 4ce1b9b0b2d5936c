Slices on the top's clock, supply pins in pieces and the second routed top
==========================================================================

Runs ``slice-route-9`` (the routed slice of ``slice-route-8`` with the finish stage of commit
cb5b84c) and ``top-place-4``, ``top-cts-4`` and ``top-route-2`` (RTL of commit b4f516f, flow of
commits 88e04b0 to 1885f98), each ``make LEVEL=...`` with 4 threads. The top's stages read the
views of ``slice-route-9``. They follow ``top-route-1`` (``runs/top_band_rework.rst``), whose
sign-off run left six checks open.

Supply pins of the slice's abstract
-----------------------------------

In ``top-route-1`` the sign-off's ``ir`` read 3.76% on VDD and the peak script 2.63%, both worst
at one point in the middle of each slice (67.5, 51.9 um in slice 0). The top's own cells there
dropped 0.5 to 0.8%. The drop analysis joins an instance's supply pin to the grid at the centre of
each of the pin's shapes, and the slice's abstract drew each VDD and VSS pin as 18 straps of M6 as
wide as the slice, so a slice's whole current entered the grid on its middle column. The abstract
now draws each strap as pieces of one strap pitch (5.4 um, 451 shapes a rail). The top's grid is
the same (58,206 vias on VDD and 59,245 on VSS, as before). With the pieces put into the database
of ``top-route-1``, the peak script read:

.. code-block:: text

   level           mode   rail  peak_mw  x1.25_mw  drop_mv  drop_pct limit_pct  worst_at_um
   register_store  func   VDD    284.46    355.58     6.96      0.99      2.50  151.5 139.1  pass
   register_store  func   VSS    284.46    355.58     7.17      1.02      2.50  92.0 135.0  pass

against 2.63% and 2.12% with the strap-long pins.

Vias on the macros' supply bars
-------------------------------

The 93 markers of M4.W.3 in ``top-route-1`` lay inside slice 2 on the edges of the power vias
that pdngen drops onto the fakeregfile's M4 supply bars. Such a via fills the bar's 96 nm, four
times M4's minimum width, and the macro draws no layout for it to merge with. The finish stage
now gives each such via a copy with an M4 of 72 nm and the cuts that fit in it: 3,492 vias of two
cut rows and 88 of three cuts in the slice. The slice's final timing, its abstract and its timing
views came out unchanged, and its sign-off run passed again (``slice-route-9``: SIGNOFF PASS, 28
checks, setup +7.7 ps at SS, hold +5.0 ps).

Register names
--------------

Sign-off's ``rtl`` check of ``top-route-1`` could not pair 810 registers of the RTL, mostly the
scheduler's ``flight_read`` and ``head_block``: Yosys joined the words of each array, written all
at once, into one wide word named after its first (``flight_read[0][100]`` for
``flight_read[25][0]``). Synthesis now maps memories to flops before its generic passes; 802 of
the 810 names stand in the new netlist, with the same 9,465 flops. The slice's netlist is unchanged.

Clock balance between the slices and the core
---------------------------------------------

``top-route-1``'s stages after placement read no view of the slices, so its tree balanced each
slice's clock pin against the core's registers, and the slices' registers stood about 480 ps
late. With the views read, the tree builder put chains of delay buffers ahead of the slices'
clock muxes, which the scan clocks bypass. The slices' muxes also stood at the west edge, beside
the scan clock ports, up to 300 um from the slices' clock pins, and neither the tree builder nor
the repair buffers a clock net with one sink: the pins saw 130 to 460 ps of wire. The tree stage
now takes out the chains ahead of the muxes, moves each slice's mux next to its clock pin, and the
clock delay step balances the registers behind each mux, first in ``func`` and then in ``shift``
(``top-cts-4``, ``7_cts_clock_delay_func.txt``):

.. code-block:: text

   clk   u_clock_mux_top.u_mux          9387 registers   559.0 ->  559.0 ps  target 559.0 ps  0 buffers
   clk   g_clock[0].u_clock_mux.u_mux      1 registers   503.1 ->  516.9 ps  target 514.0 ps  2 buffers
   clk   g_clock[1].u_clock_mux.u_mux      1 registers   497.0 ->  510.7 ps  target 514.0 ps  2 buffers
   clk   g_clock[2].u_clock_mux.u_mux      1 registers   497.1 ->  510.4 ps  target 514.0 ps  2 buffers
   clk   g_clock[3].u_clock_mux.u_mux      1 registers   503.1 ->  517.1 ps  target 514.0 ps  2 buffers

A slice counts as its pin's arrival plus the mean arrival of its registers (235.0 ps at SS, which
its timing view's session writes beside the view). The slices stand 45 ps before the core's mean
(``partition_clock_offset``): balanced to the mean, the worst path out of a slice (640 ps from its
clock pin to ``cmp_id``, then 510 ps of the scheduler's eligibility logic) missed by 101 ps, while
the worst path into a slice held by 4 ps.

The same step delays every clock gate whose registers arrive more than 20 ps before the clock's
mean: 39 gates, the earliest at 475.9 ps (the beat buffer's, which the tile port loads), now lie
between 548.8 and 567.9 ps.

The repair at the tree and at global route now frees ``scan_en``, ``test_mode`` and the scan clocks,
which case analysis had hidden from it: in ``top-route-1`` the test enables of the 172 clock gate
copies reached 1.1 ns of slew.

In ``shift`` each slice is clocked by a scan clock of its own that reaches no register of the top,
so its functional inputs are budgeted against the ideal clock edge, and the slices' views keep hold
arcs for them that ``scan_en`` masks. They missed hold by about the slices' clock latency, and the
hold repair in ``shift`` put 7,443 buffers on them. The flow now leaves them out of that repair;
sign-off still times them (see below).

At the tree (``top-cts-4``, estimated parasitics, flow reports) func setup was -80.5 ps at SS with
271 failing endpoints, 240 of them behind ``tile_ready``, whose reference register in the flow's
two-corner session lies 43 ps after the mean at SS. Hold was met in ``func`` and ``capture``;
``shift`` held -427.2 ps on the slices' inputs.

Global route, detailed route and ECO
------------------------------------

Global route of ``top-cts-4`` had no overflow. Its worst path ended in 325 ps of wire and 976 ps
of slew on slice 0's ``aw_data[10]``: the slices' views set no transition limit on their inputs, so
the repair had left the nets into them alone. With the design's 320 ps limit in the repair at global
route and in the ECO, func read -45.7 ps at SS (TNS -3,547.9 ps) against -87.7 ps, and the slice's
global route came out unchanged. Detailed route ended with 0 violations. The ECO found the hold
slack at 4.5 ps after extraction and added no buffer; it widened 126 drivers for slew, moved no
port register (31 lay 40 to 43.7 ps from the mean, none with a nearer leaf), and routed all 61,845
signal nets again, down to 0 markers. The flow's final report (two corners in one session):

.. code-block:: text

   func     ss  setup_wns_ps    -29.9 setup_tns_ps    -1004.3 hold_wns_ps     15.8
   func     ff  setup_wns_ps    140.8 setup_tns_ps        0.0 hold_wns_ps      2.6
   shift    ss  setup_wns_ps    526.3 setup_tns_ps        0.0 hold_wns_ps   -400.5
   capture  ss  setup_wns_ps    872.2 setup_tns_ps        0.0 hold_wns_ps      5.7
   capture  ff  setup_wns_ps    904.8 setup_tns_ps        0.0 hold_wns_ps      1.5

The top has 58,295 cells (hold buffers 4.27% of the cell area, SLVT 2.58% of the cells).

Sign-off and the project's checks
---------------------------------

The sign-off's drop at the workload on ``top-route-2`` is 0.83% on VDD and 0.73% on VSS (limit
2.0%), and the peak script reads 1.04% and 1.00% at 1.25 times the ``func`` peak (share 2.5%). The
``rtl`` check pairs every register now (16 of 32,749 compare points rest on 20,000 random cycles, as
it notes), and ``drc`` finds no marker outside the rules that stock blocks break too.

Flat timing of the cluster (``runs/checks/flat_timing.rpt``) misses func setup by 126.7 ps at SS,
on a path from the top's attribute read pointer into slice 3 through a hold buffer at the slice's
``aw_data`` input, which takes 353 ps at the slew of the top's wire, and func hold by 17.1 ps at SS
and 9.4 ps at FF, capture hold by 31.8 ps. It holds ``shift`` (+2.6 ps at FF): there the slices'
flops take their scan inputs, which the slices' views do not show, and the sign-off's 400.5 ps
miss in ``shift`` lies on those masked inputs.

The whole sign-off run of ``top-route-2`` with ``--record`` ended SIGNOFF OPEN: 26 checks pass;
slack, clocks and electrical stay open (``signoff/pending``). A first whole run before it failed
only on the pending rows of ``rtl``, ``ir`` and ``drc``, which no longer failed, and those rows came
out.

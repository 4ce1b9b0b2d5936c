Register store integration notes
================================

The register store of one shading cluster is delivered as the hard macro ``register_store``, a
block in ASAP7 of 274.27 x 307.80 um, that contains four instances of the hardened partition
``store_slice``.
It runs at 1066 MHz on ``clk`` with an APB3 completer on ``pclk`` at 100 MHz. The GPU places eight
such clusters. The ports and registers are specified in the Register store interface document, and
the design, floorplan and budgets in the Register store specification.

Views delivered
---------------

The Makefile builds every view from a clean checkout. The chip uses the views of ``register_store``.
Those of ``store_slice`` serve the top's own build and a flat timing run of the cluster.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed layout, slices and macros merged
   * - LEF
     - abstract with pins, obstructions on M1 to M7, and supply pins on M9
   * - Liberty
     - one timing view for each corner (SS, TT, FF), each written in a session with that corner
       alone
   * - netlist
     - the final Verilog netlist, scan inserted
   * - SPEF
     - parasitics of the routed layout for each corner
   * - SDC
     - the constraints of the modes ``func``, ``shift`` and ``capture``

The slice's Liberty views are written from its functional constraints without a driving cell on the
inputs, because the timing-model writer would otherwise add the driver's delay to every arc. Beside
each, a one-line file gives the mean clock arrival of the slice's registers at that corner (235.0 ps
at SS in ``slice-route-9``), which the top's clock tree adds to the arrival at the slice's clock
pin. The slice's abstract draws each M6 supply strap as pieces of one strap pitch (5.4 um): the drop
analysis feeds a block's pin at the centre of each of its shapes, and a strap as wide as the slice
put the slice's whole current on its middle column. The SRAM macros have only a typical timing view. Their delays are derated by 10% early and late, and
every timing figure that rests on them is an estimate.

Pin order
---------

The top routes signals on M1 to M7 and keeps M8 and M9 for the supply. The middle band of the
cluster, from y = 99.9 um to y = 207.9 um, carries the pins of the west and east edges, so that no
signal has to cross a slice.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - ports, in order
   * - south
     - x = 0.9 to 134.2 um
     - slice 0's bits of ``alu_*`` and ``res_*``
   * - south
     - x = 140.4 to 273.7 um
     - slice 1's bits of ``alu_*`` and ``res_*``
   * - north
     - x = 0.9 to 134.2 um
     - slice 3's bits of ``alu_*`` and ``res_*``
   * - north
     - x = 140.4 to 273.7 um
     - slice 2's bits of ``alu_*`` and ``res_*``
   * - west
     - y = 99.9 to 207.9 um, south to north
     - ``tile_*``, ``dec_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB signals, ``test_mode``,
       ``scan_en``, the five scan clocks, ``scan_in``, ``scan_out``
   * - east
     - y = 99.9 to 207.9 um
     - ``attr_*``

A slice's ALU pins follow its lanes. From west to east the span holds lane 0, lane 1, the narrow
signals (valid, ready, mask, control and tag), lane 2 and lane 3, each in a fifth. Within a lane's
fifth, bit b of lane j of ``alu_src0``, ``alu_src1``, ``alu_src2`` and ``res_data`` lie together in
that order, in ascending b. The upper slices are mirrored about the x axis, so their lanes run west
to east as in the lower row.

Clocking and reset hook-up
--------------------------

``clk`` enters on the west edge and feeds the five clock groups of the cluster through a clock mux
each. Its source latency and the insertion delay of the cluster's tree are given in the timing
reports of the routed block. ``pclk`` is asynchronous to ``clk`` and needs no phase relation to it.

``rst_n`` and ``presetn`` may be asserted and released at any time. Each passes through a two-stage
synchronizer, so a pulse of at least two periods of its clock is always taken. A shorter pulse of
``rst_n`` may be missed, but then it is missed by both clock domains alike. After ``rst_n`` rises,
the core leaves reset about 70 ``clk`` cycles later (the synchronizer, the stretch of 64 cycles and
the distribution stages). The ready outputs show when transfers are accepted. What a reset of each
domain alone does is given in the interface document, section Reset.

Scan hook-up
------------

The cluster has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Each chain passes
through slices 3, 2, 1 and 0 and then the top, and holds about 1,550 flip-flops, as derived in the
specification, section Test and scan. The kit's scan flip-flop has only an inverted output, so the
data is inverted at some stages, which the test patterns must allow for.

The test controller of the chip must keep these levels:

.. list-table::
   :header-rows: 1

   * - operation
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``pclk`` running, the five scan clocks low
   * - shift
     - 1
     - 1
     - the five scan clocks at 100 MHz with staggered edges, ``clk`` and ``pclk`` low
   * - capture
     - 1
     - 0
     - one scan clock pulses, the other four and ``clk`` and ``pclk`` low

``rst_n`` and ``presetn`` stay high in shift and capture, so that the reset synchronizers take
nothing from the pins while the scan clocks run. ``test_mode`` is static for a whole test.
``scan_en`` is not timed as a signal, because it is
constant in each mode, so the tester changes it only while all five scan clocks are low and at
least one 10 ns period before the next scan clock edge.

Shift
~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - rising edge in the 10 ns cycle
     - falling edge
   * - ``scan_clk_top``
     - 0 ns
     - 5.0 ns
   * - ``scan_clk_s0``
     - 1.5 ns
     - 6.5 ns
   * - ``scan_clk_s1``
     - 3.0 ns
     - 8.0 ns
   * - ``scan_clk_s2``
     - 4.5 ns
     - 9.5 ns
   * - ``scan_clk_s3``
     - 6.0 ns
     - 1.0 ns of the next cycle

The tester drives ``scan_in`` from 7.5 ns to 9.6 ns of the cycle, that is 1.5 ns to 3.6 ns after
the rising edge of ``scan_clk_s3``. It samples ``scan_out`` from 6.0 ns after the rising edge of
``scan_clk_top`` until that clock's next rising edge. The staggered edges spread the shift current
over the cycle, and every crossing between groups runs from a later edge to an earlier one with
1.5 ns of hold margin, so the edges must not be moved closer together or reordered.

Capture
~~~~~~~

A capture cycle pulses exactly one group's scan clock, with the same 10 ns period and 50% duty
cycle. The other four scan clocks stay low, so no path between two groups is launched and captured
in one capture cycle. The ``pclk`` registers belong to the top group and capture with
``scan_clk_top``. The constraints time the five clocks as one clock, which also covers a pulse of
every group together, but the patterns must keep to one group a cycle.

In capture the SRAM macros are enabled and take part in the functional logic. Their contents are
not on a chain, so test patterns must treat their read data as unknown. During shift their read and
write enables are held off, and the clock gates are forced open.

BIST use
--------

A BIST run tests all 40 macros with March C- at once and overwrites their contents. Start it only
while the cluster is idle, with the pool and in-flight table empty and no drain active (for example
after reset and before the first instruction), and write the attributes again afterwards.

1. Write 1 to bit 0 of ``BIST_CTRL``.
2. Poll ``BIST_STATUS`` until bit 1 (done) is set. A run takes about 2.4 us (2,567 ``clk``
   cycles in the top testbench), while ``dec_ready`` and ``attr_ready`` stay low.
3. Read bit 2 of ``BIST_STATUS`` for the overall result, and ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``
   for the macro that failed, as the interface document maps them.

``presetn`` does not stop a run. ``rst_n`` resets the engines and ends a run. ``BIST_STATUS`` then
reads 0, and the run must be started again.

Known limits
------------

- The SRAM macros have a typical timing view only and estimated power figures (1.6 mW for a
  fakeregfile_128x64 and 2.4 mW for a fakeram_256x128 at full access). Timing and IR figures that
  depend on them are estimates.
- The locked IR-drop limits of the sign-off tool (0.4% for a slice and 2.0% for the top, at the
  workload's power) are upper bounds. The binding check is the project's peak script at 1.25 times
  peak. The slice reads 0.31% there against its share of 0.5% (run ``slice-route-9``). The top reads 1.04% on VDD against
  its share of 2.5% (runs ``top-route-2`` and ``top-route-4``), and the sign-off reads 0.83% at the workload against its 2.0%.
- The sign-off's supply sources are a 6 x 6 array of bumps at 50 um pitch centred on the cluster,
  each a 16 um pad on M9. A cluster that stands on the package's bump grid with another offset
  gets five columns, and its drop has not been measured.
- Paths between ``clk`` and ``pclk`` are bounded to 938 ps and their hold is not checked. Their
  correctness rests on the synchronizers and the four-phase handshakes.
- In ``shift``, a plain OpenSTA session with ``scan_en`` held at 1 does not propagate the clock
  through the integrated clock gates, so the registers behind them show as unconstrained there. The
  sign-off tool times them. An integrator who times the cluster in ``shift`` with a tool of its own
  should check how it treats the clock gates' test enable.
- The slice's views come from run ``slice-route-9`` (SIGNOFF PASS). The run table under ``runs/``
  records the top's runs and which of its views exist.

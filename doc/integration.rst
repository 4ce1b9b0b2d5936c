Register store integration notes
================================

The register store of one shading cluster is delivered as the hard macro ``register_store``, a
block in ASAP7 of 274.266 x 307.8 um that contains four instances of the hardened partition
``store_slice``. It runs at 1066 MHz on ``clk``, with an APB3 completer on ``pclk`` at 100 MHz.
The GPU places eight such clusters. The ports and registers are specified in the Register store
interface document, and the design, floorplan, clocks and budgets in the Register store
specification.

The figures below come from the hand-off of run ``top-route-22`` with the slice of run
``slice-route-20``, written by the hand-off's make file from those runs' routed databases. The
sign-off command gave SIGNOFF PASS on ``slice-route-20`` (28 checks). On ``top-route-22`` it gave
SIGNOFF OPEN, with 28 checks passed and the ``size`` check open, because the top's own logic has
more cells than the specification allows. The README gives the rest of their sign-off.

Views
-----

``make handoff HANDOFF_RUN=<top run> HANDOFF_SLICE_RUN=<slice run>`` writes the views and reports
of both levels into ``build/handoff/register_store`` and ``build/handoff/store_slice``. It reads
the finished stages' outputs (``10_final`` database, GDS, netlist and SPEF, and the slice's
``views``) and runs no stage again. ``HANDOFF_SOURCE`` names another build folder to read them
from, and every view and report, the top's peak IR included, is then made from that folder alone.
``HANDOFF_DIR`` names another output folder. The chip uses the views of ``register_store``. Those
of ``store_slice`` serve the top's own build and a flat timing run of the cluster.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use
   * - ``register_store.gds``
     - the routed layout, with the four slices' layouts merged under the cell ``store_slice``
     - tape-out, chip DRC and LVS
   * - ``register_store.lef``
     - abstract written by ``write_abstract_lef -bloat_occupied_layers``: 3,436 signal pins,
       ``VDD`` and ``VSS`` as the stripes of the M9 mesh, obstructions over the whole block on M1
       to M9
     - chip floorplan and routing
   * - ``register_store_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the ``func`` constraints, one for each corner
     - chip timing with the cluster as a black box
   * - ``register_store_ss_clock.txt`` and the TT and FF files
     - the insertion delay of ``clk`` at that corner, in ps
     - clock tree of the chip
   * - ``register_store.v``
     - routed netlist with scan, slices as ``store_slice`` instances, without fill and tap cells
     - flat timing, gate-level simulation, equivalence
   * - ``register_store.spef``
     - parasitics of the routed layout, one file for every corner
     - flat timing
   * - ``register_store_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode, resolved on the routed layout
     - timing of the cluster on its netlist and SPEF
   * - ``register_store_pins.txt``
     - the pin order, see below
     - chip floorplan
   * - ``timing/``
     - timing reports of every mode at SS and FF
     - review of the hand-off
   * - ``peak_ir.rpt``
     - static IR drop at 1.25 times the ``func`` and ``shift`` peaks, both levels
     - power grid of the chip

The slice's folder holds the same files. Its LEF and Liberty views are the ones that the top was
built on, copied from the slice's ``views`` folder.

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session with its corner
alone, because with several corners loaded every view takes the slow corner's clock-to-output. The
session reads the ``func`` constraints without a driving cell on the inputs, since the model writer
would add the driver's delay to every arc, and frees ``scan_en`` and ``test_mode``. The views
therefore carry arcs against ``clk`` and ``pclk``, the chain ports included, and none against the
five scan clocks. The cluster is timed in ``shift`` and ``capture`` with its netlist, its SPEF and
the mode's SDC.

The SDC files are written by OpenSTA's ``write_sdc`` after the project's constraints have been read
on the routed database with both corners. They are plain SDC and need neither the project's
procedures nor the sign-off tool's. Every port budget names its reference register with
``-reference_pin``, so the files apply to the delivered netlist only. The ``shift`` file holds
``scan_en`` at 1. OpenSTA then passes no clock through the integrated clock gates, whose test
enable is ``scan_en``, and the registers behind them are left untimed. The project's own reports
free ``scan_en`` in ``shift``, and its flat timing holds only the flip-flops' scan enables at 1. An
integrator who times ``shift`` with another tool should check how it treats the clock gates' test
enable.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the delivered views as a chip's integration reads them and writes
``build/handoff/check/handoff_check.rpt``. The hand-off of ``top-route-22`` with ``slice-route-20``
passed all 35 items:

- OpenROAD links a wrapper netlist that instantiates ``register_store`` on the top's LEF and SS
  Liberty alone, with no warning. Every one of the 3,436 port bits finds its LEF pin.
- OpenSTA links the wrapper on each Liberty view with no warning and times its data ports against
  ``clk`` at 938 ps, with a propagated clock and no outside delay. The clock-to-output is longest at
  SS and shortest at FF. The worst output slack is -25.6 ps at SS, 212.2 ps at TT and 339.2 ps at
  FF, each on ``tile_data[184]``, so the longest arc is 963.6, 725.8 and 598.8 ps. The arcs count
  from the ``clk`` pin and include the cluster's insertion delay, which the chip's clock tree
  balances (see Clocks and port budgets).
- Each level's SDC of every mode reads on the delivered netlist, its Liberty and SPEF in OpenSTA
  with no warning, gives the same commands when written again, and gives the worst setup and hold
  slack at SS of the hand-off's reports (within 0.5 ps, and equal to the printed 0.1 ps in every
  case).
- Each GDS has its level as its one top cell and lies within the LEF's outline. The top places
  four filled ``store_slice`` cells and four ``fakeram_256x128`` cells. The slice places eight
  ``fakeregfile_128x64`` cells and one ``fakeram_256x128`` cell.

The check was seen to fail on copies of an earlier hand-off with one pin taken out of the LEF, the
SS view copied as the FF view, a constraint on a port that does not exist, and the slices emptied
in the GDS. With the clock propagated (below), a copy of the ``top-route-18`` hand-off with the SS
view copied as the FF view failed on the corner order alone (output slack SS -42.1, TT 208.0 and
FF -42.1 ps).

The chip should time the cluster's Liberty views with a propagated clock. With an ideal clock
OpenSTA takes the view's ``max_clock_tree_path`` of ``clk`` off every clock-to-output arrival, so
the figures shift by that value. The views' ``min_clock_tree_path`` and ``max_clock_tree_path``
values are as ``write_timing_model`` wrote them. In the views of ``top-route-22`` the max value is
below the min value at every corner, rising and falling (rising, 265.7 against 422.9 ps at SS,
203.7 against 317.7 ps at TT and 167.0 against 257.3 ps at FF). Timed with an ideal clock, the
views of ``top-route-18``, whose rising max value at SS was above its min, gave an output slack of
522.6 ps at SS, 416.0 ps at TT and 511.2 ps at FF, out of corner order. The views of
``top-route-22`` were not timed with an ideal clock.

Pin order
---------

The files ``handoff/register_store_pins.txt`` and ``handoff/store_slice_pins.txt`` list every
signal pin with its direction, edge, layer, centre in um, bus and bit, edge by edge, south and
north from west to east, east and west from south to north. ``flow/pin_order.tcl`` writes them
from the routed database, and their first line names the run. The files in the repository come
from ``top-route-22`` and ``slice-route-20``, and ``make handoff`` writes them again.

The top routes signals on M1 to M7 and keeps M8 and M9 for the supply. The middle band of the
cluster, from y = 100.0 to 207.8 um, carries the pins of the west and east edges, so that no
signal has to cross a slice.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span
     - ports, in order
   * - south
     - M5
     - 602
     - x = 0.97 to 134.08 um
     - slice 0's bits of ``alu_*`` and ``res_*``
   * - south
     - M5
     - 602
     - x = 140.51 to 273.61 um
     - slice 1's bits of ``alu_*`` and ``res_*``
   * - north
     - M5
     - 602
     - x = 0.97 to 134.08 um
     - slice 3's bits of ``alu_*`` and ``res_*``
   * - north
     - M5
     - 602
     - x = 140.51 to 273.61 um
     - slice 2's bits of ``alu_*`` and ``res_*``
   * - west
     - M4
     - 504
     - y = 100.0 to 207.8 um
     - ``scan_clk_s0``, ``tile_*``, ``clk``, ``pclk``, ``presetn``, ``rst_n``, ``dec_*``, the APB
       signals, ``scan_clk_top``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``,
       ``scan_clk_s3``
   * - east
     - M4
     - 524
     - y = 100.0 to 207.8 um
     - ``scan_clk_s1``, ``attr_data[255:0]``, ``attr_addr``, ``attr_ready``, ``attr_valid``,
       ``attr_data[511:256]``, ``scan_clk_s2``

Each slice's scan clock enters at the end of the band nearest the slice's clock mux, so that its
trunk of clock buffers to the mux is 69 to 70 um long (``top-route-16``). In the pin-order files
of ``top-route-22`` and ``slice-route-20`` the four slice scan clocks lie at the band ends, as in
the table above.

A slice's ALU pins follow its lanes. From west to east its span holds lane 0, lane 1, the narrow
signals (valid, ready, mask, control and tag), lane 2 and lane 3, each in a fifth. Within a lane's
fifth, bit b of ``alu_src0``, ``alu_src1``, ``alu_src2`` and ``res_data`` lie together in that
order, in ascending b. The upper slices are mirrored about the x axis, so their lanes run west to
east as in the lower row.

Clocks and port budgets
-----------------------

``clk`` enters on the west edge and feeds the five clock groups of the cluster (the four slices and
the top's own logic) through a clock mux each. ``pclk`` is asynchronous to ``clk`` and needs no
phase relation to it. Paths between the two are bounded to 938 ps of data path and their hold is
not checked, because every crossing is a synchronized request or acknowledge or data held stable by
a four-phase handshake.

The insertion delay of ``clk`` is the mean clock arrival at the top's own registers, measured from
the ``clk`` pin, as the Register store specification defines it in section Timing budgets. The slices' registers
are not part of it. The chip's clock tree should balance its registers that face the cluster's
ports to this figure.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay of ``clk``
     - slice's own, from its ``clk`` pin
   * - SS
     - 501.8 ps
     - 234.9 ps
   * - TT
     - 373.3 ps
     - 177.8 ps
   * - FF
     - 300.4 ps
     - 144.8 ps

The figures are those of the hand-off's ``_clock.txt`` files of ``top-route-22`` and
``slice-route-20``, and the middle column is the published insertion delay of the cluster.

Every port budget counts from the insertion delay of its clock. In the delivered SDC it refers to
the top register whose clock arrives nearest that mean at every corner. A clock that reaches none
of the top's own registers has no insertion delay at the top, and its budget counts from the
clock's edge at the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - ``func``
     - ``shift``
     - ``capture``
   * - ``dec_*``
     - 375 ps
     - ``clk``
     - ``scan_clk_top``
     - ``scan_clk``
   * - ``attr_*``, ``tile_*``
     - 420 ps
     - ``clk``
     - ``scan_clk_top``
     - ``scan_clk``
   * - ``alu_*``, ``res_*``
     - 470 ps
     - ``clk``
     - ``scan_clk_top``
     - ``scan_clk``
   * - APB (``psel`` to ``pslverr``)
     - 4,000 ps
     - ``pclk``
     - ``scan_clk_top``
     - ``scan_clk``
   * - ``scan_in``
     - 375 ps in ``func``, 1,500 to 3,600 ps in ``shift``, 4,000 ps in ``capture``
     - ``clk``
     - ``scan_clk_s3``, at its pin
     - ``scan_clk``
   * - ``scan_out``
     - 375 ps in ``func``, 0 to 4,000 ps in ``shift``, 4,000 ps in ``capture``
     - ``clk``
     - ``scan_clk_top``
     - ``scan_clk``

The minimum delay outside is 0 for every budget but ``scan_in`` in ``shift``. Every input is
driven by a BUFx4_ASAP7_75t_R and every output drives 10 fF. In the SDC files of ``top-route-22``
the reference registers are ``u_task_scheduler.g_head[9].fields[19]$_DFF_P_`` for ``clk``,
``u_task_scheduler.g_head[9].fields[30]$_DFF_P_`` for ``scan_clk``,
``u_apb_regs.scratch[29]$_SDFFE_PN0P_`` for ``pclk`` and
``u_output_store.drain_read_row[6]$_DFFE_PP_`` for ``scan_clk_top``. ``rst_n`` and
``presetn`` are asynchronous. They are given their clock at the pin, the path to the first
synchronizer stage is bounded to 938 ps, and hold is not checked.

Resets
------

``rst_n`` resets the core side and ``presetn`` the APB side. Either may be asserted and released at
any time and alone. Each passes through a two-stage synchronizer, so a pulse of two periods of its
clock is always taken. A shorter pulse of ``rst_n`` may be missed, but then it is missed by every
part of the cluster alike.

.. list-table::
   :header-rows: 1

   * - reset
     - during the reset
     - after release
   * - ``rst_n`` alone
     - The pool, the in-flight table, the credits, the attribute queue and the drain are emptied,
       and a BIST run ends with ``BIST_STATUS`` and the fail bits at 0. ``dec_ready``,
       ``attr_ready``, ``res_ready``, ``alu_valid`` and ``tile_valid`` are low. The macros keep
       their contents. An APB access to a core-side register completes in its first access cycle
       with ``pslverr`` high and ``prdata`` zero. The APB side keeps running.
     - The core leaves reset about 70 ``clk`` cycles after the pin rises: two synchronizer
       stages, the 64-cycle stretch and three distribution stages. All five parts leave reset on
       the same edge.
   * - ``presetn`` alone
     - The completer takes no transfer. The core keeps running, and a BIST run that was started
       goes on.
     - A transfer whose setup phase fell in the completer's last reset cycles is started in its
       access phase and completes one cycle later than usual.

On ``dec_`` and ``attr_`` the first access after a core reset needs no wait beyond the ready
outputs. An instruction on ``dec_`` and an attribute write on ``attr_`` presented in the first cycle
after the reset ends are each taken once, and an APB access right behind an APB reset completes
normally (top testbench, tests ``reset_core`` and ``reset_apb``). ``STATUS`` bit 0 clears up to
three ``pclk`` cycles after the core leaves reset, and until then a core-side access completes with
``pslverr`` high. The four-phase handshakes between ``pclk`` and ``clk`` return to idle after either
reset and act only on a rising request, so no command is repeated. ``rst_n`` and ``presetn`` stay
high in ``shift`` and ``capture``.

Scan hook-up
------------

The cluster has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain i passes
through slices 3, 2, 1 and 0 and then the top's own segment. The kit's scan flip-flop has only an
inverted output, so the data is inverted at some stages, which the test patterns must allow for.

.. list-table::
   :header-rows: 1

   * - segment, in chain order
     - shift clock
     - rising edge in the 10 ns cycle
     - flip-flops in each chain
   * - slice 3
     - ``scan_clk_s3``
     - 6.0 ns
     - 238 or 239
   * - slice 2
     - ``scan_clk_s2``
     - 4.5 ns
     - 238 or 239
   * - slice 1
     - ``scan_clk_s1``
     - 3.0 ns
     - 238 or 239
   * - slice 0
     - ``scan_clk_s0``
     - 1.5 ns
     - 238 or 239
   * - top
     - ``scan_clk_top``
     - 0 ns
     - 663 or 664
   * - whole chain
     -
     -
     - 1,615 to 1,620

The segment lengths are those of the chain lists of ``slice-route-20`` (3,813 flip-flops in each
slice) and ``top-route-22`` (10,609 in the top). The scan-shift simulation of ``top-route-22``
shifted all 25,861 flip-flops through the 16 chains with no mismatch. A load takes 1,620 shift
cycles, or 16.2 us at 100 MHz.

The test controller of the chip keeps these levels:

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

``test_mode`` is static for a whole test. ``scan_en`` is not timed as a signal, so the tester
changes it only while all five scan clocks are low and at least one 10 ns period before the next
scan clock edge.

In ``shift`` every scan clock has a 50% duty cycle, and its rising edge lies at the time in the
table above. The stagger spreads the shift current over the cycle. A chain always passes from a
later edge to an earlier one, 1.5 ns apart, which is its hold margin, so the edges must not be
moved closer together or reordered. The tester drives ``scan_in`` from 1.5 to 3.6 ns after the
rising edge of ``scan_clk_s3`` and samples ``scan_out`` from 6.0 ns after the rising edge of
``scan_clk_top`` until that clock's next rising edge.

A ``capture`` cycle pulses exactly one group's scan clock, with the same 10 ns period and duty
cycle, and keeps the other four low, so no path between two groups is launched and captured in one
cycle. The ``pclk`` registers belong to the top group and capture with ``scan_clk_top``. The
constraints time the five clocks as the one clock ``scan_clk``, which also covers a pulse of every
group together, but the patterns must keep to one group a cycle. The flat timing of the cluster
also times capture with the five clocks apart, and its checks between groups hold only for
patterns that keep that rule. The SRAM macros take part in capture, and their contents are not on a
chain, so patterns must treat their read data as unknown.
In ``shift`` their read and write enables are held off and the clock gates are forced open.

BIST through APB
----------------

A BIST run tests all 40 macros with March C- at once and overwrites their contents. It is started
only while the cluster is idle, with the pool and the in-flight table empty and no drain active
(for example after reset and before the first instruction). The attributes are written again
afterwards.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - use
   * - 0x010
     - ``BIST_CTRL``
     - write 1 to bit 0 to start a run
   * - 0x014
     - ``BIST_STATUS``
     - bit 0 busy, bit 1 done, bit 2 some macro failed
   * - 0x018
     - ``BIST_FAIL_LO``
     - fail bits 31:0
   * - 0x01C
     - ``BIST_FAIL_HI``
     - fail bits 39:32 in bits 7:0

A run is started by the write to ``BIST_CTRL``, and ``BIST_STATUS`` is polled until the done bit
is set. A run takes 2,567 ``clk`` cycles, about 2.41 us at 1066 MHz, while ``dec_ready`` and
``attr_ready`` stay low (top testbench, test ``bist``). The done bit reads set no earlier than that
after the write, and at most four APB accesses of 14 ``pclk`` cycles later. Bit 2 of
``BIST_STATUS`` gives the overall result. Fail bits 9k+8 to 9k are slice k's macros (the
temporary banks 0 to 3 in bits 0 to 7, lanes 0 and 1 at the even bit and lanes 2 and 3 at the odd
one, and the attribute bank in bit 8), and bits 39 to 36 are the output store's four macros. An
access to a core-side register has ``pready`` high in the 4th to 12th ``pclk`` cycle after its
setup phase.

``presetn`` does not stop a run. ``rst_n`` resets the engines and ends a run, ``BIST_STATUS`` then
reads 0, and the run must be started again.

Power hook-up
-------------

The supply comes from bumps at 50 um pitch over the whole cluster, 6 x 6 of them with every 16 um
pad on the die, VDD and VSS in a checkerboard, so the bumps of one rail are about 71 um apart. The
top's grid has M9 and M8 as meshes of 2.0 um stripes at 6.0 um pitch over the block, and M7
straps of 0.544 um at 5.4 um pitch down to the slices' M6 strap pins and to the band's own M6 and
M5 straps. The LEF's supply pins are the M9 stripes, 45 of ``VDD`` and 46 of ``VSS``. A cluster
that stands on the package's bump grid with another offset gets five columns, and its drop has not
been measured.

The requirement's limit of 3% of the 0.7 V supply at 1.25 times peak is shared between the levels,
because their drops add. The sign-off tool judges the drop at the workload's power against a locked
limit that is the share divided by 1.25.

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.25 times peak
     - sign-off limit at the workload
   * - ``store_slice``, own grid
     - 0.5% (3.5 mV)
     - 0.4%
   * - ``register_store``, own grid
     - 2.5% (17.5 mV)
     - 2.0%

In ``func`` every slice issues every cycle, every macro is at full access and the output store
writes. In ``shift`` every flip-flop toggles at 100 MHz. The peak script of the hand-off
(``peak_ir.rpt``, ``top-route-22`` with ``slice-route-20``) gives these figures. The top's peak
includes its four slices.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - peak
     - worst drop at 1.25 times peak, VDD
     - VSS
   * - ``store_slice``
     - ``func``
     - 49.08 mW
     - 0.31%
     - 0.30%
   * - ``store_slice``
     - ``shift``
     - 6.71 mW
     - 0.04%
     - 0.05%
   * - ``register_store``
     - ``func``
     - 292.44 mW
     - 1.00%
     - 1.03%
   * - ``register_store``
     - ``shift``
     - 41.10 mW
     - 0.14%
     - 0.15%

At the workload the sign-off of ``top-route-22`` read a static drop of 0.85% on VDD and 0.69% on
VSS at the top, at 339.7 mW.

Timing of the hand-off
----------------------

``timing/`` holds, for each mode, the worst slack and total negative slack at SS and FF
(``MODE_summary.txt``), the five worst paths of each clock group (``MODE_setup.txt`` and
``MODE_hold.txt``), the worst setup and hold path of each port group at each corner
(``MODE_ports.txt`` and ``MODE_port_paths.txt``), the 30 worst endpoints and the clock latency in
``func``, and at the top the chain crossings between shift groups (``shift_crossings.txt``). The
session times the slices by their Liberty views, as the sign-off does, with the routed SPEF, 5% OCV
and 10% on the SRAM macros. In ``shift`` it frees ``scan_en``, as the flow's reports do. The
summaries of ``top-route-22`` and ``slice-route-20`` give these worst slacks.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup at SS
     - setup at FF
     - hold at SS
     - hold at FF
   * - ``register_store``
     - ``func``
     - +3.8 ps
     - +179.4 ps
     - +18.0 ps
     - +10.0 ps
   * - ``register_store``
     - ``shift``
     - +656.1 ps
     - +804.4 ps
     - +18.0 ps
     - +9.3 ps
   * - ``register_store``
     - ``capture``
     - +876.4 ps
     - +906.6 ps
     - +18.0 ps
     - +10.0 ps
   * - ``store_slice``
     - ``func``
     - +16.5 ps
     - +182.4 ps
     - +18.7 ps
     - +5.9 ps
   * - ``store_slice``
     - ``shift``
     - +5,677.6 ps
     - +5,792.3 ps
     - +28.6 ps
     - +5.9 ps
   * - ``store_slice``
     - ``capture``
     - +9,078.5 ps
     - +9,244.4 ps
     - +18.7 ps
     - +5.9 ps

The worst ``func`` setup path of the top at SS lies inside the task scheduler, from
``u_task_scheduler.order_pending[1]`` to ``u_task_scheduler.wait_flight[0][45]`` (+3.8 ps in the
hand-off's session, +3.8 ps in sign-off). The worst port path runs from ``dec_valid`` to
``u_task_scheduler.dec_task_idle[9]`` (+8.1 ps), and the worst output path from
``u_output_store.g_select[5].u_copy.u_flop`` to ``tile_data[184]`` (+11.8 ps), as the port-group
reports show. The four chain crossings between shift groups hold by 1,549.7 ps or more at FF and
1,614.1 ps or more at SS, and leave at least 7,686.4 ps of setup. The flat timing of the cluster,
with each slice's netlist and SPEF, is the project's own check ``check-flat_timing`` and is not
part of the hand-off.

What rests on estimates
-----------------------

- The SRAM macros (``fakeregfile_128x64`` and ``fakeram_256x128``) have a typical timing view only.
  Their delays are derated by 10% early and late at every corner, and every timing figure that
  rests on them, the Liberty views included, is an estimate.
- The macros' power is taken as 1.6 mW for a ``fakeregfile_128x64`` and 2.4 mW for a
  ``fakeram_256x128`` at full access, in place of the kit's Liberty figures. Both are estimates, and
  so are the peaks and IR drops above.
- The kit has no layout for the macros, so their cells are empty in the GDS and the chip's DRC and
  LVS see only their LEF outline and pins.
- The top is timed with the slices' Liberty views. Paths inside a slice are in its own reports and
  in the flat timing check, not in the top's.

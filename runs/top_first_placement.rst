First placement of the top
==========================

Run ``top-place-1``, RTL of commit 7dd98c4, ``make LEVEL=register_store place`` with 4 threads,
12 minutes 37 seconds.

The four slices were placed as abstracts of the 6-entry slice of ``slice-route-1`` (143.80 x
102.87 um), with Liberty views written one corner a session from its clock-tree database. A view
written from the placed slice was unusable: with no tree, its clock pin drove about 4,500 registers
on one net, the view gave 2.63 ns of insertion delay, and a slice output read -2,472 ps at the top.
The views from the clock-tree database give 214 to 314 ps of insertion at SS.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 295.11 x 311.04 um
   * - channels between slices
     - 6.10 um in both rows
   * - band
     - 96.12 um high, set by the standing output-store macros (84 um and their halos)
   * - top's own cells
     - 52,067 placed, 7,794.4 um2, 3,248 of them port buffers
   * - SLVT share
     - 0.1%
   * - setup at SS, ``func``
     - WNS -2.5 ps, TNS -9.4 ps
   * - global-route estimate
     - no overflow after two extra iterations

From its cells alone the band would be 80 um high; the standing macro sets it at 96 um. The worst
paths lie inside the scheduler, 20 logic levels into ``u_fetch_sequencer.iss_instr``, which the
commit that registered the pick straight into the ``iss_`` registers made longer. Every interface
met its budget except the paths into and out of the slices, at -0.1 and -2.3 ps. 23 long top nets
break the maximum slew (worst -259 ps), and the clock ports are not yet buffered.

The top uses the 6-entry slice's abstract, 10.5 um wider and 7.6 um taller than the 4-entry slice
of ``slice-place-4``, so its outline will shrink once the routed 4-entry slice gives its views.
Not run: the top's clock tree, routing, ``signoff --early`` on the placed top.

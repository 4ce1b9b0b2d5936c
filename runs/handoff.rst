Hand-off of the routed cluster
==============================

The hand-off of release 1.0, from ``top-route-18`` and ``slice-route-18``, is recorded in
``runs/release.rst``, and the latest, from ``top-route-22`` and ``slice-route-20``, in
``runs/output_store_drain.rst``; the integration notes give the latest one's figures. This record
gives the earlier hand-off of ``top-route-14`` with ``slice-route-16``.

Written by ``make handoff HANDOFF_RUN=top-route-14 HANDOFF_SLICE_RUN=slice-route-16
HANDOFF_THREADS=3`` (commit 0278864, whose stage scripts are 6a9efe0's) into ``build/handoff/`` of
the clone that ran ``make signoff``, from the finished stages of ``top-route-14`` and
``slice-route-16``, and read back by ``make handoff-check`` (``handoff_check PASS``, 35 of 35 items). The pin-order files in
``handoff/`` are those of this run; against ``top-route-9``'s only their header line changed.

Hand-off from another build folder
----------------------------------

A first ``make handoff`` from another checkout, with ``HANDOFF_SOURCE`` pointing at the run's build
folder, could not make the top's peak IR report. The peak script's power session for the top took
the slice's views from the folder that the top's settings name, ``build/store_slice/views`` of the
checkout, which held none there, so the report said ``could not run`` and its ``peak_ir`` line read
FAIL. The hand-off's own script already read the views from beside the slice database that it
hands off, so only the peak script took them from the checkout.

The peak script now takes the slice's views as ``--slice-views``, which the power session sets in
place of the settings' folder, and the hand-off passes ``store_slice/views`` of ``HANDOFF_SOURCE``.
The stage settings are unchanged. A fresh clone with the change and no ``build/`` of its own then
ran ``make handoff HANDOFF_RUN=top-route-14 HANDOFF_SLICE_RUN=slice-route-16`` with
``HANDOFF_SOURCE`` set to the build folder of the sign-off clone, at the default four threads,
followed by ``make handoff-check``. Nothing in the source folder was written, as a listing of its
files with sizes and times before and after showed.

.. code-block:: text

   hand-off                         top peak IR report           handoff_check      time
   first, from another checkout     could not run, FAIL          not recorded
   fresh clone, after the change    peak_ir PASS                 PASS, 35 of 35     18.7 + 2.4 min

Every handed-off file but ``peak_ir.rpt`` is byte for byte that of the hand-off below, GDS
included, and so is the check's report. The two ``peak_ir.rpt`` copies differ only in the
database paths and in the line that names the slices' views, and their tables are identical. The
committed pin-order files came out unchanged.

Views
-----

.. code-block:: text

   file                          register_store   store_slice
   GDS (the top with slices)          173.9 MB        51.3 MB
   SPEF                               123.8 MB        54.9 MB
   routed netlist                       7.5 MB         3.6 MB
   LEF abstract                         0.54 MB        0.20 MB
   Liberty SS, TT, FF                   3.1 MB each    0.93 MB each
   SDC func, shift, capture             1.4 to 1.5 MB  0.45 to 0.46 MB
   pin order                          277 kB          84 kB

Insertion delay of ``clk`` (mean clock arrival at the level's own registers from its pin):

.. code-block:: text

   corner   register_store   store_slice
   SS          517.7 ps        235.0 ps
   TT          386.0 ps        177.8 ps
   FF          311.2 ps        144.8 ps

Timing
------

``register_store`` (``timing/*_summary.txt``):

.. code-block:: text

   func     ss  setup_wns_ps      2.7   hold_wns_ps   24.5
   func     ff  setup_wns_ps    153.5   hold_wns_ps    8.8
   shift    ss  setup_wns_ps    632.8   hold_wns_ps   24.5
   shift    ff  setup_wns_ps    806.4   hold_wns_ps    4.7
   capture  ss  setup_wns_ps    869.4   hold_wns_ps   24.5
   capture  ff  setup_wns_ps    903.7   hold_wns_ps    4.7

``store_slice``: ``func`` setup +7.7 ps at SS, hold +5.0 ps at FF, the same in ``capture``; ``shift``
holds by 5.0 ps at FF. Ports of the tile group and the ALU ready inputs (``timing/func_ports.txt``):

.. code-block:: text

   attribute_tile  input   ss  setup   38.4  tile_ready     u_output_store.tile_valid
   attribute_tile  output  ss  setup    2.7  u_output_store.head_beat  tile_data[68]
   alu             input   ss  setup   31.6  alu_ready[2]   u_slice2/alu_ready
   alu             input   ff  hold    27.0  alu_ready[0]   u_slice0/alu_ready

Chain crossings between shift groups (``timing/shift_crossings.txt``), hold at FF: slice 3 to 2
1,649.4 ps, 2 to 1 1,644.1 ps, 1 to 0 1,679.3 ps, slice 0 to the top 1,557.0 ps.

IR at 1.25 times the peaks
--------------------------

.. code-block:: text

   level           mode   rail  peak_mw  x1.25_mw  drop_mv  drop_pct limit_pct
   store_slice     func   VDD     49.08     61.35     2.19      0.31      0.50
   store_slice     shift  VSS      6.71      8.39     0.38      0.05      0.50
   register_store  func   VDD    290.51    363.14     6.98      1.00      2.50
   register_store  func   VSS    290.51    363.14     7.49      1.07      2.50
   register_store  shift  VSS     40.89     51.11     1.17      0.17      2.50

The SRAMs' power and timing rest on their typical-only models, so these figures are estimates.

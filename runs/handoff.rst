Hand-off of the routed cluster
==============================

Written by ``make handoff HANDOFF_RUN=top-route-9 HANDOFF_SLICE_RUN=slice-route-11`` (commit
47936d2 and the README's release commit, two threads) into ``build/handoff/``, from the finished
stages of ``top-route-9`` and ``slice-route-11``, and read back by ``make handoff-check``
(``handoff_check PASS``, 35 of 35 items). The pin-order files in ``handoff/`` are those of this run.

Views
-----

.. code-block:: text

   file                          register_store   store_slice
   GDS (the top with slices)          173.8 MB        51.3 MB
   SPEF                               123.6 MB        54.9 MB
   routed netlist                       7.5 MB         3.6 MB
   LEF abstract                         0.54 MB        0.20 MB
   Liberty SS, TT, FF                   3.1 MB each    0.93 MB each
   SDC func, shift, capture             1.5 MB each    0.46 MB each
   pin order                          277 kB          84 kB

Insertion delay of ``clk`` (mean clock arrival at the level's own registers from its pin):

.. code-block:: text

   corner   register_store   store_slice
   SS          522.3 ps        235.0 ps
   TT          390.3 ps        177.8 ps
   FF          315.2 ps        144.8 ps

Timing
------

``register_store`` (``timing/*_summary.txt``):

.. code-block:: text

   func     ss  setup_wns_ps      5.4   hold_wns_ps   23.7
   func     ff  setup_wns_ps    161.7   hold_wns_ps    9.0
   shift    ss  setup_wns_ps    548.6   hold_wns_ps   23.7
   shift    ff  setup_wns_ps    742.2   hold_wns_ps    9.0
   capture  ss  setup_wns_ps    874.1   hold_wns_ps   23.7
   capture  ff  setup_wns_ps    905.4   hold_wns_ps    0.9

``store_slice``: ``func`` setup +7.7 ps at SS, hold +5.0 ps at FF, the same in ``capture``; ``shift``
holds by 5.0 ps at FF. Ports of the tile group and the ALU ready inputs (``timing/func_ports.txt``):

.. code-block:: text

   attribute_tile  input   ss  setup   43.9  tile_ready    u_output_store.tile_valid
   attribute_tile  output  ss  setup    8.1  u_output_store.g_beat[0].data[76]  tile_data[76]
   alu             input   ff  setup  218.7  alu_ready[1]  u_slice1/alu_ready

Chain crossings between shift groups (``timing/shift_crossings.txt``), hold at FF: slice 3 to 2
1,619.3 ps, 2 to 1 1,636.9 ps, 1 to 0 1,703.7 ps, slice 0 to the top 1,500.9 ps.

IR at 1.25 times the peaks
--------------------------

.. code-block:: text

   level           mode   rail  peak_mw  x1.25_mw  drop_mv  drop_pct limit_pct
   store_slice     func   VDD     49.08     61.35     2.19      0.31      0.50
   store_slice     shift  VSS      6.71      8.39     0.38      0.05      0.50
   register_store  func   VDD    290.55    363.19     6.97      1.00      2.50
   register_store  func   VSS    290.55    363.19     7.47      1.07      2.50
   register_store  shift  VSS     40.89     51.12     1.16      0.17      2.50

The SRAMs' power and timing rest on their typical-only models, so these figures are estimates.

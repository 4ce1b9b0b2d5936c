Throughput sweep of the collector entries
=========================================

Written by tests/ipc_sweep.py on 2026-12-24 07:31 UTC, commit 593ce59, with uncommitted changes, sources 15df0427a28f.

The top testbench was built with Verilator for each collector count, with the default of
``COLLECTOR_ENTRIES`` set in a copy of the RTL. The workload run measures the eight-task mix, and
the conflicts run ends with the conflict-free stream. The model column is the prediction of the
cycle model (``python3 -m model``).

.. list-table::
   :header-rows: 1

   * - collector entries
     - stream
     - bench run
     - measured IPC
     - model IPC
     - result
   * - 4
     - eight-task mix
     - ``+test=workload``
     - 0.8938
     - 0.899
     - BENCH PASS
   * - 4
     - conflict-free
     - ``+test=conflicts``
     - 0.9958
     - 0.995
     - BENCH PASS
   * - 6
     - eight-task mix
     - ``+test=workload``
     - 0.8941
     - 0.901
     - BENCH PASS
   * - 6
     - conflict-free
     - ``+test=conflicts``
     - 0.9958
     - 0.995
     - BENCH PASS
   * - 8
     - eight-task mix
     - ``+test=workload``
     - 0.8946
     - 0.906
     - BENCH PASS
   * - 8
     - conflict-free
     - ``+test=conflicts``
     - 0.9958
     - 0.995
     - BENCH PASS

At 4, 6 and 8 entries the tile checksums match the model.

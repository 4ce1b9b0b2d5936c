Throughput sweep of the collector entries
=========================================

Written by tests/ipc_sweep.py on 2026-12-20 05:05 UTC, commit none (no commit yet), with uncommitted changes.

The top testbench was built with Verilator for each collector count, with the default of
``COLLECTOR_ENTRIES`` set in a copy of the RTL. The workload run measures the eight-task mix, and
the conflicts run ends with a conflict-free stream of 512 instructions that gives the second
figure. The model column is the prediction of the cycle model (``python3 -m model``).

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
     - 0.7634
     - 0.925
     - BENCH PASS
   * - 6
     - eight-task mix
     - ``+test=workload``
     - 0.7647
     - 0.932
     - BENCH PASS
   * - 6
     - conflict-free
     - ``+test=conflicts``
     - not printed
     - 0.977
     - failed
   * - 8
     - eight-task mix
     - ``+test=workload``
     - 0.7661
     - 0.933
     - BENCH PASS

The conflict-free run at 6 entries failed, see build/model/ipc_sweep/entries_6/free.log.

At 4 and 6 and 8 entries the run printed no tile checksum to compare with the model.

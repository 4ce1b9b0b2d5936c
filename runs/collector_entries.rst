Collector entries
=================

Runs ``collector-sweep-1`` (commit c54d8e3) and ``collector-sweep-2`` (commit 92ce436),
``make collector-sweep``, which synthesizes text-substituted copies of the slice.

Each collector entry costs about 4,200 cells, of which 529 are flip-flops: three 128-bit operand
registers with their own 5-to-1 select and write-through merge, and the entry's tag and control.

.. list-table::
   :header-rows: 1

   * - entries
     - cells, first RTL
     - cells, after the picker rework
   * - 4
     - 24,874
     - 24,497
   * - 6
     - 33,319
     - 33,233
   * - 8
     - 41,590
     - 41,595

The plan asks for the count within 4 to 8 that comes nearest 23,000 cells, so
``COLLECTOR_ENTRIES`` is 4 from commit 92ce436. The top testbench's workload run gave the same
throughput at every count (0.765, 0.766 and 0.765 in ``ipc-sweep-1``; 0.919, 0.918 and 0.911
after the credit-loop fix), because the collectors are not the limit of the eight-task mix. The
specification's "about 0.75 at 4" is therefore not a limit of this design.

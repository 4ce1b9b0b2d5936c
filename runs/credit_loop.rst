Credit loop and throughput
==========================

Runs ``ipc-sweep-1`` and ``ipc-sweep-2``, top testbench ``+test=workload`` and the conflict-free
stream, built with Verilator by ``tests/ipc_sweep.py``.

The first sweep measured 0.765 IPC on the eight-task mix at 4, 6 and 8 collector entries, against
0.85 required, and 0.798 on a conflict-free stream:

.. code-block:: text

   workload: 3072 instructions in 4010 cycles, 1062 stall cycles
   FIGURE ipc 0.7661

A trace of the scheduler showed exactly 160 issues in 200 cycles in steady state, with eligible
task heads but no credit in the other 40. A slice returns a credit 3 cycles after ``iss_valid``,
and the top registered the pick and then the issue, so a credit was spent again only every 5
cycles. With four credits for each slice, issue was capped at 4/5. The design review had found the
same fault in the plan (finding 1), and the RTL had brought it back with the extra pick register.
The cycle model in ``model/`` reproduced the measured cycle counts once given the extra cycle
(3852 cycles for the conflict-free stream, as measured).

The fix registers the pick straight into the ``iss_`` registers, which makes the loop 4 cycles and
the report-to-issue path 2 cycles instead of 3.

.. list-table::
   :header-rows: 1

   * - stream
     - before
     - after (commit 7dd98c4)
   * - eight-task mix, 4 entries
     - 0.765
     - 0.919
   * - eight-task mix, 6 entries
     - 0.766
     - 0.918
   * - conflict-free, 6 entries
     - 0.798
     - 0.996

What limits the mix now is the start of the run, when the first tasks' 32 interpolations share the
single-port attribute bank, and its end, when only the fully dependent task is left (11 cycles for
each dependent step). With one cycle more on the slice's result path the mix read 0.892 at 4
entries, so the margin over 0.85 is small. The figures in the "after" column come from Verilator
builds of the top testbench in a scratch folder; ``runs/ipc_sweep.rst`` holds the sweep script's
own table.

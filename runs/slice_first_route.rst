First routed slice
==================

Runs ``slice-route-1`` (6 collector entries, RTL between commits 59f0230 and 92ce436, stopped at
detailed route) and ``slice-route-2`` (RTL of commit 92ce436, 4 entries), ``make LEVEL=store_slice
views`` with 4 threads, about 40 minutes from synthesis to views.

The clock tree builds the register tree with the SRAMs' clock pins disconnected, then gives each
macro a buffer beside the nearest leaf buffer. Hanging the pins directly on the leaf nets slowed
those leaves by about 200 ps. Each chain is reordered so that flops on one clock leaf follow each
other, which cut the hold buffers at scan inputs from 3,461 to about 700 on an earlier netlist.
Repair runs at SS and FF in a session for each mode (func, shift, capture, then func again),
because a session keeps the port budgets of the first SDC that it reads.

In ``slice-route-1`` the worst path after global route was ``rst_n`` to a clock-gate enable:

.. code-block:: text

   func ss setup_wns_ps -17.8   (rst_n -> g_entry[5].u_entry.g_operand[2].u_gate.u_icg/ENA)

The clock gates are clocked about 160 ps ahead of the registers that the port budget is measured
against, so an input that reaches a gate enable loses that much. The slice now registers
``rst_n`` at its port (commit 92ce436). ``alu_ready`` still reaches one gate enable
(``u_dispatch.u_out_gate``); it passes only because the flow swaps every gate to its LVT twin.

.. list-table:: ``slice-route-2``, setup and hold WNS in ps
   :header-rows: 1

   * - stage
     - func SS
     - func FF
     - shift SS
     - shift FF
     - capture FF
   * - clock tree
     - +19.6 / +15.7
     - +185.7 / +10.0
     - +5671 / +28.5
     - +5808 / +10.0
     - +9248 / +10.0
   * - global route
     - +10.8 / +31.6
     - +179.7 / +7.2
     - +5662 / +31.6
     - +5808 / +7.2
     - +9242 / +7.2
   * - final, extracted
     - +10.7 / +24.9
     - +179.3 / -0.9
     - +5649 / +24.9
     - +5804 / -0.9
     - +9241 / -0.9

Global route had no overflow. Detailed route went from 7,827 markers to 0 in five iterations,
254,222 um of wire and 308,316 vias. The final slice has 26,858 cells and 3,561.5 um2 of cells at
58.4% utilization, 1,765 hold buffers (180.1 um2, 5.06% of cell area), and 0.7% SLVT cells. Clock
latency at the registers is 228 to 292 ps at SS, and the macros' clock pins arrive up to 333 ps,
later than the plan wants.

``signoff run --only placement,macros,grid,routing`` on the final database passed all four
groups. Open after this run: one hold miss of 0.9 ps at FF in every mode
(``u_result.port_data[121]`` to ``write_data[121]``, two clock subtrees 49 ps apart, with no hold
repair after routing), and 36 maximum-slew violations up to 497 ps against 320 ps on scan nets
whose placement buffers were removed by the chain reorder without a later ``repair_design``.
Sign-off timing, electrical checks, DRC and LVS were not run in this record.

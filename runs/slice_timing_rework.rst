Slice timing rework
===================

Runs ``slice-place-2`` (6 entries, RTL between commits 7dd98c4 and 92ce436) and ``slice-place-4``
(commit 92ce436, 4 entries), ``make LEVEL=store_slice place``.

After the first placement, three kinds of path had little margin for the clock tree: slice inputs
that reached logic before a register, the pickers feeding the macro addresses through 16 stages,
and the ``rst_n`` input, which fans out to every clock-gate enable. The changes:

- ``res_*`` goes straight into a port register, and temporaries are written two cycles after
  acceptance. ``cmp_`` stays in the cycle after acceptance, and the write-through merge covers the
  cycle between.
- Each picker decides its grant a cycle ahead and keeps it one-hot, so only the instruction being
  allocated and a wide AND-OR row select lie between registers and the macro address.
- ``rst_n`` is registered at the slice port, and the top's reset distribution gives the slices one
  stage less, so all five parts still leave reset on the same edge. After global route
  (``slice-route-1``) the worst path had been ``rst_n`` to a clock-gate enable, -17.8 ps, because
  the clock gates sit about 160 ps earlier in the tree than the registers that the port budget is
  measured against.

.. list-table::
   :header-rows: 1

   * - path
     - ``slice-place-1``
     - ``slice-place-2``
   * - worst of the slice
     - +3.5 ps (``res_valid``, 13 stages)
     - +119.5 ps (``rst_n``, 4 levels)
   * - worst register to register
     - +56.5 ps (16 stages)
     - +226.4 ps (12 levels)
   * - attribute macro address
     - +56.5 ps
     - +313.4 ps
   * - ``res_*``
     - +3.5 ps
     - +221.1 ps

At 4 entries with the ``rst_n`` port register (``slice-place-4``) the placed slice reads:

.. code-block:: text

   wns_ps 173.8
   tns_ps 0.0
   cells 24280
   cell_area_um2 3236.8
   utilization_pct 55.8
   slvt_share_pct 0.0

The core is 132.25 x 94.23 um (1.40:1), the global-route estimate has no overflow (M2 36.3%, M3
38.7%), and the worst path is now the ALU output register to ``alu_src0`` against the 530 ps
output budget. These are placement figures with ideal clocks; the clock tree is not in.

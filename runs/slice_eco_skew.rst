Slew and port skew mended in the slice's ECO
=============================================

Run ``slice-route-8``: the slice of ``slice-route-6`` (RTL 9007eaa) from its routed database through
a new ECO stage (flow of commit dc11dcc, ``eco_port_skew`` 40 from commit 34d9fa6), ``make
LEVEL=store_slice views gds`` with 4 threads, then ``signoff run signoff/store_slice.toml``. Placement,
clock tree and global route were run again with the current flow and came out byte for byte as in
``slice-route-6``, so detailed routing was not repeated.

``slice-route-6`` failed two sign-off checks:

- ``electrical``: five pins at 332.5 ps against the 320 ps slew limit. They are all on one net,
  ``g_temp[0].u_bank.next_valid``, a NOR2x1 driving 50 um of wire, already at 330.9 ps before the
  hold ECO. The ECO now swaps the driver of each net within 5% of its slew limit to the next wider cell
  of the same function and Vt (here NOR2x2).
- ``clocks``: port skew 57.4 ps at SS against 46.9 ps. The nine late port registers hang on the far
  end of ``clknet_0_clk_regs``, which the nine macro clock buffers also load (13 loads, 53.5 fF, 148 ps
  of slew at two of its buffers). A larger root buffer, tried in a timing session on the final
  database, reached only 48.9 ps and broke setup. The ECO now moves each port register further than
  ``eco_port_skew`` from the mean arrival at any corner to the nearest leaf net of the same clock root
  within 25 um whose registers lie within that bound, and repairs setup before hold.

The ECO resized one driver, moved 11 port registers (``9_eco_port_clocks.txt`` lists 24 over 40 ps,
13 of them with no leaf within reach, all under 46.9 ps), added 50 hold buffers and routed every
signal net again with 0 router markers.

.. code-block:: text

   figure (sign-off)              slice-route-6           slice-route-8
   worst slew at SS               332.5 ps, 5 pins over   288.8 ps (output4993/A), 0 over
   port skew SS / TT / FF         57.4 / 49.0 / 44.8 ps   42.6 / 35.5 / 32.2 ps (limit 46.9)
   setup WNS at SS                +8.2 ps                 +7.7 ps
   hold WNS                       +3.5 ps                 +5.0 ps
   IR drop VDD / VSS at workload  0.314% / 0.311%         0.313% / 0.310%
   verdict                        SIGNOFF OPEN            SIGNOFF PASS (29 checks)

The first sign-off run of this database read the GDS of ``slice-route-6``, since ``make views`` does
not stream, and failed ``drc`` and ``lvs`` on the differences. After ``make LEVEL=store_slice gds``
the whole run passed. The worst port register is now ``u_bist.element[0]``, 4.3 ps inside the limit,
with no leaf within reach. The lasting fix belongs in the clock tree stage: the macro clock buffers
should not load the register tree's root net.

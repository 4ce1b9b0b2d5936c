Chain reorder fix of the slice
==============================

Run ``slice-route-3``, RTL of commit 92ce436, flow of commit 725b286, from synthesis to GDS and
views, checked with ``signoff run --only structure,equiv,electrical,slack,clocks,gatesim,routing,
placement``.

The first full sign-off of the slice (``slice-route-2``) failed gate-level simulation of the final
netlist, equivalence, structure, electrical, hold and clock slew. The chain reorder of the
clock-tree stage had moved the ``scan_out`` ports onto the new chain ends and left the old port
nets, which for chains 1 and 3 also fed logic, still named after the ports. Written as Verilog,
each such net was joined to its port:

.. code-block:: text

   scan_out[1]: driven by wire3961 (u_attribute.write_value[3]) and by u_result.ow_data[17]
   scan_out[3]: u_bist.bist_addr[6] -> wire3974 -> scan_out[3] = u_bist.bist_addr[6]

So one inverter read ``ow_data[17]`` instead of ``write_value[3]``, and a loop ran through
``bist_addr[6]``. The ports now stay, only SI pins and port-buffer inputs move, and the stage
stops on any other changed pin, a net with two drivers, a net named after a port without it, or a
loop. ``repair_design`` runs after the reorder, every switching port gets a buffer, hold repair
after global route aims at 20 ps, and leaf clock buffers left at branch points are moved next to
their registers (30 of them), which brought the worst clock-pin slew at TT from 84.3 to 36.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice-route-2``
     - ``slice-route-3``
   * - equiv, structure, gatesim on the final netlist
     - fail
     - pass
   * - setup WNS at SS, ``func``
     - +10.7 ps
     - +34.0 ps
   * - hold WNS at FF, every mode
     - -0.9 ps
     - +8.0 ps
   * - clock-pin slew at TT
     - 84.3 ps
     - 36.4 ps
   * - pins over the slew limit
     - 36
     - 0
   * - ports without a buffer
     - 20
     - 0
   * - hold buffers, share of cell area
     - 1,765, 5.06%
     - 4,826, 12.45%
   * - utilization
     - 58.4%
     - 61.6%

The hold buffers more than doubled and now miss the 8% target: the new chain order and the 20 ps
margin after global route cost 492.5 um2. The slack figures are sign-off's; the flow's own final
timing reports of this run are stale, because the final stage was rebuilt by hand after an
interrupted make.

A whole ``signoff run signoff/store_slice.toml`` on this database then passed 25 checks, among
them gate-level runs, equivalence with the synthesized netlist and the RTL, crossings, slack in
every mode and corner, clocks, electrical, DRC and LVS (no device deck on ASAP7; metal traced to
the pins). It failed static IR drop at the workload's 74.4 mW, 0.942% on VDD and 0.832% on VSS
against the slice's 0.4% share, and had no row in ``runs/signoff.csv`` yet. A second whole run
with ``--record`` wrote that row; in it every check but IR drop passed (27 checks).

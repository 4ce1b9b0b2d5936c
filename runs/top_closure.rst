Closing the top's timing in the RTL
===================================

Runs ``slice-route-11``, ``top-route-8`` and ``top-route-9``, each ``make`` from an empty build
folder with the committed flow (eight routing threads). ``top-route-9`` was built in a second
checkout of its commit with a copy of ``slice-route-11``'s build folder, whose stamps make read as up
to date, and its build folder was then moved into this checkout, where make found it up to date.
Its make was stopped once by mistake in detailed routing; the router's session ran on to its end and
the chain was started again from its database. No single ``make signoff`` run made these results. They follow ``top-route-7``
(``runs/top_eco_rounds.rst``), whose sign-off missed setup by 9.7 ps and whose timing rested on the
ECO rounds: func setup at SS was -80.5 ps after the tree and -45.7 ps at global route
(``top-route-6``), with the slices clocked 45 ps ahead of the top's mean to save the paths out of
them.

Changes
-------

Four RTL changes after freeze, each with the report that called for it in its commit:

- The output store's beat buffer keeps an entry for each beat, loaded from registered state, and
  ``tile_data`` is a select of the two entries by a registered head pointer. ``tile_ready`` reaches
  five registers, where it reached 543 register enables (4af2bcb).
- ``aw_addr`` and ``aw_data`` leave a group of send registers for each slice with nothing after
  them, in place of the attribute queue's read select (4af2bcb).
- The scheduler registers the slices' ``rd_`` and ``cmp_`` reports on arrival (76c91fb), so the
  slices' registers are balanced to the top's mean with no offset (28cbd2b).
- The ``iss_`` registers take the pick as a data enable instead of through a clock gate (8dea54f),
  from ``top-route-8`` below.

The flow's extraction recipe moved into one script shared by the trim, ECO and finish stages, with
the same SPEF, DEF and netlist on copies of the last databases (28cbd2b).

``slice-route-11``
------------------

The slice's RTL and flow inputs are unchanged apart from comments and the shared extraction script.
Its routed DEF and every view (LEF, netlist, the three Liberty views and the clock arrivals) came out
byte for byte those of ``slice-route-10``, in 34 minutes from synthesis to views. Its sign-off run
(``signoff run signoff/store_slice.toml -j 5 --record``) gave SIGNOFF PASS, 28 checks, and the
release run (``--release``) SIGNOFF PASS, 29 checks.

``top-route-8``
---------------

RTL of 3c6078c. The top's own logic synthesized to 47,107 cells (10,081 flip-flops), against 46,421
in ``top-synth-2``. After placement the worst path was the new head pointer to ``tile_data``
(-3.0 ps, ideal clocks). The clock tree and global route gave, ``func`` at SS:

.. code-block:: text

   stage            setup WNS   setup TNS   hold WNS (worst mode, corner)
   top-route-7 CTS    -80.5     -10,467
   top-route-6 GRT    -45.7      -3,547.9
   top-route-8 CTS    -37.4         -67.9    +6.1 (capture, FF)
   top-route-8 GRT    -49.7         -87.9    -7.7 (shift and capture, SS)

Five endpoints failed at global route, and the two worst were the fetch sequencer's clock gate:

.. code-block:: text

   -49.7  23 levels  u_fetch_sequencer.credit_ok  ->  u_fetch_sequencer.u_gate.u_icg_copy1/ENA
   -18.9  23 levels  u_fetch_sequencer.credit_ok  ->  u_fetch_sequencer.u_gate.u_icg/ENA
   -10.6  12 levels  dec_valid                    ->  u_task_scheduler.occupancy[3]
    -5.9   7 levels  u_output_store.head_beat     ->  tile_data[93]

The gate's enable is the pick, the deepest logic of the top, and the gate's clock arrived at
417.2 ps against 584.0 ps at the launching register. The ``iss_`` registers now take the pick as a
data enable. The run was stopped in its first ECO round.

``top-route-9``
---------------

RTL of 8dea54f, otherwise as ``top-route-8``. ``func`` at SS:

.. code-block:: text

   stage    setup WNS   setup TNS   hold WNS (worst mode, corner)   cells
   CTS         +1.1         0.0      +3.6 (capture, FF)             58,251
   GRT          0.0         0.0      +7.4 (func, FF)                58,480, no overflow

So the top met func setup at SS after the tree and at global route with no ECO round, hold was met
in every mode, and the ECO rounds have only the extracted wires to mend. The worst paths at global
route are the head pointer to ``tile_data`` (0.0 ps) and the pick (``pick_valid`` to
``pick_task_code``, +0.2 ps).

Detailed route and the ECO rounds gave 0 router markers. The first round's extraction read -19.7 ps
(55 endpoints) before its repairs, the second -12.8 ps (24 endpoints, ``tile_data[65]``), and the
trim swapped 123 cells to SLVT. The finish reports, then the sign-off run
(``signoff run signoff/register_store.toml -j 8 --record``) on that database:

.. code-block:: text

   flow     func setup -4.1 ps at SS (tile_data[65], 1 endpoint); capture hold -1.8 ps at FF
   signoff  SIGNOFF OPEN, 28 checks pass; slack open:
            output_setup/func/SS -5.425 ps  u_output_store.head_beat to tile_data[65], 1 of 2139
            hold/capture/FF      -1.754 ps  u_slice0/ow_data[119] to u_output_store.g_slice[0].data[119],
                                            2 of 22530 endpoints
            power 337.3 mW with the slices

The setup miss is the head pointer's select: the flop (LVT, excluded from the trim), three buffers
of its fan-out, the AND-OR select driving 21 fF of wire to the port buffer, all SLVT. The hold miss
is in ``capture`` only, where the ECO rounds do not repair hold, on the repeaters between slice 0's
``ow_data`` pins and the output store's registers.

The trim, extended
------------------

The trim (``flow/eco_vt.tcl``, commit 47936d2) now first lists, in a session for each test mode, the
LVT logic cells on paths that hold by less than 3 ps, and in its ``func`` session gives each its RVT
twin where the setup slack at its pins stays above 50 ps. Flops may then take their SLVT twins in the
setup rounds, guarded by the same hold check as every swap. No wire changes. On a copy of the second
ECO round, 124 cells (all on ``capture`` paths from the slices' ``ow_data``) went to RVT, and 133 cells
to SLVT, 11 of them flops, the head pointer among them. The finish reports:

.. code-block:: text

   func     ss  setup_wns_ps      5.4   hold_wns_ps   23.7
   func     ff  setup_wns_ps    161.7   hold_wns_ps    9.0
   shift    ss  setup_wns_ps    548.6   hold_wns_ps   23.7
   shift    ff  setup_wns_ps    742.2   hold_wns_ps    9.0
   capture  ss  setup_wns_ps    874.1   hold_wns_ps   23.7
   capture  ff  setup_wns_ps    905.4   hold_wns_ps    0.9

The make chain then ran the trim again on the committed script (its stage's inputs had changed), and
the finish stage and stream. The finish reports equal those above. 59,475 cells, 8,869.7 um2, hold
buffers 4.17% of cell area, SLVT 1.51%, 228 RVT cells, 0 router markers.

Sign-off
--------

``signoff run signoff/register_store.toml -j 8 --record`` on that database: every check passed
but ``slack``, whose only failure was the pending row of ``top-route-7`` (the row was read at the
run's start and taken out during it). Its items:

.. code-block:: text

   setup/func/SS         +5.362 ps  u_attribute_path.g_place[0].row[3] to u_task_scheduler.wait_flight[1][36]
   output_setup/func/SS  +6.797 ps  u_output_store.g_beat[0].data[76] to tile_data[76]
   hold/func/FF          +9.038 ps
   hold/capture/FF       +0.936 ps  u_slice0/ow_data[119] to u_output_store.g_slice[0].data[119]
   ir                    0.80% on VDD, 0.73% on VSS;  power 337.3 mW with the slices
   drc 0, router markers 0, lvs pass, port skew 39.0 ps, clock skew 69.2 ps

The release run after it (``signoff run signoff/register_store.toml --release -j 6``), with the row
taken out, gave SIGNOFF PASS, 30 checks, and its record check matched the figures written by the run
before.

The project's checks on ``top-route-9`` with ``slice-route-11`` (``runs/checks/``): shift, reset
and BIST simulation of the final netlists, peak IR, hold-buffer and SLVT shares, slice utilization
and channel width pass. Flat timing fails:

.. code-block:: text

   func     ss  setup -4.4 ps   res_tag[26] -> HB4 hold buffer at the port (76.5 ps) -> slice 1 u_result.cmp_valid
   capture  ss  hold  -8.5 ps   slice 0 u_result.ow_data[120] -> u_output_store.g_slice[0].data[120]
   capture  ff  hold -17.8 ps   slice 0 u_result.ow_data[119] -> u_output_store.g_slice[0].data[119]
   capture_groups (the five scan clocks apart, one pulsing)  hold +23.7 ps at SS, +2.2 ps at FF

The capture misses are those of the sign-off's ``hold/capture/FF`` item, which the slice's view
times at +0.9 ps: flat timing reads the slice's early clock to output where the view gives its late
arc. The func setup miss is an ALU input that the top's hold repair slowed at the port with a delay
cell, against a capture register of slice 1 that the flat netlist clocks about 50 ps before the
top's reference register. Neither was mended in this run. A next step for both is the ECO stage's
hold repair in ``capture`` with the slices' arcs derated as flat timing sees them, and a setup
guard on the port's hold buffers that uses the slices' capture clocks.

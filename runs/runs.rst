Runs
====

Each run that decided something has a record beside this table. Times are slack at the SS corner
in ``func`` mode with 5% OCV, the 10% SRAM derate and 30 ps of setup uncertainty, from the flow's
own reports (not from ``signoff``). Area is standard-cell area without macros and taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``slice-place-1``
     - c54d8e3
     - ``store_slice``, 6 entries
     - placement
     - +3.5
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 4,362.8
     - slice_first_placement
   * - ``collector-sweep-1``
     - c54d8e3
     - ``store_slice``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,874 / 33,319 / 41,590 cells at 4 / 6 / 8 entries
     - collector_entries
   * - ``top-synth-1``
     - c54d8e3
     - ``register_store``, slices as black boxes
     - synthesis
     - +79.8 (no wires)
     - 0
     - not run
     - n/a
     - n/a
     - 5,975 (44,151 cells)
     - top_synthesis
   * - ``ipc-sweep-1``
     - c54d8e3 and later
     - both, top testbench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - IPC 0.765 / 0.766 / 0.765 at 4 / 6 / 8 entries
     - credit_loop
   * - ``slice-place-2``
     - between 7dd98c4 and 92ce436 (uncommitted RTL)
     - ``store_slice``, 6 entries
     - placement
     - +119.5
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 4,337.6
     - slice_timing_rework
   * - ``slice-route-1``
     - between 59f0230 and 92ce436 (uncommitted RTL)
     - ``store_slice``, 6 entries
     - global route
     - -17.8
     - -17.8
     - +1.4 (FF)
     - 0
     - not run
     - 4,735.7
     - slice_first_route
   * - ``collector-sweep-2``
     - 92ce436
     - ``store_slice``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,497 / 33,233 / 41,595 cells at 4 / 6 / 8 entries
     - collector_entries
   * - ``slice-place-4``
     - 92ce436
     - ``store_slice``, 4 entries
     - placement
     - +173.8
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 3,236.8
     - slice_timing_rework
   * - ``top-synth-2``
     - 7dd98c4
     - ``register_store``, slices as black boxes
     - synthesis
     - +127.1 (no wires)
     - 0
     - not run
     - n/a
     - n/a
     - see record (46,421 cells)
     - top_synthesis
   * - ``ipc-sweep-2``
     - 7dd98c4
     - both, top testbench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see ``ipc_sweep.rst``
     - credit_loop
   * - ``top-place-1``
     - 7dd98c4
     - ``register_store``, 6-entry slice views
     - placement
     - -2.5
     - -9.4
     - not run
     - 0 (estimate)
     - not run
     - 7,794.4 (52,067 cells)
     - top_first_placement
   * - ``slice-route-2``
     - 92ce436
     - ``store_slice``, 4 entries
     - GDS and views
     - +10.7
     - 0
     - -0.9 (FF, every mode)
     - 0
     - 0 router markers; decks not run
     - 3,561.5
     - slice_first_route
   * - ``slice-route-3``
     - 92ce436 (flow 725b286)
     - ``store_slice``, 4 entries
     - GDS and views
     - +34.0 (sign-off)
     - 0
     - +8.0 (FF, every mode)
     - 0
     - 0 router markers
     - 3,955.0
     - slice_reorder_fix
   * - ``slice-route-4``
     - 9007eaa (flow a685da4)
     - ``store_slice``, 4 entries
     - GDS and views, whole sign-off run
     - +10.6 (sign-off)
     - 0
     - +5.2 (FF, every mode)
     - 0
     - 0 router markers, DRC and LVS pass
     - 3,610.8
     - slice_grid_and_hold
   * - ``slice-route-5``
     - 9007eaa (flow 0404735, no ECO)
     - ``store_slice``, 4 entries
     - GDS and views
     - +4.3
     - 0
     - -5.1 (FF)
     - 0
     - 0 router markers
     - 3,627.9
     - slice_grid_and_hold
   * - ``slice-route-6``
     - 9007eaa (flow of the commit that adds this row)
     - ``store_slice``, 4 entries
     - GDS and views, hold ECO, whole sign-off run
     - +8.2 (sign-off)
     - 0
     - +3.5 (FF, every mode)
     - 0
     - 0 router markers, DRC and LVS pass
     - 3,632.7
     - slice_grid_and_hold
   * - ``slice-route-7``
     - 9007eaa (ECO with a fresh global route)
     - ``store_slice``, 4 entries
     - GDS and views
     - -30.7
     - -34.3
     - +3.1 (FF)
     - 0
     - 0 router markers
     - 3,632.7
     - slice_grid_and_hold
   * - ``slice-route-8``
     - 9007eaa (flow dc11dcc)
     - ``store_slice``, 4 entries
     - ECO, GDS, views and SIGNOFF PASS
     - +7.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 router markers
     - 3,633.1
     - slice_eco_skew
   * - ``slice-route-9``
     - 9007eaa (flow cb5b84c)
     - ``store_slice``, 4 entries
     - finish again, GDS, views and SIGNOFF PASS
     - +7.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 router markers
     - 3,633.1
     - top_clock_balance
   * - ``top-place-2``
     - 9007eaa (flow 551203b)
     - ``register_store``
     - placement
     - -3.9
     - -46.0
     - not run
     - 0 (estimate, 15 extra iterations)
     - not run
     - 7,832.1
     - top_first_route
   * - ``top-cts-1``
     - 9007eaa (flow 551203b)
     - ``register_store``
     - clock tree; global route stopped
     - -766.6
     - -76,663.3
     - +10.0 (FF)
     - 11,055 (M4 and M6)
     - not run
     - 8,528.5
     - top_first_route
   * - ``top-place-3``
     - 9007eaa (flow 9be4294)
     - ``register_store``
     - placement
     - -17.2
     - -173.8
     - not run
     - 0 (estimate, 1 extra iteration)
     - not run
     - 7,571.9
     - top_band_rework
   * - ``top-cts-2``
     - 9007eaa (flow 9be4294)
     - ``register_store``
     - clock tree
     - -133.3
     - -3,139.3
     - +9.1 (FF)
     - 0 (global route of the placed top)
     - not run
     - 8,151.9
     - top_band_rework
   * - ``top-cts-3``
     - b4f516f
     - ``register_store``
     - clock tree
     - -23.1
     - -520.2
     - +10.0 (FF)
     - not run
     - not run
     - 8,390.4
     - top_band_rework
   * - ``top-route-1``
     - b4f516f (flow dc11dcc)
     - ``register_store``
     - GDS, sign-off run
     - -38.2
     - -463.2
     - +4.5 (FF)
     - 0
     - 0 router markers
     - 8,403.9
     - top_band_rework
   * - ``top-place-4``
     - b4f516f (flow 15a0da5)
     - ``register_store``
     - placement
     - -3.1
     - -8.5
     - not run
     - 0 (estimate, 1 extra iteration)
     - not run
     - 7,775.0
     - top_clock_balance
   * - ``top-cts-4``
     - b4f516f (flow 1885f98)
     - ``register_store``
     - clock tree
     - -80.5
     - -10,467.3
     - +7.8 (FF)
     - not run
     - not run
     - 8,552.2
     - top_clock_balance
   * - ``top-route-2``
     - b4f516f (flow 1aecf14)
     - ``register_store``
     - GDS, sign-off run
     - -29.9
     - -1,004.3
     - +2.6 (FF)
     - 0
     - 0 router markers
     - 8,589.4
     - top_clock_balance
   * - ``top-route-3``
     - b4f516f (flow: the ECO stage's first form, not committed)
     - ``register_store``
     - GDS (ECO on ``top-route-2``'s detailed route)
     - -23.7
     - -263.4
     - -3.0 (FF)
     - 0 (``top-route-2``'s global route)
     - 0 router markers
     - n/a
     - top_eco_rework
   * - ``top-route-4``
     - b4f516f (flow ed7f26e)
     - ``register_store``
     - GDS, sign-off run
     - -15.6
     - -356.6
     - -4.2 (FF)
     - 0 (``top-route-2``'s global route)
     - 0 router markers
     - 8,709.1
     - top_eco_rework
   * - ``slice-route-10``
     - db4f1d5 (flow: four and eight routing threads)
     - ``store_slice``, 4 entries
     - GDS and views, at four and at eight routing threads
     - +7.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - top_eco_rounds
   * - ``top-route-5``
     - b4f516f (flow: the second ECO round's form, not committed)
     - ``register_store``
     - GDS (second ECO round on ``top-route-4``'s first)
     - -23.2
     - -341.7
     - +3.1 (FF)
     - 0 (``top-route-2``'s global route)
     - 0 router markers
     - n/a
     - top_eco_rounds
   * - ``top-route-6``
     - 9d88383
     - ``register_store``
     - detailed route, first pass (the machine was restarted)
     - -45.7 (global route)
     - -3,547.9 (global route)
     - +4.7 (global route)
     - not read
     - not reached
     - n/a
     - top_eco_rounds
   * - ``top-route-7``
     - 2a1de7e
     - ``register_store``
     - GDS, sign-off run
     - -9.7 (sign-off)
     - -27.8 (sign-off)
     - +4.9 (sign-off, FF)
     - 0
     - 0 router markers
     - 8,719.6
     - top_eco_rounds
   * - ``ipc-sweep-3``
     - 2e7c82f (RTL of 76c91fb)
     - both, top testbench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see ``ipc_sweep.rst``
     - top_closure
   * - ``slice-route-11``
     - 28cbd2b
     - ``store_slice``, 4 entries
     - GDS, views, sign-off and release runs
     - +7.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - top_closure
   * - ``top-route-8``
     - 3c6078c
     - ``register_store``
     - first ECO round (stopped)
     - -49.7 (global route)
     - -87.9 (global route)
     - -7.7 (global route, shift and capture, SS)
     - 0
     - not reached
     - 8,748.8 (global route)
     - top_closure
   * - ``top-route-9``
     - 8dea54f, trim of 47936d2
     - ``register_store``
     - GDS, sign-off and release runs
     - +5.4 (sign-off)
     - 0
     - +0.9 (sign-off, capture, FF)
     - 0
     - 0 router markers
     - 8,869.7
     - top_closure
   * - ``top-cts-5``
     - cdbf4d1 (trial on ``top-route-9``'s placement)
     - ``register_store``
     - global route
     - -4.3
     - -16.6
     - +1.6 (capture, FF)
     - 0
     - not run
     - not recorded
     - clean_signoff
   * - ``slice-route-12``
     - cdbf4d1
     - ``store_slice``, 4 entries
     - GDS, views, sign-off (one ``make signoff``, empty build folder)
     - +7.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - clean_signoff
   * - ``top-route-10``
     - cdbf4d1
     - ``register_store``
     - GDS, views, sign-off (same ``make signoff``)
     - -2.9
     - not recorded
     - +4.9 (capture and shift, FF)
     - 0
     - 0 router markers
     - 8,817.3
     - clean_signoff
   * - ``slice-route-13``
     - f9ab54b
     - ``store_slice``, 4 entries
     - GDS, views, sign-off and release runs
     - +7.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - clean_signoff
   * - ``top-route-11``
     - f9ab54b, ECO resumed at 41b3dae
     - ``register_store``
     - first ECO round (crashed, resumed; the machine was replaced before it ended)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
     - clean_signoff
   * - ``slice-route-14``
     - 1ab9b7b
     - ``store_slice``, 4 entries
     - GDS, views, sign-off (one ``make signoff``, empty build folder)
     - +7.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - clean_signoff
   * - ``top-route-12``
     - 1ab9b7b, ECO resumed at 788e56b
     - ``register_store``
     - first ECO round stopped by a script error, resumed from the ECO
     - -4.3 (global route)
     - -16.6 (global route)
     - +1.6 (global route, shift and capture, FF)
     - 0
     - see record
     - see record
     - clean_signoff
   * - ``slice-route-15``
     - 6a9efe0
     - ``store_slice``, 4 entries
     - GDS, views, sign-off (one ``make signoff``, empty build folder; its build folder went with the machine)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - clean_signoff
   * - ``top-route-13``
     - 6a9efe0
     - ``register_store``
     - placement (same ``make signoff``; stopped when the machine was replaced)
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not reached
     - not recorded
     - clean_signoff
   * - ``slice-route-16``
     - 6a9efe0
     - ``store_slice``, 4 entries
     - GDS, views, sign-off and release runs (one ``make signoff``, empty build folder)
     - +7.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - clean_signoff
   * - ``top-route-14``
     - 6a9efe0 (``make signoff`` again at 0278864, nothing rebuilt)
     - ``register_store``
     - GDS, views, sign-off and release runs (same ``make signoff``)
     - +2.7
     - 0
     - +4.7 (shift and capture, FF)
     - 0
     - 0 router markers
     - 8,833.7
     - clean_signoff
   * - ``top-route-15``
     - eaafe91 with a capture lead of 30 ps, in the working build folder
     - ``register_store``
     - global route (floorplan to global route, on ``slice-route-16``'s views)
     - -11.8
     - -47.2
     - -10.7 (capture, FF)
     - 0
     - not reached
     - not recorded
     - capture_clock_balance
   * - ``slice-route-17``
     - 1d6f203
     - ``store_slice``, 4 entries
     - GDS, views and sign-off (one ``make signoff`` from an empty build folder, stopped at the top's tree)
     - +16.5
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - capture_clock_balance
   * - ``top-route-16``
     - eaafe91 (tree to detailed route), 83225e8 (ECO rounds on), in the working build folder
     - ``register_store``
     - GDS, sign-off and the own checks, in the working build folder (not a clean run)
     - +2.1
     - 0
     - +8.5 (every mode, FF)
     - 0
     - 0 router markers
     - 8,839.3
     - capture_clock_balance
   * - ``slice-route-18``
     - ef51921 (sign-off again at f2aaa86, nothing rebuilt)
     - ``store_slice``, 4 entries
     - GDS, views, sign-off and release runs (one ``make signoff`` from an empty build folder)
     - +16.5
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - release
   * - ``top-route-17``
     - ef51921
     - ``register_store``
     - GDS, sign-off and the own checks (same ``make signoff``); sign-off fails one hold path
     - +4.4
     - 0
     - -2.6 (shift and capture, FF)
     - 0
     - 0 router markers
     - 8,823.6
     - release
   * - ``top-route-18``
     - f2aaa86 (trim, finish and GDS; earlier stages are ``top-route-17``'s; a first try at bb8aaf2 was stopped)
     - ``register_store``
     - GDS, sign-off, own checks, release runs and hand-off
     - +4.4
     - 0
     - +8.0 (shift and capture, FF)
     - 0
     - 0 router markers
     - 8,823.6
     - release
   * - ``slice-route-19``
     - 9de5ec2 (the slice's inputs are those of ``slice-route-18``)
     - ``store_slice``, 4 entries
     - GDS, views and sign-off
     - +16.5
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - output_store_drain
   * - ``top-route-19``
     - 9de5ec2
     - ``register_store``
     - global route; stopped in the first ECO round
     - -36.9
     - -2,315.5
     - -11.6 (shift, FF)
     - 0
     - not run
     - 9,003.3
     - output_store_drain
   * - ``top-route-20``
     - bc9e1ac
     - ``register_store``
     - GDS, sign-off and the own checks
     - +3.1
     - 0
     - +5.1 (shift, FF)
     - 0
     - 0 router markers
     - 9,205.2
     - output_store_drain
   * - ``ipc-sweep-4``
     - 7d93e98 (RTL of bc9e1ac)
     - both, top testbench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see ``ipc_sweep.rst``
     - output_store_drain
   * - ``ipc-sweep-5``
     - 593ce59 (document changes uncommitted)
     - both, top testbench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - see ``ipc_sweep.rst``
     - output_store_drain
   * - ``slice-route-20``
     - 593ce59 (the slice's inputs are those of ``slice-route-19``)
     - ``store_slice``, 4 entries
     - GDS, views and sign-off
     - +16.5
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - output_store_drain
   * - ``top-route-21``
     - 593ce59
     - ``register_store``
     - GDS, sign-off and the own checks
     - +3.8
     - 0
     - +9.3 (shift, FF)
     - 0
     - 0 router markers
     - 9,115.6
     - output_store_drain
   * - ``top-route-22``
     - 198c92d (``top-route-21`` with the flat hold stage)
     - ``register_store``
     - GDS, sign-off, the own checks and the hand-off
     - +3.8
     - 0
     - +9.3 (shift, FF)
     - 0
     - 0 router markers
     - 9,117.0
     - output_store_drain
   * - ``slice-route-21``
     - ab00411
     - ``store_slice``, 4 entries
     - GDS, views and sign-off (one ``make signoff``, empty build folder)
     - +16.5
     - 0
     - +5.9 (FF)
     - 0
     - 0 router markers
     - 3,633.1
     - output_store_drain
   * - ``top-route-23``
     - ab00411
     - ``register_store``
     - flat hold stage (same ``make signoff``, stopped in that stage's route)
     - +0.1 (global route)
     - 0
     - +2.3 (shift, FF, global route)
     - 0
     - not reached
     - not recorded
     - output_store_drain

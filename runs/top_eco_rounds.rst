A second ECO round and a threshold-voltage trim at the top
==========================================================

Runs ``top-route-5`` (a trial, its flow not committed) and ``top-route-6`` (``make signoff`` from a
clean build folder). They follow ``top-route-4`` (``runs/top_eco_rework.rst``), whose sign-off left
slack and electrical open.

What changed in the ECO stage
-----------------------------

- A half of a multi-load long net that holds one load gets its repeater halfway from the driver to
  that load, as a net of one distant load does. At ``top-route-4`` a repeater at each of two slice
  pins had left the driver both wires, up to 237 um, and 422.6 ps of slew.
- Partition clock trim, after the first setup repair: where a slice's worst input or output misses
  setup, the buffer that drives its clock pin takes the size of its kind and threshold voltage that
  gives the larger of the two worst slacks, within the clock slew limit of the stage and without
  taking the hold slack at the slice's pins below the hold margin. Setup is then repaired again.
  The slices' ``alu_ready`` inputs, whose only cell at the top is the port buffer, can be mended no
  other way.
- A second round at the top, on the first round's routed result, so that its repairs see the
  extracted wires of the first round's repeaters. Each round names nets apart from instances as it
  starts: the second round's input held 800 nets named like their own repeater, and the parasitics
  reader dropped those nets' parasitics (STA-1652) until they were renamed.
- Each round still destroys every signal wire and routes again from the updated guides. A trial on
  ``top-route-4`` that destroyed only the wires of nets whose pins or cells had changed drew
  1,016,958 markers by 30% of the detailed router's first pass, and was stopped.

``top-route-5``: the second round, a trial
------------------------------------------

The second round, with the scripts above, on the first round of ``top-route-4``. Trim: slice 0's
clock buffer BUFx12 to BUFx4f, slices 1 and 2 to BUFx4. In the round's own view (its extraction of
the first round's wires, with the repairs' estimates for the new cells) setup held by +0.06 ps and
hold by +10.0 ps after the repairs.

After the round's detailed route (0 router markers), the finish stage's report, ``func`` at SS:

.. code-block:: text

   setup -23.2 ps (TNS -341.7 ps)   u_attribute_path.read_pointer to u_slice3/aw_data[22],
                                    152 ps in one of the first round's repeaters
                                    u_slice0/cmp_id[2] to u_task_scheduler eligible[7]: -15.5 ps
   hold at FF                       func +8.9 ps, capture +3.1 ps, shift +6.5 ps
   electrical                       no pin over the slew, capacitance or fanout limits
   cells                            59,410; hold buffers 4.45% of cell area; SLVT 2.7%

So the second round mended the slew misses and the hold miss of ``top-route-4``, and setup did not
hold: the full detailed route moves long paths by 10 to 20 ps against the wires the repairs were
timed on, so a repair made on the old wires does not survive the new ones.

The threshold-voltage trim
--------------------------

A stage after the last round that changes no wire (``flow/eco_vt.tcl``): an LVT logic cell on a path
within 3 ps of a setup miss takes its SLVT twin, which has the same outline and pins, so the
routed wires stand; a swap that takes the hold slack at the cell's pins below the 10 ps hold
margin (or lower than it was, where it was less) is undone, and the stage repeats on the new timing
for at most ten rounds. Flops, clock gates, clock buffers and hold buffers keep their cells. It
times ``func`` only, on its own extraction of the routed database; the finish stage's reports time
every mode.

``top-route-6``: the make chain from a clean build folder
---------------------------------------------------------

``make LEVEL=store_slice gds views`` and then ``make LEVEL=register_store gds`` at 9d88383, on a new
machine with an empty build folder. The slice came out as ``slice-route-9``: ``func`` setup +7.7 ps
at SS, hold +5.0 ps at FF and 0 router markers, and its whole sign-off run gave SIGNOFF PASS with
28 checks passed and the figures of ``runs/signoff.csv`` unchanged. The top placed 52,312 cells,
as ``top-route-4`` did. The flow's reports, ``func`` at SS:

.. code-block:: text

   after the tree      setup -80.5 ps (TNS -10,467 ps)    hold +1.0 ps or more in every mode
   global route        setup -45.7 ps (TNS -3,547.9 ps)   hold +4.7 ps or more in every mode
                       (FF setup +135.6 ps)

The detailed route ran on eight threads: its first pass had 14,624 violations at 80% after 11 minutes,
and the machine was then restarted. No later stage ran.

``slice-route-10``: the slice at eight routing threads
------------------------------------------------------

The slice built twice from an empty build folder, side by side on one machine: at four routing
threads (the flow at db4f1d5) and at eight (the same flow with ``route_threads`` set to 8 in the
slice's settings). Every database from global route on (``8_route_global``, ``9_route_detail``,
``9_eco`` and ``10_final``) and every view (the LEF, the netlist, the three Liberty views and their
clock arrivals) came out the same byte for byte, and ``strmcmp`` found no difference between the two
GDS files; the SPEF files differ only in their date line. The flow's reports match
``slice-route-9``: ``func`` setup +7.7 ps at SS, hold +5.0 ps at FF, 27,868 cells, 3,633.1 um2 of
cell area, 0 router markers.

.. code-block:: text

   stage                  four threads    eight threads
   detailed route         27 min          12 min
   ECO stage              25 min          15 min
   synthesis to views     73 min          46 min

The slice now routes on eight threads. A third build, with that setting committed, gave the same
databases and views again (46 minutes, beside the top's global and detailed route).

``top-route-7``: the make chain to GDS
--------------------------------------

``make LEVEL=register_store gds`` with the top's flow of 9d88383 (unchanged at e7db246), from an
empty build folder, on the views of ``slice-route-10``. It ran in a second checkout whose only
change was the slice's routing threads, and its build folder was then copied into the first, with
the slice's GDS of that checkout (the same layout by ``strmcmp``), where
``make LEVEL=register_store gds`` found nothing to do. Placement, the tree and global route gave the
figures of ``top-route-6`` (after the tree -80.5 ps, at global route -45.7 ps, TNS -3,547.9 ps; 0
overflow on M2 to M7).

.. code-block:: text

   stage                     minutes   func at SS, in the stage's own view
   synthesis                 4
   floorplan to placement    8
   tree and repairs          14
   global route, reports     24
   detailed route            25        (29 in the router's own count)
   first ECO round           39        repairs -30.2 to -9.3 ps; 155 hold buffers; 826 repeaters
   second ECO round          36        on the first round's wires: -18.7 ps, hold -4.6 ps at FF;
                                       repairs to -2.4 ps; 30 hold buffers; 71 repeaters
   threshold-voltage trim    4         -13.6 to -8.8 ps, 141 swaps in 7 rounds, none undone
   finish, reports, GDS      6

Partition clock trim: the first round took slices 1 and 2 from BUFx12 to BUFx3, the second took
slice 0 to BUFx4f, slice 1 to BUFx4 and slice 3 to BUFx5; slice 3's input and output slacks were
then -2.4 and -1.0 ps in the round's view, so no clock buffer there serves both.

The finish stage's reports, every mode at SS and FF:

.. code-block:: text

   func     setup -8.8 ps at SS (TNS -21.7 ps, 5 endpoints)   hold +22.0 ps at SS, +8.4 ps at FF
   shift    setup +539.1 ps                                   hold +6.5 ps at FF
   capture  setup +870.3 ps                                   hold +4.9 ps at FF
   electrical  no pin over the slew, capacitance or fanout limits
   cells 59,398, cell area 8,719.6 um2; hold buffers 4.43% of it; SLVT 3.0% of cells; 0 router markers

The five setup misses: ``tile_ready`` to ``u_output_store.tile_data[68]`` and ``[66]`` (-8.8 and
-8.6 ps), ``alu_ready[3]`` and ``alu_ready[0]`` into slices 3 and 0 (-3.0 and -1.1 ps), and
``tile_ready`` to ``tile_data[69]`` (-0.2 ps). On the ``tile_ready`` paths every cell is already SLVT;
the time goes into a BUFx12f driving 68 loads over 55 fF, whose far loads see about 80 ps of wire,
and the capturing registers hang on the output store's gated leaves, about 100 ps before the port
registers' mean arrival, from which the input budget counts.

A side branch took the threshold-voltage trim and the finish stage straight onto the first round's
routed result, to judge whether the second round is needed. The trim took setup from -18.7 to
-10.6 ps (TNS -51.7 ps) with 500 swaps, and hold stayed at -4.6 ps at FF in every mode, at the
register of a split clock leaf that ``top-route-4`` missed at. The second round mends that miss, so
it stays in the chain.

``top-route-7``: sign-off, and what the first one found
--------------------------------------------------------

The first whole sign-off run on this layout failed routing, drc and lvs, which ``top-route-4``
had passed: thousands of corner-spacing misses on M2 to M6 in the routing check, 33,757 via
enclosures (V1.M2.EN.2) and 3,170 M3 corner spacings in the deck, and 13 wire ends of the database
missing from the GDS. The router had reported 0 markers. The cause was the new trim stage: it
extracted the routed database in its own session and then wrote that database, and
``extract_parasitics`` drops the router's patches from the database in memory (the finish stage
already wrote its database ahead of extraction for this reason). Without the patches, 14 wires ended
in a 3 nm segment without extension, which KLayout's DEF reader joined to the path before it, so
that the GDS lacked the 6 nm that the segment before had as its half-width extension.

The trim now takes its parasitics from a session of its own (``flow/extract.tcl``). For a while the
stream also wrote such a short end segment as a path of its own, the same geometry by the DEF's
rules: on the patch-less DEF, an XOR of the two GDS files' top-level shapes showed 17 added pieces of
6 to 9 nm on M2 and nothing removed. On the repaired database it found no such segment, and the
GDS that the second sign-off run judged was streamed with it. Since keeping the patches removes the
cause, the split was taken out again: the plain stream of the same DEF gave no difference in an XOR of
the top-level shapes on every layer, and ``strmcmp`` found none in the slice's GDS, so the next
``make`` streams both GDS files again with the same layout; the slice's own sign-off run must then
judge its new GDS again before the top's ``levels`` check can pass. The trim and finish stages ran
again on the second round's result and gave the same 141 swaps and the same timing. The slice's GDS
was streamed again by the script with the split (``strmcmp``: no difference from the slice's earlier
GDS), and its whole sign-off run gave SIGNOFF PASS again, 28 checks, with the figures of
``runs/signoff.csv`` unchanged.

The second whole sign-off run on the top (``signoff run signoff/register_store.toml -j 8
--record``) passed 27 checks, drc, routing, lvs and levels among them. Slack is open: setup -9.7 ps
at SS in ``func``, ``tile_ready`` to ``u_output_store.tile_data[68]``, 7 of 21,278 endpoints,
27.8 ps in all; hold +4.9 ps. Electrical failed on one item only, the pending row of
``top-route-4``'s slew misses, under which nothing failed any more; the row was removed. The power
figure of the first run, 39.8 mW, left out the slices, whose own run had not yet judged the new
slice GDS; the second counted each slice with its 74.2 mW, 336.6 mW in all. The static drop was
0.83% on VDD and 0.73% on VSS.

The project's own checks on this layout: flat timing fails (func setup -14.7 ps at SS, at slice
0's ``aw_data`` inputs; hold -5.0 ps at FF in ``func`` and -10.8 and -16.6 ps at SS and FF in
``capture``, all from input ports); shift and reset simulation, netlist BIST, peak IR drop (top 1.04%
in ``func``), SLVT share (2.99%), hold-buffer share (4.43%), channel width (6.21 um) and slice
utilization pass. Their reports are in ``runs/checks/``.

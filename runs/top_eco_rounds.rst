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

Shift budgets, long nets and the third routed top
=================================================

Runs ``top-route-3`` and ``top-route-4``: the ECO stage run again, each time on the detailed route of
``top-route-2`` (``runs/top_clock_balance.rst``), whose placement, tree and routes are unchanged,
and then the finish stage and the GDS. Both with 4 threads. The top's tree stage and global route,
and the slice's tree stage and ECO, were run again with the changed scripts and constraints and
came out byte for byte the same, so ``make`` rebuilds ``top-route-4`` from the committed files.

Budgets of the slices' ports in ``shift``
-----------------------------------------

In ``top-route-2`` sign-off missed hold in ``shift`` by up to 400.5 ps at 604 endpoints, all at the
slices' functional inputs. Their budgets counted from their own group's scan clock, which reaches
no register of the top, so ``at_mean_arrival`` gave the ideal edge, about a slice's clock latency
before its registers (the pin at 209 ps, the view's hold arc 142 ps after it). Two repairs were run
through sign-off's timing checks on ``top-route-2``:

- Counting from the slice's clock pin plus its views' mean inner arrival (235.0 ps at SS) held, but
  sign-off's budget check read the budget against the pin and failed ``sdc`` (input delays of
  [0.235, 0.705] ns where at most 0 and at least 0.47 are allowed): it sees no register inside a
  hardened block.
- Counting every functional port from ``scan_clk_top`` in ``shift``, as the tester changes and
  samples them on that edge (the specification, Timing budgets): hold in ``shift`` passed at SS, TT
  and FF (+19.6, +12.5 and +2.6 ps) and ``sdc`` passed 30 of 30. A slice's functional inputs reach
  none of its registers while ``scan_en`` is high, and the path from such an input to slice k now
  crosses to a group whose edge comes 1.5 ns (k + 1) later. This is the committed form.

The flow had left the slices' functional inputs out of its hold repair in ``shift`` (it put 7,443
buffers on them against the ideal edge). With the new budgets the repair in ``shift``, run on the tree
of ``top-route-2`` without that exclusion, came out byte for byte the same, and the exclusion is gone.

What flat timing and the views showed
-------------------------------------

Flat timing of ``top-route-2`` (the project's check) failed ``func`` setup by 126.7 ps. Of its 133
failing endpoints, 79 were ``u_attribute.write_value`` registers inside the slices, behind the slices'
``aw_data`` inputs: 548 slice inputs saw more than 150 ps of slew at SS, up to 520 ps, and a hold
buffer inside slice 3 took 353 ps behind 350 ps. The slices' views were written with a sharp edge
at their inputs.

The slices' views give each output one clock-to-output arc, the late one, and the top times hold
by it too. From slice 1's clock pin to its ``ow_data[8]`` pin flat timing measured 325.3 ps at SS
(early), the view 377.8 ps (359.0 ps with the top's early derate), so the view held that path by
+15.8 ps where flat timing missed it by 17.1 ps. In ``capture`` the slices' outputs held about 15 ps
worse than in ``func`` (flat: -31.8 against -17.1 ps).

126 slice outputs drove more than 10 fF, the load of the slice's own budgets; slice 0's
``cmp_id[1]`` drove 22.4 fF at the head of the worst setup path. In a timing session of
``top-route-3``, a repeater at each such pin took that path from -13.9 to -4.4 ps.

The views are written from the functional constraints, with their 5% derates, and the top derates
the slices' arcs again. For ``cmp_id[2]`` of slice 0 sign-off gave 615.1 ps from the clock pin at SS;
flat timing reached the pin at 873.6 ps, 594.9 ps after the clock pin's 278.7 ps in sign-off's
report. This is pessimistic for setup and left as it is: new views would change every stage of the
top.

The ECO stage
-------------

Added in both runs: a clock buffer at each test clock port (four; the scan clocks drove their
clock muxes directly, which sign-off's electrical check failed for ``scan_clk_top``), a setup
repair in every run (before, only where port registers moved), and for the hold repair an early
derate of 0.82 on the slices' arcs (the 0.86 above, and 0.04 more for ``capture``) with a margin of
10 ps (flat timing found a register-to-macro path 12 ps worse than sign-off).

``top-route-3`` (first form): 573 repeaters (halfway along each long single-load net, slice inputs
over 150 ps among them), 100 nets split between their buffer and a copy at each half's centre,
three clock leaf nets halved the same way, 177 hold buffers. Setup repair took the ECO's view from
-30.5 to -9.7 ps. After routing the flow's report read -23.7 ps at SS and hold -3.0 ps at FF, and the
split data nets failed: their buffer's own driver now drove both halves' wires (777 ps of slew at
an AOI21x1 that fed ``aw_addr[5]`` of all four slices). A clock half's buffer still stood up to
88 um from its registers (72 ps at TT). A trial before it that repaired setup by threshold voltage
and size alone left the ECO's view at -11.6 ps, and its legalization check failed on the moved
buffers, which the stage had locked.

``top-route-4`` (committed form): a repeater at each slice output over 10 fF (193), a repeater at
the centre of each half of a long net's loads (98 nets), halfway along each long single-load net
(437), the three clock leaf nets split into groups of at most 40 um of half perimeter (four
groups each), 175 hold buffers. 1,019 cells added, 126 resized; detailed route 0 violations.
59,314 cells, hold buffers 4.42% of cell area, SLVT 2.66%.

The first finish of ``top-route-4`` gave 800 nets the names of their own repeaters:
``insert_buffer`` numbers a buffer and its net from one counter. Sign-off's netlist reader stopped
on the first, and the parasitics of those nets were lost on the way (that finish's report read
-11.7 ps of setup). The finish stage now renames such nets. Its report at SS in ``func``: setup
-15.6 ps (TNS -356.6 ps), hold at FF -4.2 ps in every mode; 7 repeater inputs over 320 ps of slew
(422.6 ps the worst). No register clock pin over 55 ps at TT.

Sign-off and the project's checks on ``top-route-4``
----------------------------------------------------

Whole sign-off run (``signoff run signoff/register_store.toml -j 10 --record``, 35 minutes): SIGNOFF
OPEN, 27 checks pass, slack and electrical open.

- slack: setup -15.6 ps at SS in ``func`` (``u_slice0/cmp_id[3]`` to
  ``u_task_scheduler.eligible[7]``, 63 endpoints, 366 ps in all); hold -4.2 ps at FF in every mode
  at one endpoint, the scan input of ``u_output_store.tile_data[234]``, a register of a split clock
  leaf; ``shift`` hold otherwise met.
- electrical: 7 pins over 320 ps at SS, all inputs of repeaters at the slices' ``iss_instr`` pins,
  whose drivers (BUFx2 to BUFx4) stand 130 to 237 um away: a net of two slice pins got a repeater at
  each pin, and its driver still drives both wires. The port-buffer item passes.
- clocks passes: clock-pin slew 48.9 ps at TT at most (60), port skew 35.8 ps (46.9).
- ir 0.83% on VDD and 0.73% on VSS, drc, lvs, rtl, equiv, gatesim and the rest pass.

The project's checks on the final netlists of ``slice-route-9`` and ``top-route-4``: every one passes
but flat timing. Flat timing: ``func`` setup -70.5 ps at SS (``u_attribute_path.read_pointer`` to
slice 3's ``write_value[22]``: 155 ps in the ECO's repeater, then 180 and 76 ps in two hold buffers
inside the slice), hold -4.2 ps at FF in ``shift`` (the endpoint above), and at input ports -1.7 to
-17.0 ps (``tile_ready``, ``dec_instr``, ``pwdata``), whose budgets count in flat timing from a mean
that includes the slices' registers, about 100 ps early. Against ``top-route-2``: setup -126.7 ->
-70.5 ps, capture hold -31.8 -> -17.0 ps.

Open after this run: the top's setup between the slices and the scheduler (the slices' clock offset
trades the ``cmp_id`` paths against the ``alu_ready`` inputs: in a timing session of ``top-route-3``
with repeaters at the slices' outputs, one more clock buffer ahead of each slice took ``alu_ready``
from -12.4 to +8.3 ps and the worst ``cmp_id`` path from -4.4 to -27.6 ps), the one hold endpoint,
the repeaters behind far drivers, and the views' clock-to-output for hold.

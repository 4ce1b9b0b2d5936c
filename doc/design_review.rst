Design review
=============

The plan of the register store was reviewed against the requirements alone, by working concrete
cases through it and recomputing its budgets. Every finding was accepted and the plan corrected.
A second review of the corrected plan found six more cases, which were fixed in the interface as it
now stands. The table gives each case, its severity, the fix and the test or run that covers it.
Runs named ``register_store_tb +test=NAME`` and ``store_slice_tb +test=NAME`` are runs of the
top-level and slice testbenches, and every one of them passes on the RTL as it stands. Names in
backquotes without a testbench, such as ``top-synth-2``, are rows of the run table under ``runs/``.
The column says where a check has not run yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A credit spent in cycle T came back through the slice's and the top's registers and could be
       spent again only in cycle T+6 or T+7, while an entry lives three cycles. Even without
       conflicts issue was capped at 6/7 = 0.86 instructions a cycle at 6 entries and 4/7 = 0.57 at
       4, below both targets.
     - high
     - Each slice has an issue queue of four places, bypassed when empty. Credits count queue places
       and return when the queue hands an instruction to an entry. The top registers its pick
       straight into the ``iss_`` registers, so the loop is four cycles.
     - ``register_store_tb +test=workload`` and ``+test=conflicts`` at 4, 6 and 8 entries. The RTL
       brought the fault back with a pick register that made the loop five cycles, and
       ``ipc-sweep-1`` measured 0.765 on the mix. After the fix (``ipc-sweep-2``, record Credit
       loop and throughput) the mix reads 0.919, 0.918 and 0.911 at 4, 6 and 8 entries, and the
       conflict-free stream 0.996 at 6 entries, against 0.85 and 0.95.
   * - 2
     - A granted read stayed pending until its data was captured and won its bank again in the next
       cycle, so each read held the bank for two cycles (0.67 a cycle at most). With one crossbar
       output for each operand position, two banks granted to the same position in one cycle lost
       one read.
     - medium
     - A granted request is masked until its data is captured. Each operand register has its own
       5-to-1 select of the five bank buses (1,536 select bits at the 4 entries built).
     - The assertions ``a_one_grant`` (one grant for each bank and cycle, in ``bank_picker``) and
       ``a_single_read`` (no operand granted in two consecutive cycles, in ``collector_entry``),
       which hold in every run of both testbenches. ``store_slice_tb +test=conflicts``, in which
       younger entries are granted together on one operand position while older requests hold two
       banks, and ``register_store_tb +test=conflicts``.
   * - 3
     - Write-after-read holds lasted until retirement, 8 cycles plus the ALU latency, and a task
       whose two-deep queue filled stopped the decoder for every task. One chained task among
       eight limited issue to 8/(8+L) a cycle.
     - medium
     - Slices report reads on ``rd_``, which release write-after-read holds. The top has a shared
       pool of 16 places and a registered ``dec_ready`` that needs two free places. The
       specification states the ALU latency (4) and the mix.
     - ``register_store_tb +test=workload``, whose mix has one fully dependent task in eight, and
       ``register_store_tb +test=review`` with the same task among eight
   * - 4
     - An instruction that reads attribute row R was accepted and then stalled on a dependence. An
       attribute write to R, accepted one cycle later, was written first, so the older instruction
       read the next task's value.
     - high
     - Attribute writes and instructions are ordered by acceptance. A write waits for the earlier
       readers of its row, and later readers wait for the write.
     - ``register_store_tb +test=review``: the stalled reader gets the old value and the next
       reader the new one
   * - 5
     - A next-tile result to a row not yet drained held ``ow_ready`` low. That blocked the last
       result of the current tile, which the marker and so the drain waited for, and the store
       deadlocked. Without the hold, the row was overwritten before it was drained.
     - high
     - Tiles are counted in decoder order (now modulo 32, case S3 below). An output write waits
       until every earlier tile's drain has read its row. A partial-mask write
       reads its macro in any cycle without a drain read, also while the drain waits for
       ``tile_ready``, so ``ow_ready`` waits only for arbitration of the macro.
     - ``register_store_tb +test=tiles``: the order above, ``tile_ready`` low in mid-drain, and
       random multi-tile traffic with a no-progress watchdog. The run hung until the partial-mask
       read was allowed during a drain stall (commit 7dd98c4).
   * - 6
     - The top and the slices left reset on different edges. After a one-cycle reset the top
       counted a credit that a slice had sent before the reset, issued a seventh instruction into
       six entries, and lost it.
     - medium
     - The core reset is stretched and reaches the top's logic through three register stages and
       every slice through two, the third being the slice's own port register on ``rst_n``.
     - ``register_store_tb +test=reset_core``: ``rst_n`` pulses at full issue rate, no credit
       counter above its capacity, and an instruction and an attribute write in the first cycle
       after reset
   * - 7
     - An APB access to a core-side register while ``rst_n`` was held low never got its
       acknowledge, so ``pready`` stayed low and the bus hung. A toggle handshake repeated the last
       command after reset.
     - medium
     - ``rst_n`` is synchronized into ``pclk``. A core-side access during core reset completes at
       once with ``pslverr`` high and ``prdata`` zero. The handshakes are four-phase and return to
       idle after either reset.
     - ``register_store_tb +test=apb``: every register accessed with the core held in reset, and a
       core reset while a command waits for its acknowledge. ``register_store_tb +test=reset_apb``:
       ``presetn`` alone in mid-traffic.
   * - 8
     - A valid register behind a clock gate enabled by ``!valid | ready`` kept its power-up value
       through reset while its ready input was low, because the closed gate blocked the synchronous
       reset.
     - medium
     - The ``clock_gate`` wrapper opens while its domain's reset is asserted.
     - ``store_slice_tb +test=reset`` and ``register_store_tb +test=reset_core``. The four-state
       reset simulation passes on the final netlists of ``slice-route-9`` and ``top-route-4``, and
       sign-off's ``gatesim`` passes in both levels' whole runs.
   * - 9
     - The plan gave the top 2.25% of IR drop, while the ASAP7 figures scaled to 2.5 to
       3 W/mm\ :sup:`2` need about that much with pad-area sources. Dividing the limit by 1.25
       treated the workload as the peak, so a workload near half the peak that read 1.8% is about
       4.5% at 1.25 times peak.
     - high
     - The split is 0.5% for the slice and 2.5% for the top, with dense M8 and M9 meshes, bumps
       given as pad areas and checkerboard bumps 71 um apart for each rail. The locked limits (0.4%
       and 2.0%) are upper bounds, tightened by the measured ratio of workload to peak power once
       the peak script has run.
     - The peak IR script at 1.25 times peak reads 0.31% in the slice (``slice-route-9``) and 1.04%
       on VDD in the top (``top-route-4``), and sign-off's ``ir`` passes at both levels (0.313% and
       0.83% at the workload).
   * - 10
     - Hold buffers on the 1,290 macro input pins of a slice, about five a pin as seen on ASAP7
       fakerams, take 10 to 14% of the cell area against the limit of 8%, and push utilization to
       59 to 61%.
     - medium
     - The macros' clock pins are hung ahead of their launching registers, shared nets are buffered
       once before they fan out, the kit's hold-buffer cells are allowed, and the outline is sized
       from the repaired area.
     - Not yet met. In the first routed slice (``slice-route-2``) hold buffers took 5.06% of the
       cell area at 58.4% utilization. After the chain order was fixed (``slice-route-3``) they took
       12.45% at 61.6%, above the limit. The macros' clock pins also arrive after their registers,
       not ahead, in both runs. Later runs met it: hold buffers take 4.84% of the slice's cell area
       (``slice-route-9``) and 4.42% of the top's (``top-route-4``), and the slice's outline is set
       at 56.4% of the placed scan netlist (the project's scripts).
   * - 11
     - A ``dec_ready`` that depended on the incoming instruction's task had a path from input to
       output of 158 ps against the 375 ps budgets at both ends.
     - medium
     - ``dec_ready`` is registered and independent of the task (finding 3). The ``dec_`` port is
       also registered, so no path runs from ``dec_instr`` into the pool.
     - Synthesis ``top-synth-2`` shows no ``dec_`` path among the worst. Sign-off's timing of
       ``top-route-4`` has no ``dec_`` path among its misses. Flat timing misses hold by 5.6 ps at
       FF from ``dec_instr[53]``, counted from a mean that there includes the slices' registers.
   * - 12
     - The top's own structures exceed the estimate of 16,000 cells. The port buffers alone are
       about 3,400 cells, and the queues, in-flight table and comparators bring at least 24,000.
     - medium
     - The first synthesis and placement give the figure, which the specification states beside
       the requirement's. The shared pool (finding 3) saves about 1,500 flip-flops.
     - ``top-synth-1`` gave 44,151 cells and ``top-synth-2`` 46,421 (9,465 flip-flops).
       ``top-route-21`` has 49,196 at synthesis and 53,836 placed, against the
       requirement's 16,000 (Register store specification, section Sizes). Open: the sign-off's
       ``size`` check fails, and the miss stands in the pending list.
   * - 13
     - The kit's fakeregfile model has pins that match neither its LEF nor its Liberty, and the
       kit's models OR the write data into the stored word, so March C- would fail on good macros.
     - medium
     - The project writes its own models of both macros, with the LEF's pin names.
     - ``register_store_tb +test=bist``, ``register_store_tb +test=bist_fault`` with a stuck bit
       in slice 2 and in the output store, and ``store_slice_tb +test=bist``. Sign-off's ``macros``
       check passes at both levels (``slice-route-9``, ``top-route-4``).
   * - 14
     - The staggered shift order was worked through every crossing between groups and holds: each
       chain crosses from a later shift edge to an earlier one.
     - none
     - No change.
     - The staggered shift simulation passes through every chain of ``top-route-4`` (24,717
       flops). Flat timing holds the four crossings by 1,483 ps or more; sign-off's ``shift`` hold
       misses by 4.2 ps at FF at one register of a split clock leaf, as in every mode.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Task slot 2 still had an instruction in flight that reads temporary 70 when the decoder gave
       register 70 to a new task in slot 5. The scheduler checks hazards only within a task, so slot
       5's write could issue first, and slot 2 read the new value.
     - high
     - ``dec_task_idle[15:0]`` shows which slots have nothing in the pool or in flight. The decoder
       may pass a register to another slot only while the old slot's bit is high and none of its
       instructions is being sent.
     - ``register_store_tb +test=review``: a register passed from slot 0 to slot 1 once slot 0 is
       idle, with the bit checked low while slot 0 has an instruction in flight
   * - S2
     - Capture assumed that the tester pulses all five scan clocks together. A skew of more than
       about 10 ps between two groups' clock pins breaks hold on paths between groups, which have
       only the margin of a register-to-register path.
     - medium
     - The pattern rule pulses one group at a time. The capture constraints still time the five
       scan clock ports as one clock, which also covers a pulse of every group together.
     - The pattern rule stands in the specification, section Test and scan, and in the integration
       notes. Sign-off times ``capture`` with the five as one clock (``top-route-14``: hold +4.2 ps
       at FF). ``check-flat_timing`` times ``capture`` flat with the five scan clocks apart, one
       pulsing at a time, at SS and FF. On ``top-route-14`` every group's own paths hold (+5.9 ps
       at FF in the slices, +4.7 ps in the top) and so do the paths from each slice into the top
       (+58.7 ps or more at FF) and from the top into slice 3 (+10.7 ps); the paths from the top
       into slices 0, 1 and 2, the ALU ready inputs, miss by 9.5, 7.4 and 5.4 ps at FF and hold by
       3.0 ps or more at SS. The cause is the balance of the groups' scan clocks, made at SS
       (``runs/clean_signoff.rst``); the miss was listed in ``signoff/pending``. On
       ``top-route-9`` the same analysis held by 23.7 ps at SS and 2.2 ps at FF. With the scan
       clocks rebuilt and balanced at SS and FF (``runs/capture_clock_balance.rst``),
       ``top-route-16``, which is not a clean run, holds every crossing at FF: +17.4 ps or more
       from the top into the slices and +40.9 ps or more back. In release 1.0 (``top-route-18``,
       ``runs/release.rst``) sign-off holds ``capture`` by 8.0 ps at FF, and flat with the groups
       apart the top into slices 0 to 3 holds by 20.4, 13.3, 20.6 and 25.2 ps at FF and the slices
       into the top by 43.2 ps or more. ``top-route-21`` missed from the top into slice 3 by 0.7 ps
       at FF. The top's flat hold stage, which buffers the slice inputs that flat timing shows thin,
       gives ``top-route-22`` +1.1, +10.1, +17.0 and +5.1 ps into slices 0 to 3 and +52.4 ps or
       more back.
   * - S3
     - With one tile bit, tile 0 still draining, tile 1 closed and waiting, and tile 2 open gave
       tiles 0 and 2 the same bit. An output write of tile 2 to a row that tile 0's drain had not
       read was then eligible and overwrote it.
     - high
     - The top counts tiles modulo 32, and an output write waits until every earlier tile's drain
       has read its row.
     - ``register_store_tb +test=tiles``: next-tile writes to rows not yet drained, and
       ``tile_ready`` low in mid-drain while they wait
   * - S4
     - A slice reported an output result on ``cmp_`` as it passed it on ``ow_``. The instruction
       retired, the marker saw no output write pending and started the drain, which read the row
       before the output store's read-modify-write had written it.
     - high
     - Output results are not reported on ``cmp_``. The top marks them written from ``ow_id`` once
       the output store has written them, or found that an empty mask needs no write.
     - ``register_store_tb +test=review``: the last result of a tile for row 0 behind two partial
       writes, and partial writes of four slots to one output row back to back
   * - S5
     - A core reset of under one ``pclk`` period was stretched to only 8 ``clk`` cycles, so the
       ``pclk`` side never saw it. The core side of a handshake returned to idle while the ``pclk``
       side still held its request, and the core acted on it again, repeating a BIST start.
     - medium
     - The core reset is stretched to 64 cycles, six ``pclk`` periods, and the stretched reset is
       synchronized into ``pclk``.
     - ``register_store_tb +test=apb``: a core reset while a BIST command waits for its
       acknowledge, and no second run after it
   * - S6
     - An attribute write to row 5 and an instruction that reads row 5 were accepted in the same
       cycle. The plan ordered them by acceptance but gave no order within a cycle, so the RTL and
       the reference model could differ.
     - medium
     - The instruction comes first and reads the old value.
     - ``register_store_tb +test=review``: the same-cycle case, checked against the reference model

Review of the top's floorplan change
------------------------------------

The top's floorplan changed after its first global route (the output-store macros moved from the
middle of the band to pairs near its edges, and the band grew from 96 to 108 um). The change was
reviewed in the same way, against the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The band draws 231 mW at 1.25 times the ``func`` peak on the placed top (``top-place-2``), 7.8 W/mm\ :sup:`2`,
       and the cluster with its slices about 5.1 W/mm\ :sup:`2`. The plan's scaling then gives about
       4% for a grid fed by bumps 50 um apart, and no grid tried came below 3.5% against the top's
       share of 2.5%.
     - high
     - Most of the 2.63% that the peak script read on ``top-route-1`` came from the slice's abstract:
       the drop analysis feeds a block's pin at the centre of each of its shapes, and M6 straps as
       wide as the slice put its whole current on its middle column. The abstract now draws the
       straps in pieces of one strap pitch.
     - ``top-route-2``: the peak script reads 1.04% on VDD and 1.00% on VSS at 1.25 times the
       ``func`` peak
   * - F2
     - The macro pairs stand at opposite ends of the band, but the tile port is on the west edge,
       so half of the tile data registers and their clock gate copies lie 200 um and more from
       ``tile_ready``. After the tree (``top-cts-2``) ``tile_ready`` reached a clock gate's enable 133 ps late, and
       ``attr_valid`` the attribute queue's gates 130 ps late.
     - high
     - The attribute queue and the beat buffer gate their clocks on registered state only, and
       the ports only mark a place valid or select what the buffer takes (an RTL change after
       freeze, with ``top-cts-2`` as its reason). The port paths then end at data registers.
     - ``top-cts-3``: -23.1 ps after the tree, on ``tile_ready`` to the beat buffer's data; the
       sign-off's ``slack`` on the routed top
   * - F3
     - Six columns of bumps fit only if the die's first column lands in a window of 8.27 um. A
       cluster abutted to another at the die's pitch of 274.27 um is shifted by 24.27 um against a
       50 um bump grid, and then carries 5 columns, 15 bumps a rail instead of 18.
     - medium
     - The integration notes state that the bump array is centred on the cluster.
     - None: the sign-off's sources model the centred array only
   * - F4
     - The grid estimate of 1.66% and 1.50% at the workload (on the placed top of ``top-place-2``) had the band's M6 at 2.7 um pitch, but
       the committed grid keeps the band's M6 at 5.4 um to leave M6 to the band's east-west
       traffic.
     - medium
     - The estimate is not quoted for the committed grid. The sign-off's ``ir`` on the routed top
       gives its figure.
     - ``top-route-2``: the sign-off's ``ir`` reads 0.83% on VDD and 0.73% on VSS (3.76% and 2.71% on
       ``top-route-1``, with the slice's strap-long supply pins)
   * - F5
     - The rows above and below the macros are 9.58 um from the macro's halo to the band's edge
       after the macros' M4 alignment, and 7.58 and 8.42 um of rows once the rows within 2 um of
       the slices are cut, not 10 um. The band's area and share in the specification's sizes
       were those of the 96 um band.
     - low
     - The specification's sizes give the 108 um band and the placed cell count.
     - ``top-place-3``

Review of the changes after RTL freeze
--------------------------------------

This review covers the RTL commits made after the freeze that change the architecture: the output
store's beat buffer, the attribute send registers and one BIST start register for each part
(4af2bcb), the scheduler's arrival registers for ``rd_`` and ``cmp_`` (76c91fb), and the drain's
spare entries (9de5ec2, finding C1). Each was worked through against the requirements, the
specification and the interface, with cycle tables and with simulations of the output store alone
and of the whole store. The simulations ran in a harness of their own with a reference model,
outside the repository, and are not testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - One full-mask output write of tile 0 to row 0 and a tile marker, with ``tile_ready`` high.
       The drain read row 0 in cycle t and took beat 0 in t+1, while the macro was idle, and beat 1
       in t+2. With the read data of the kit's behavioural model of fakeram_256x128, which is
       unknown after an edge with ``ce_in`` low and the old row after a write, beat 1 (``tile_addr``
       0x001) carried unknown data in lanes 2 and 3 of every slice. The same held for beat 1 of
       every row, and for both beats of a row that waited at the macro outputs while ``tile_ready``
       was low. With a macro that holds its read data on idle cycles and returns the old row on a
       write, a full-mask write of the next tile to row 0, granted between the two takes of row 28,
       put row 0's lanes 2 and 3 into beat 1 of row 28. The testbench's macro model held its read
       data, so no run showed either case.
     - high
     - Each beat of a row has a port entry and a spare entry behind it. A row is read only when both
       spare entries will be free in the next cycle, and both beats are taken in the cycle after
       the read, so the drain uses read data only in that cycle. ``drain_row`` counts the rows
       read, so an output write of the next tile is eligible from the cycle after its row's read
       (Register store specification, section Function). The testbench's macro model gives the read data of the kit's model: the
       old row on a write, and unknown after an edge with ``ce_in`` low.
     - The top testbench's drain runs, which fail on the drain as it stood with that macro model
       and pass on the drain above. The release of ``drain_row`` at the read (593ce59) was run in
       the top testbench's 16 runs only, not in the harness of this review.
   * - C2
     - Counting ``rd_`` and ``cmp_`` a cycle after arrival adds a cycle to every release of a hazard
       and to every retirement. A dependent chain in one task slows from 9.9 to 10.9 cycles an
       instruction at an ALU latency of 4. On random eight-task mixes with six registers a task and
       4 entries, issue fell from 0.81 to 0.84 instructions a cycle to 0.76 to 0.79 (whole-store
       simulation, six runs before and six after). The throughput figures of finding 1 were
       measured before the change.
     - medium
     - None. The testbench's mix stays above 0.85.
     - ``register_store_tb +test=workload`` on the RTL of 76c91fb: 0.8922 at 4 entries (0.9192
       before), 0.8985 at 6 and 0.8990 at 8. The conflict-free stream stays at 0.9958.
   * - C3
     - The drain was worked through with ``tile_ready`` high throughout, toggling every cycle,
       random, in stretches of 1 to 40 cycles and low for 300 cycles. Output writes of the next tile
       with random lane masks went to rows that the drain had taken, while rows waited in the beat
       buffer, and a second drain was queued behind the first. Every beat matched its row as it
       stood when its drain started, a held beat never changed, ``tile_last`` marked beat 1 of row
       255 and ``drain_end`` came exactly one cycle after it. With ``tile_ready`` high a drain sends
       512 beats in 512 cycles, and a queued drain sends its first beat five cycles after the last
       beat of the one before.
     - none
     - No change.
     - Output store simulation of the RTL as it stands, with a macro model that gives the kit
       model's read data: 50 runs with writes and 64 with a reset at every eighth beat from 0 to
       504. Open: needs a test that lowers ``tile_ready`` while beat 1 of row R-1 is on the port, so
       that beat 0 of row R waits in the buffer, then sends a partial-mask write to row R-1 and
       checks both beats of row R.
   * - C4
     - A core reset was worked through while reports were in the arrival registers, an attribute
       write was half accepted and both beat-buffer entries were full. The slices enter reset on
       the same edge as the top and hold ``rd_valid`` and ``cmp_valid`` low, so no valid report is
       left in the arrival registers after the first cycle of reset, even without their own reset.
       The ids, which have no reset, never act without a valid.
     - none
     - No change.
     - Whole-store simulation, 111 runs in which the reset reached the scheduler with
       ``read_valid`` and ``written_valid`` up to 1111, with ``aw_valid`` at 1111, or with both
       beats held. No ready or valid output was high in reset, and operands and drains after it
       were correct. These runs were made on the drain before its spare entries
       (9de5ec2), and have not been repeated on it.
   * - C5
     - Each slice's ``aw_addr`` and ``aw_data`` were compared at every transfer with its next write
       in acceptance order: back to back, a write accepted in the cycle that the previous one
       finishes, long waits for ``write_clear``, and slices that accept in different cycles. The copy
       loaded on the edge that raises ``aw_valid`` is held while the send lasts, and the place under
       the write pointer is never the head while ``attr_ready`` is high.
     - none
     - No change.
     - Whole-store simulation, 16 runs with an attribute write offered in 40 to 60% of cycles.
       Each run had 13 to 41 acceptances in a finishing cycle, and the eight runs without tiles had
       36 to 57 cycles of split acceptance.
   * - C6
     - Every ordering rule was worked through with reports counted one cycle later, and each only
       releases later. A place is freed only once all four slices have written it. A slice reports
       ``rd_`` before ``cmp_`` for one instruction and both pass the same arrival register, and
       ``output_done`` comes at least two cycles after the delayed ``rd_`` report, so no report of
       an old instruction is left when its place is reused. A new instruction reaches the slices a
       cycle after its place is allocated, so no report names a place in its allocation cycle.
     - none
     - No change.
     - Whole-store simulation, 100 runs with operands checked against a reference model in
       acceptance order, random ALU latency and back-pressure, attribute and output writes, tiles,
       and registers passed from idle slots. Removing the read-after-write term of the eligibility
       was caught. Removing the write-after-read term was not, because no younger result reached a
       bank before the older reader's grant.
   * - C7
     - The five BIST start registers share input, clock and reset, and a synthesis that merges
       equal registers leaves one register driving all five loads. With ``(* keep *)`` the
       attribute reaches each register through read_slang, and a synthesis of ``bist_controller``
       alone to ASAP7 flip-flops keeps all five. Without it the same synthesis keeps one. The
       attribute send registers need no attribute, since each slice's copy has its own clock gate.
     - none
     - No change.
     - Yosys synthesis of ``bist_controller`` alone, with and without the attribute. The top's
       synthesized netlist at 76c91fb has all five start registers.

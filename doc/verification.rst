Register store verification
===========================

The register store is verified at two levels. The top testbench ``register_store_tb`` drives
``register_store`` through its ports alone, and the slice testbench drives one ``store_slice``.
Both are self-checking. They compute every operand delivered to the ALU, every result written and
every drained beat from the interface specification, and compare them at the ports. Neither
overrides a parameter, reaches inside the design, uses DPI or writes a file, so the same runs serve
the RTL, the netlists, the coverage and the mutants. Each run ends with ``BENCH PASS`` or
``BENCH FAIL`` and has a watchdog that fails it when no port makes progress. The watchdog also
names an instruction that reached the ALU port of some slices only, or that a slice never offered
or withdrew without a transfer, and the beat that a drain still owes. The runs of one testbench
must take less than 40 seconds together, and a testbench has at most twelve runs.

Gate-level runs start every register, memory and unset variable at random or at all ones. Neither
testbench therefore judges an output before the first reset has reached the design's registers,
and the top testbench holds ``presetn`` low over three ``pclk`` edges at power-up, so that its
synchronizer passes the reset on from any start. The slice's RTL assertions hold only once their
own module has seen a reset cycle, by a flag that synthesis does not read.

Both testbenches use the project's models of fakeram_256x128 and fakeregfile_128x64, which sign-off
also takes for its simulations. Their read data behaves as in the kit's behavioural models. After an
enabled read edge the output holds the addressed row, after a write of fakeram_256x128 it holds the
row's old contents, and after an edge with the read enable low (``ce_in`` or ``ren_in``) it is
unknown. A write stores its data as given, where the kit's models OR it into the row. Icarus keeps
the unknown value as X. Verilator is two-state and sign-off builds the testbenches with
``--x-assign unique``, so there an unknown read gives one fixed pseudo-random value for the whole
run, and a beat or operand taken from it fails its compare.

The Python model in ``model/`` is the reference for the workload. It holds the contents of the
temporary, attribute and output stores, gives the operands of every instruction and the beats of
every drained tile, generates the eight-task mix, and bounds its throughput with a cycle model of
the scheduler and a slice.

Testbench ALU
-------------

The ALU of both testbenches is a model at the ``alu_`` and ``res_`` ports of each slice.

.. list-table::
   :header-rows: 1

   * - property
     - behaviour
   * - latency
     - ``res_valid`` rises 4 cycles after the ``alu_valid`` and ``alu_ready`` transfer
   * - ``alu_ready``
     - high, except in the runs that apply backpressure, which draw it in every cycle from a
       percentage or a fair coin, or hold each level over a random stretch of 1 to 400 cycles
   * - order
     - results return in operand order within each slice
   * - result of lane j
     - ``src0_j + src1_j + (src2_j XOR ctrl[47:16])``, wrapping at 32 bits
   * - lane mask
     - ``ctrl[15:0]``, bit j for lane j, so slice k returns ``ctrl[4k+3:4k]``
   * - tag
     - returned unchanged

Eight-task mix
--------------

The workload run and the model send the same stream, which this section defines.

Eight tasks are live at once. A new task takes the lowest free task slot, that is a slot whose
``dec_task_idle`` bit is high and of which no instruction is still being sent. Task slot s owns
temporaries 32s to 32s+31, and local register r is temporary 32s+r. Tasks are numbered
n = 0, 1, 2 and so on in the order in which they start. A tile holds 64 tasks, and task n has the
position p = n mod 64 in its tile. After the last instruction of the tile's 64th task the decoder
sends an end-of-tile marker (destination file 11) in the task slot of that task. No output
instruction of a task of the next tile is sent before that marker. The workload run sends two
tiles, 128 tasks in all.

Task n runs the 24 instructions below in this order. K is the constant in ``ctrl[47:16]`` and the
mask is ``ctrl[15:0]``.

.. list-table::
   :header-rows: 1

   * - instructions
     - destination
     - source 0
     - source 1
     - source 2
     - mask
     - K
   * - interpolation, i = 0 to 3
     - r_i
     - attribute row 8(n mod 8) + i
     - attribute row 8(n mod 8) + i + 4
     - none
     - 0xFFFF
     - 0x100 n + i
   * - arithmetic, k = 4 to 19
     - r_k
     - r_(k-2), or r_(k-1) when n mod 8 = 7
     - r_(k-3)
     - r_(k-4)
     - 0x5A5A for k = 7 and 15, else 0xFFFF
     - 0x1000 n + k
   * - output, j = 0 to 3
     - output row 4p + j
     - r_(16+j)
     - r_(19-j)
     - none
     - 0x0FF0 for j = 3, else 0xFFFF
     - 0x10000 n + j

One task in eight (n mod 8 = 7) is therefore a single dependent chain. The others have two chains
that interleave.

Attribute rows 0 to 63 are written on the ``attr_`` port before the first task, with lane j of row
``row`` set to 0xA0000000 + 0x100 row + j. For every n of 8 or more, with m = n mod 8, rows 8m to
8m+7 are written again just before task n starts, with lane j set to
0xB0000000 + 0x10000 n + 0x100 row + j. In acceptance order these writes come after the last
instruction of task n-8 and before the first instruction of task n.

The workload run begins with a prologue that writes zero to every temporary and every output row
(instructions with no source, K = 0 and mask 0xFFFF) and drains that tile. Lanes that the mix never
writes therefore read as zero. These are lanes 0, 2, 5, 7, 8, 10, 13 and 15 of r_7 and r_15, and
lanes 0 to 3 and 12 to 15 of output row 4p+3.

Throughput
----------

IPC is the number of instructions accepted by the slices, markers not counted, divided by the
cycles from the first ``dec_`` transfer of the mix to the last ``cmp_`` or ``ow_`` completion. The
workload run prints it as ``FIGURE ipc`` and the same cycle count as ``FIGURE cycles``.

The conflict-free stream closes the ``conflicts`` run and prints ``FIGURE ipc_independent``. It is
sent by the decoder of the mix, 128 tasks of 24 instructions with eight live at once, but with no
attribute writes and no markers. Step q of every task writes local register 3 + 4 (q mod 8) from
local registers 0, 1 and 2 with mask 0xFFFF. The three sources lie in three different banks, and
no instruction reads a register that another writes.

.. list-table::
   :header-rows: 1

   * - stream
     - collector entries
     - required IPC
     - measured IPC
   * - eight-task mix
     - 6
     - at least 0.85
     - 0.8941
   * - eight-task mix
     - 4
     - about 0.75
     - 0.8938
   * - conflict-free stream
     - 6
     - at least 0.95
     - 0.996

The measured figures are those of run ``ipc-sweep-5`` in the run table (``runs/ipc_sweep.rst``),
with the RTL's ``COLLECTOR_ENTRIES`` set to each count in a copy. At 8 entries the mix reads 0.8946,
so the collectors do not limit the mix.

The workload run also prints the checksum of each tile of the mix, the 32-bit sum of the eight
32-bit words of every beat of the tile, and compares it with the model's.

Drain rate
----------

The ``drain`` run measures the drain in beats a cycle with ``tile_ready`` high, over the 448 beats
from the 64th beat of a tile to its last. During three of its drains an output write of the next
tile goes out on the ``dec_`` port every 8 or 4 cycles, to a row that the drain has already passed,
with a mask of 0x7777 (a partial mask in every slice) or 0xFFFF. A drain must carry one beat a cycle
while no partial-mask write is in progress, and each partial-mask write whose results return during
the count may cost it at most one cycle. The run prints each rate as ``FIGURE drain_rate_NAME``.

.. list-table::
   :header-rows: 1

   * - name
     - output writes of the next tile
     - beats a cycle
   * - ``idle``
     - none
     - 1.000
   * - ``partial8``
     - mask 0x7777, one every 8 cycles
     - 0.875
   * - ``partial4``
     - mask 0x7777, one every 4 cycles
     - 0.875
   * - ``full4``
     - mask 0xFFFF, one every 4 cycles
     - 1.000

The write cycle of a read-modify-write delays the next row read by one cycle. Once the drain has
refilled its spare entries they absorb one such delay, so at one write every 4 cycles only every
second write costs a cycle, and both partial-mask cases lose one cycle in eight.

Top testbench runs
------------------

Most runs start by filling every attribute row and temporary, and often every output row, with
known values, so that every operand is known. The testbench checks every transfer against the interface
specification.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - The eight-task mix over two tiles, with every port ready. It prints the throughput, the
       cycles and the tile checksums, and its activity gives the power figures.
   * - ``conflicts``
     - Several sources in one bank, three attribute sources, several banks that deliver to one
       operand position, a reader behind its writer at distances of 0 to 5 other instructions with
       partial and empty masks, reserved sources and instructions with no destination. An
       instruction with three reads of one bank takes the first entry freed while the other three
       are still valid, with nothing behind it, for each bank. The run ends with the conflict-free
       stream and prints its throughput.
   * - ``backpressure``
     - Random gaps on ``dec_valid`` and ``attr_valid`` and random stalls on ``alu_ready`` and
       ``tile_ready``, then long stalls of the ALU and of the drain. No transfer is lost or repeated
       and a drain beat holds until it is taken.
   * - ``tiles``
     - A next tile that writes rows that the drain has not read, ``tile_ready`` low in mid-drain
       while those writes wait, an empty tile between two, and random tiles under random
       ``tile_ready``.
   * - ``drain``
     - The drain of a tile against output writes of the next tile, with ``tile_ready`` high.
       Full-mask writes to rows 0 to 63, each eligible once the drain has read its row, are
       written while later rows are drained, and at least 32 of them must return while the drain
       is on a later row. The same writes then meet rows that wait in the beat buffer while
       ``tile_ready`` is held low. Four drains then give the drain rate (see Drain rate).
   * - ``reset_core``
     - ``rst_n`` pulses of 0.5 to 3 cycles and longer ones in mid-traffic at full issue rate. The
       ready and valid outputs are low during reset, an APB access to a core-side register completes
       with ``pslverr``, an instruction and an attribute write in the first cycle after reset are
       taken once, and the store works from known contents afterwards.
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic. The completer takes no transfer while the core goes on, an
       access right behind the reset completes normally, and a BIST run goes on through the reset.
       Then a ``presetn`` pulse of 4 ns is taken on the setup edge of a ``BIST_STATUS`` read alone,
       so the completer is reset on one edge of the access phase while the acknowledge of that read
       is still high. The completer waits in ``Pending`` on the next two edges, and the read must
       complete with the status and without ``pslverr`` in 4 to 12 access cycles (9 in the RTL).
   * - ``apb``
     - The ``pclk``-side registers and unmapped addresses. ``COUNT_ISSUED``, ``COUNT_STALLS`` and
       ``COUNT_TILES`` read zero after a clear and then, read three times after each of three phases
       of traffic, equal the testbench's own count exactly. A write of 0 to ``COUNT_CTRL`` clears
       nothing. Back-to-back transfers, in which a core-side transfer starts while the acknowledge
       of the one before is still high. A core reset whose pin falls one ``clk`` cycle later in each
       of 24 rounds across a back-to-back pair of reads, so that it meets the second transfer in
       every state: both complete with zero data, and the next access completes normally. Every
       core-side register with the core held in reset, and a core reset while a BIST command waits
       for its acknowledge, which must start one run at most.
   * - ``bist``
     - Two BIST runs over all 40 macros that end with no fail bit, with ``dec_ready`` and
       ``attr_ready`` low while they run, then traffic from fresh contents. Every BIST run of the
       testbench holds ``dec_ready`` low for exactly the run length of the specification, and
       ``BIST_STATUS`` reads done no earlier than that after the ``BIST_CTRL`` write and at most
       four APB accesses of 14 ``pclk`` cycles later.
   * - ``bist_fault``
     - Stuck bits injected through the fault package of the macro models: a stuck-at-1 bit in a
       temporary macro of slice 2 and in output-store macro 3, then a stuck-at-0 bit in the lanes 0
       and 1 macro of temporary bank 0 of every slice, and in every output-store macro. The fail
       bits name exactly the faulty macros, and ``BIST_STATUS`` shows the failure. A run with no
       fault follows and passes.
   * - ``review``
     - The failing cases of the design review. An attribute write one cycle after a reader that
       waits on a dependence, and in the same cycle as a reader. Latencies at the ports with an
       idle store. An attribute row read right behind a write of the temporary with the same
       index, which must reach the ALU port as soon as behind a write of another temporary. For
       every slice, task slot and in-flight place, that slice's ``alu_ready`` held low while the
       task's instructions wait in its issue queue: attribute writes behind their reader, a reader
       behind its writer, and a writer behind its reader, which must reach the ALU port within 8
       cycles of the reader's operands leaving the held slice. A register passed from slot 0 to
       slot 1 once slot 0 is idle. Partial writes of four slots to disjoint lanes of one output
       row. A fully dependent task among eight.
   * - ``random``
     - Random legal streams with attribute writes and markers under random backpressure, in four
       epochs, with the registers of the task slots moved between slots from one epoch to the next.
       Three times in each epoch ``test_mode`` is raised for 4 to 28 cycles in mid-traffic with the
       scan clocks low, which stops every clock group, and the store must go on where it stopped.
       Four more epochs follow from fresh contents with four times as many tile markers. In two of
       them ``tile_ready`` and each slice's ``alu_ready`` are drawn afresh in every cycle by a fair
       coin, and in the other two each holds a random level over stretches of 1 to 400 cycles.
       Over these four, every beat arrives once and in order with its address, ``tile_last`` and
       data, and every tile ends after exactly 512 beats. Each slice takes exactly one operand
       transfer for each instruction, whose operands, control and tag hold while ``alu_valid``
       waits. No lane that is compared lacks a known value.

Slice testbench runs
--------------------

The slice testbench stands in for the top. It issues only what the top's eligibility rules allow,
from the reports that the slice has made in earlier cycles, and returns credits and attribute
writes as the top does. An instruction reported on ``rd_`` has been dispatched into the ALU output
register, so in every run it must reach the ALU port before two later transfers pass it.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``latency``
     - Without conflicts, the cycles from an instruction at the slice port to its operands
       registered at the ALU port, printed as ``FIGURE latency_cycles``. The specification allows
       at most 5.
   * - ``conflicts``
     - Three sources in one bank, one register read three times, two banks that deliver to one
       operand position in one cycle, bursts on two banks and the attribute bank, and a full issue
       queue. No request is granted twice and the oldest request of each bank wins. For each bank,
       three reads hold it while a later instruction, behind 0 to 3 others, asks it for two or three
       reads with nothing issued after them. The later reads are then served from leftover requests
       alone, and its operands must reach the ALU port by the cycle that one read a cycle, oldest
       first, gives.
   * - ``writethrough``
     - A reader issued in the cycle after its writer's ``cmp_``, for every partial lane mask, and
       results to rows of one bank in consecutive cycles read straight after, so that the merge
       takes the written lanes and the bank the others.
   * - ``backpressure``
     - ``alu_ready`` and ``ow_ready`` low in random patterns. ``iss_credit`` returns one credit for
       each instruction, and the issue queue never holds more than four.
   * - ``attributes``
     - Attribute writes on ``aw_`` against reads of the same row. A reader before the write sees
       the old row and a reader issued in the cycle after the transfer the new one. Writes to an
       idle bank are taken promptly, and reads and writes alternate when both wait.
   * - ``outputs``
     - Results with an output destination leave on ``ow_`` with every mask and are never reported
       on ``cmp_``. Results with no destination or an empty mask are reported on ``cmp_`` and leave
       the register as it was.
   * - ``bist``
     - March C- over the nine macros passes, a stuck bit in a macro sets exactly its bit of
       ``bist_fail``, and the slice works from the new contents afterwards.
   * - ``reset``
     - Reset in mid-traffic. The outputs are quiet during reset, nothing from before it is
       reported, and the slice takes an instruction in the first cycle after it.
   * - ``random``
     - Random legal traffic over the whole slice, with random backpressure.
   * - ``ready``
     - Random legal traffic in eight phases, with results returned out of order. ``alu_ready`` is
       drawn afresh in every cycle by a fair coin in alternate phases and holds a random level over
       stretches of 1 to 400 cycles in the others. Each transfer names an instruction not sent
       before, with its operands, control and tag, and these hold while ``alu_valid`` waits. No lane
       that is compared lacks a known value. The run is made with two seeds.

Macro accesses
~~~~~~~~~~~~~~

In every run the slice testbench also checks that each of the nine macros is enabled only for a
functional read, a functional write or a BIST access, because the power figures of the
specification assume those access rates. The macro models count the edges at which their enables
(``ren_in`` and ``wen_in`` of fakeregfile_128x64, ``ce_in`` of fakeram_256x128) are high, and the
testbench matches each edge against the traffic at the slice's ports.

.. list-table::
   :header-rows: 1

   * - access
     - when the macro may be enabled
   * - read of a bank (both macros of a temporary bank, or the attribute macro)
     - while a source of an issued instruction still waits for that bank, once for each source.
       Reads of a bank are granted oldest first, so when an instruction is reported on ``rd_`` the
       reads of every bank that it reads, and of older instructions in those banks, are done.
   * - write of a temporary bank (both macros)
     - in the cycle after the ``cmp_`` report of a result to a temporary register in that bank,
       and never for a result with an empty lane mask
   * - write of the attribute macro
     - in the cycle after the ``aw_`` transfer, or in the cycle after that when a granted read
       goes first
   * - BIST
     - between ``bist_start`` and ``bist_done``, 1,280 reads and 1,280 writes of the
       fakeram_256x128 and 640 of each for every fakeregfile_128x64, which is March C- over the
       addresses that the macro holds

A reset drops the reads and attribute writes that wait. The last access that it lets through
is the write of a result reported on ``cmp_`` in its first cycle, and from its fourth cycle on no
macro may be enabled. At the end of every run each requested read has been made and no write is
due.

Reference model
---------------

``python3 -m model`` prints the throughput that the cycle model predicts and the checksums of the
tiles that the workload run drains. The functional part executes instructions in acceptance order,
which gives the same operands as the store because each task issues in order, attribute writes are
ordered by acceptance (an instruction accepted in the same cycle as a write comes before it), and
the drain of a tile reads every output written before its marker. The cycle model sends the mix
as the testbench does, from a decoder that takes the live tasks in turn by task number, one
instruction a cycle. It passes over a task that waits for its attribute rows or for a free slot,
and a task of the next tile whose next instruction is an output while the marker is still to be
sent. The model assumes the latencies below, counted in ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - scheduler pick to a collector entry (``iss_`` register, slice port register)
     - 2
   * - bank grant to dispatch (macro read and operand capture)
     - 2
   * - dispatch to result at the slice (ALU output register and ALU latency)
     - 5
   * - result to ``cmp_``
     - 2
   * - ``rd_`` or ``cmp_`` to the scheduler's next pick
     - 1
   * - entry taken to a credit that the top can spend
     - 2

A dependent instruction can therefore be picked 12 cycles after the instruction that it waits for,
a write-after-read hold ends 6 cycles after the pick of the reader, and a credit spent in one cycle
can be spent again four cycles later. The drain uses each output macro in every other cycle. The
RTL reports ``cmp_`` in the cycle after it accepts a result, one cycle earlier than the model
assumes, so its dependent step is 11 cycles.

.. list-table::
   :header-rows: 1

   * - stream
     - collector entries
     - cycles
     - predicted IPC
   * - eight-task mix
     - 4
     - 3320
     - 0.925
   * - eight-task mix
     - 6
     - 3295
     - 0.932
   * - eight-task mix
     - 8
     - 3291
     - 0.933
   * - conflict-free stream
     - 6
     - 3084
     - 0.996

Every cycle added to the loop from a pick to the return of its credit lowers the ceiling of issue to
four credits over the length of the loop, so a loop of five cycles caps every stream at 0.8.

The expected checksums of the two tiles of the mix are 0xE59E6BE0 and 0x4D436BE0. They do not depend
on the order in which the decoder interleaves the tasks.

``tests/ipc_sweep.py`` builds the top testbench for 4, 6 and 8 collector entries, with the default of
``COLLECTOR_ENTRIES`` set in a copy of the RTL, runs the workload and the conflict-free stream, and
records the measured and predicted figures in the run records.

Mutants and coverage
--------------------

Mutants are drawn from the first landing whose testbenches pass. The testbenches must catch 26 of 30
mutants drawn over all modules and 14 of 20 more in control logic (state machines, counters,
enables, resets and one-bit outputs). A mutant is caught when a run fails or hangs, and with no
mutant every run must pass. A survivor is answered with a better test, not with an exclusion.

Both levels were run on the RTL and testbenches as they stand, with the macro models' read data
described above, by ``signoff run signoff/store_slice.toml --only
lock,design,bench,mutants,coverage`` and the same command for ``signoff/register_store.toml``. Every
run of both testbenches passes. The gate-level runs of sign-off (``gatesim``) were not repeated
with these models.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all modules
     - mutants, control logic
     - lines
     - branches
   * - ``store_slice``
     - 30 of 30
     - 20 of 20
     - 100% (253 of 253)
     - 100% (111 of 111)
   * - ``register_store``
     - 29 of 30
     - 20 of 20
     - 100% (785 of 785)
     - 100% (306 of 306)

Four survivors of the earlier draws were answered with tests. The attribute picker's request of entry
2, source 1, dropped from ``survivor_any``, the flag of a leftover request, made that request wait
while it was the bank's only leftover one. The slice's ``conflicts`` run now leaves such requests
alone with nothing issued behind them, where the mutant's request is never served. The select of the
test clock mux of slice 2 stuck at 0 kept that slice on ``clk`` in test mode, and the top's
``random`` runs now hold the store in test mode in mid-traffic. Earlier, a wrong address increment
of the BIST engine was caught by the exact run length of 2,563 cycles, and a picker that never
grants the instruction being allocated at once by the latency run's check that every conflict-free
form reaches the ALU port in cycle 4. The last two survivors of the slice changed no output and
showed only at the macros' enables. The attribute macro's enable stuck at 1 read the macro in every
idle cycle, and ``|port_mask`` stuck at 1 in the result path (drawn twice, once as its bit 1 stuck
at 1) enabled bank 0's macros for a result with an empty lane mask. The check of macro accesses
catches the first in the power-up reset of every run and the second at the first such result of
the ``latency`` run. The survivor below changes no output.

.. list-table::
   :header-rows: 1

   * - level and place
     - mutant
     - why no run catches it
   * - ``register_store``, ``temp_bank``
     - ``next_bank == BANK`` stuck at 0, the write-through hit
     - The top issues a dependent reader two cycles after ``cmp_``, when the write has landed, so
       the hit cannot be reached from the top's ports. The slice testbench's ``writethrough`` run
       covers it.

Coverage is judged from RTL freeze and runs in continuous integration at both levels. All runs of
a level together must reach 90% of the lines and 90% of the branches of its RTL, counting each
module once however often it is placed. Code that can be reached by no input is excluded by name
with its reason, and no coverage pragma is used.

The APB completer waits in ``Pending`` while the acknowledge of an earlier transfer is still high.
A core-side transfer whose setup phase follows the previous access phase at once waits there for
one edge, which the back-to-back transfers of the ``apb`` run reach. A second edge in ``Pending``
follows only an APB reset alone that drops the request of a transfer after its acknowledge has
risen. The ``reset_apb`` run makes that case, so the branch is covered, and nothing is excluded
from coverage at either level.

Checks on the layout and the final netlists
-------------------------------------------

The sign-off command does not simulate the scan chains, time the cluster flat or measure the
targets below, so the project has its own checks. Each is a make target, ``check-NAME``, that
reads the final results of the flow, writes ``build/checks/NAME.rpt`` and fails when a target is
missed or when it cannot run (a missing file, a tool error, a line it cannot read). Each was run
once on a bad input and failed. Every check but ``flat_timing`` took its bad input as its make
fragment describes.

``flat_timing`` has run on the routed top ``top-route-14`` with ``slice-route-16``, where it fails
on capture hold at FF alone (-9.5 ps on ``alu_ready[0]`` into slice 0, see the run table), and
func holds by 5.9 ps at FF. With the slices' scan clocks rebuilt it passed on ``top-route-16``
(not a clean run, ``runs/capture_clock_balance.rst``). In ``top-route-17``, the clean run of
release 1.0, it failed on one scan wire's hold, -2.6 ps at FF in shift and capture, which sign-off
also failed; in ``top-route-18``, which the trim's fix made from ``top-route-17``'s stages, it
passes: func setup +4.4 ps at SS and hold +6.0 ps at FF, shift and capture hold +6.0 ps at FF, the
top into slices 0 to 3 with the groups apart +20.4, +13.3, +20.6 and +25.2 ps at FF
(``runs/release.rst``). On ``top-route-20`` with ``slice-route-19`` it passed: the top into slices 0 to 3 with the
groups apart +44.0, +33.5, +40.7 and +46.2 ps at FF. On ``top-route-21`` with ``slice-route-20`` it
failed on capture hold at FF, -0.7 ps from the port ``alu_ready[3]`` into slice 3's
``u_dispatch.alu_valid``, and the top into slices 0 to 3 with the groups apart gave +1.1, +3.8,
+9.7 and -0.7 ps at FF. On ``top-route-22``, which the top's flat hold stage made from it, it
passes: func setup +1.6 ps at SS and hold +6.0 ps at FF, shift hold +6.0 ps at FF, capture hold
+1.1 ps at FF, and the top into slices 0 to 3 with the groups apart +1.1, +10.1, +17.0 and +5.1 ps
at FF (``runs/output_store_drain.rst``). The check's session set-up lies in a file that the flat
hold stage shares. After it moved there, the shift bad input that the check's make fragment describes
(slice 0's scan inputs tied low in the top's netlist, made from the stage's input netlist) failed
the check with "0 chain crossings timed". Its bad input is a copy of ``slice-route-16``'s netlist, as ``top-route-14``
used it, in which the hold buffer on ``alu_ready`` (``hold6111``, 43.5 ps) is removed and its two loads are joined to its input net,
with the other inputs of that run. The check was run on it from a folder of its own with the make
fragment's input variables and two threads for each of the two corners. The slice's SPEF still
names the removed buffer and net, so OpenSTA warned and read no wire for the joined loads. Every
failure is on ``alu_ready`` into ``u_dispatch.alu_valid``.

.. code-block:: text

   func           ss  hold -25.7 ps   (routed netlist +24.5 ps)
   func           ff  hold -33.3 ps   (+5.9 ps)
   capture        ss  hold -80.5 ps   (+3.0 ps)
   capture        ff  hold -54.5 ps   (-9.5 ps)
   capture_groups     top to slices 0, 1, 2, 3: -44.5, -80.5, -55.5, -32.9 ps at SS and
                      -54.5, -52.5, -50.5, -34.3 ps at FF
   flat_timing FAIL

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - bad input that it failed on
   * - ``shift_simulation``
     - shifts a pattern through all 16 chains of the final netlist in Icarus, with the kit's cell
       models and the staggered test clocks at the top, and compares every bit after the chain's
       length, each stage inverting; the flop count must equal the chain lists and the measured
       lengths
     - a chain with one stage skipped (237 measured, 238 listed), and the shift edges in reverse
       order, which breaks every crossing between groups
   * - ``reset_simulation``
     - a four-state simulation in Icarus from the all-unknown state, which samples every valid,
       ready, credit and status output in each cycle from the end of reset, and at the top reads
       the BIST status over APB
     - the reset cut from the slice's result path (``ow_valid`` and ``res_ready`` unknown), and a
       slice's reset pin tied high at the top
   * - ``netlist_bist``
     - runs BIST on the final netlist with the macro models, once clean and twice with a stuck
       bit, and checks the fail bits, the status and the run length
     - a stuck bit in the run that expects clean macros
   * - ``flat_timing``
     - times the top's netlist with the four slices' netlists and each level's SPEF in OpenSTA,
       each mode and corner in a session of its own, and reports hold at each crossing between
       shift groups
     - the routed slice netlist with the hold buffer on ``alu_ready`` removed (func hold -33.3 ps
       at FF, where the routed netlist's worst is +5.9 ps)
   * - ``peak_ir``
     - static drop with psm at 1.25 times the ``func`` and ``shift`` peaks, each instance's power
       from the TT Liberty at the peak's activity and the macros at their stated figures, the
       slice fed at its M6 pins and the top at its bumps
     - a slice database that keeps one box of its VDD pin
   * - ``slice_utilization``
     - cells, taps and macros over the core of the placed scan netlist
     - a copy with NOR2x1 swapped for NOR2x2 (62.69%)
   * - ``channel_width``
     - the gaps between the four slice instances
     - a copy of the placed top with the east slices moved 6 um (12.21 um)
   * - ``slvt_share``
     - SLVT cells over all standard cells, fill, taps and macros left out
     - a copy with cells swapped to SLVT (34.89%)
   * - ``hold_buffer_share``
     - area of the hold repair's buffers and of every HB cell over the standard-cell area
     - a copy with every BUFx2 swapped for an HB cell (10.24%)

The shift simulation gives every flip-flop output a 20 ps delay, because in zero-delay simulation a
deep clock tree races with the data. Skew within one group is therefore left to static timing; the
reversed-edge run shows that a crossing between groups still fails.

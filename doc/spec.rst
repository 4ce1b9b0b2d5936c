Register store specification
============================

The register store holds the temporaries, primary attributes and outputs of the 16-pixel tasks that
one shading cluster of the GPU runs. It is built in ASAP7 for a core clock of 1066 MHz as a top,
``register_store``, and four instances of the hardened partition ``store_slice`` (``u_slice0`` to
``u_slice3``). Slice k serves pixel lanes 4k to 4k+3 of every task and holds nine SRAM macros. The
top schedules tasks, sequences operand fetch, writes attributes, holds the output store of four
macros and drains it to tile write-back. The cluster has 40 macros in all.

What is seen at the ports and in the APB registers is specified in the Register store interface
document, which this specification does not repeat. The operand collectors follow the fan-in with a
routing identifier, carried through the pipeline and used for the fan-out, of the ReservationStations2
patch of nmutil ("bugfix new ReservationStations2"). The write-through follows the register file
synchronous read-port patch, in which read data appears one cycle after the read enable and a write
to the same register in that cycle is returned in its place.

Function
--------

Top
~~~

The decoder sends one 96-bit decoded instruction a cycle on the ``dec_`` port. The register
allocation is done by the decoder, so every operand specifier names a physical register. The top
accepts instructions into a pool of 16 places shared by the 16 task slots and kept in order for
each slot. The ``dec_`` port is registered, and its register holds one of the 16 places.
``dec_ready`` is registered and asserted when at least two places were free in the previous cycle,
so it does not depend on the incoming instruction and one waiting task does not stop the decoder.

The task scheduler keeps up to four instructions in flight for each task slot, with their
destination and sources. Each cycle it picks the oldest eligible task head by the rules of the
Register store interface, section Order of instructions. The pick is registered straight into the
``iss_`` registers, which send the instruction with its in-flight index to all four slices in the
same cycle. The fetch sequencer issues only while every slice holds a credit, counted for each
slice, and a slice returns a credit when its issue queue hands an instruction to a collector entry.
A credit spent in one cycle can therefore be spent again four cycles later.

A slice reports the sources of an instruction as read on ``rd_`` when it dispatches it, and each
result with a temporary destination or no destination as written on ``cmp_``. Output results go to
the top on ``ow_``, and the top marks them written from ``ow_id`` once the output store has written
them. The scheduler releases a write-after-read hold when all four slices have read the
instruction, and retires it when all four have written it. It takes the ``rd_`` and ``cmp_``
reports into registers on arrival and compares them in the next cycle. An instruction that waits
only for a report therefore raises ``iss_valid`` three cycles after it, a ``cmp_`` report for a
read or write after write and an ``rd_`` report for a write after read. ``dec_task_idle[15:0]``
tells the decoder which task slots hold nothing in the pool or in flight, so that a physical
register can pass to another slot safely.

Attribute writes arrive on the 512-bit ``attr_`` port. They are ordered against instructions by
acceptance, and an instruction accepted in the same cycle as a write comes first. The write waits
in a queue of two places in the top. While the head place waits, send registers copy it on every
cycle, and the copy taken on the edge that raises ``aw_valid`` is held until all four slices have
accepted the write. Each slice has its own copy of the row and its own 128 bits of data.

The output store is four fakeram_256x128 macros. Macro k holds slice k's four lanes, and a row holds
one 32-bit output of 16 pixels, so the 256 rows hold four outputs of each of the 64 task positions
of a 32x32 tile. The macros have no write mask, so a write with a partial lane mask is a
read-modify-write. A tile marker waits until every earlier output write has been written, then the
drain reads the 256 rows in order and sends each as two 256-bit beats on ``tile_``.

The design takes the read data of fakeram_256x128 to behave as in the kit's behavioural model.
After an edge with ``ce_in`` high and ``we_in`` low, ``rd_out`` holds the addressed row. After a
write it holds the row's old contents, and after an edge with ``ce_in`` low it is unknown. Read data
is therefore used only in the cycle after a read of that row, in the output store as in the slices.

The drain's beat buffer holds each beat of a row in a port entry, with a spare entry behind it. A
row is read only when both spare entries will be free in the next cycle. This is judged from
registered state alone, and holds for a beat when its port entry is empty, or when its spare entry
is empty and no row read is pending. In the cycle after the read both beats of the row are taken,
each into its port entry if that is empty and otherwise into its spare entry. ``drain_row`` counts
the rows read and advances with each read. A spare entry moves into its port entry as soon as the
port entry is empty. A registered head pointer selects the port entry on the port. Each 32-bit group
of ``tile_data`` takes that select from a copy of the head pointer of its own, so that no select
tree of 256 loads lies on the port's path. Every entry is loaded, and its clock gate opened, on
registered state alone, so ``tile_ready`` loads only 13 registers: the valid bits of the two port
entries, the head pointer and its eight copies, ``tile_valid`` and the end of the drain, which is
registered and comes one cycle after the last beat.

The drain shares each macro with the output writes of its slice. A full-mask write is written in a
cycle without a drain read. A partial-mask write reads its macro in a cycle without a drain read,
and its write cycle holds off the next drain read, so ``ow_ready`` waits only for arbitration of the
macro, never for ``tile_ready``. While ``tile_ready`` stays high and no partial-mask output write is
in progress, a row is read every second cycle and the port carries one beat a cycle. Each
partial-mask write can delay a row read by one cycle, and refilled spare entries absorb one such
delay, so with one partial-mask write of the next tile every 8 or every 4 cycles the drain carries
0.875 beats a cycle. Full-mask writes cost it nothing (testbench run ``drain``). An output write
waits until every earlier tile's drain has read its row. Such a write passes the pick, a slice and
the ALU before it reaches its macro, so it is written after the drain has taken the row.

The APB3 completer runs on ``pclk`` and holds identification, status, BIST control and results, and
four event counters. Values cross between ``pclk`` and ``clk`` by two-stage synchronizers and
four-phase request and acknowledge handshakes.

Slice
~~~~~

Each slice has four temporary banks and one attribute bank. A temporary bank is two
fakeregfile_128x64 macros, one for lanes 0 and 1 and one for lanes 2 and 3, so a row holds one
32-bit register for the four lanes. Temporary register ``index`` lies in bank ``index[1:0]`` at row
``index[8:2]``, which gives 512 registers for each pixel. A lane mask expands to the 32-bit write
mask of each lane. The attribute bank is one fakeram_256x128.

The instruction passes the following stages. Without bank conflicts the operands reach the ALU port
register four cycles after the request at the slice port, which the slice testbench measures.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - The instruction is registered at the slice port.
   * - 1
     - The issue queue of four places, bypassed when empty, hands the instruction to a free collector
       entry. Each source of file temporary or attribute requests its bank. The picker of each bank
       grants the oldest request, and the read address is registered into the macro.
   * - 2
     - The macros are read. Each operand register selects one of the five 128-bit bank buses by its
       own 5-to-1 select, the write-through merge replaces the lanes of a write that the macro did
       not return, and the operand register captures the value.
   * - 3
     - An entry with all sources present is dispatched, oldest first, into the ALU output register.
   * - 4
     - The operands are at the ALU port.

Each picker decides a cycle ahead. Its choice among the requests of entries already present is
made from the requests left over in the previous cycle and registered one-hot. The instruction
being allocated is granted at once only when no older request for the bank is left, so only its
request and an AND-OR row select lie between registers and the macro address. A granted request is
masked until its data is captured, so no read is granted twice. Since every operand register has
its own select, several banks can deliver to one operand position in the same cycle. The crossbar
therefore has 12 selects of 128 bits at 4 collector entries, or 1,536 select bits. The credit loop
is four cycles long and the queue has four places, so the four credits of a slice cover the loop
and do not limit issue.

A result returns with its 17-bit tag, which carries the task slot, the in-flight index and the
destination, and is taken into a port register. A temporary result is reported on ``cmp_`` in the
cycle after it is accepted and written one cycle later. The macro returns the old row when a write
meets a read on the same edge, and a write on the edge after the read lands too late for it, so the
write-through merge takes the written lanes of both from registers. This covers the cycle between
the report and the write. Attribute writes and reads share the single-port attribute macro. A write
goes in when no read is granted, and reads and writes alternate when both wait.

The number of collector entries is the parameter ``COLLECTOR_ENTRIES`` of ``store_slice``, legal
from 4 to 8, and it is 4. Trial synthesis gave 24,497 cells at 4 entries, 33,233 at 6 and 41,595 at
8 (run ``collector-sweep-2``), and 4 comes nearest the planned 23,000. Throughput does not depend on
the count, because the collectors do not limit the eight-task mix (Register store verification,
section Throughput). The throughput must reach at least 0.85 instructions a cycle at 6 entries on
the testbench's eight-task mix, with its ALU latency of 4 cycles, and about 0.75 at 4.

The planned critical path lies in cycle 2. The 218 ps access of the macro, the 5-to-1 select, the
write-through merge and the wire between the macros and the collector band must fit in the 938 ps
period less 30 ps of uncertainty and the setup of the operand register. After placement with ideal
clocks (run ``slice-place-4``) the slice's worst path is instead the ALU output register to
``alu_src0`` against its output budget, with 173.8 ps of slack.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - rising edge
     - modes
   * - ``clk``
     - ``clk``
     - 938 ps (1066 MHz)
     - 0
     - ``func``
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 0
     - ``func``
   * - ``scan_clk_top``
     - ``scan_clk_top``
     - 10 ns
     - 0
     - ``shift``
   * - ``scan_clk_s0`` to ``scan_clk_s3``
     - ``scan_clk_s0`` to ``scan_clk_s3``
     - 10 ns
     - 1.5, 3.0, 4.5 and 6.0 ns
     - ``shift``
   * - ``scan_clk``
     - all five scan clock ports
     - 10 ns
     - 0
     - ``capture``

Every clock has a duty cycle of 50%. At the slice level the only clock is ``clk``, with a period of
938 ps in ``func`` and 10 ns in ``shift`` and ``capture``.

A ``clock_mux`` at the root of each of the five clock groups selects ``clk`` while ``test_mode`` is
low and the group's scan clock while it is high. The groups are the four slices and the top's own
logic. A sixth mux selects ``pclk`` or ``scan_clk_top`` for the ``pclk`` registers, which belong to
the top group.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks running
     - clocks held low
   * - ``func``
     - 0
     - 0
     - ``clk``, ``pclk``
     - the five scan clocks
   * - ``shift``
     - 1
     - 1
     - the five scan clocks, staggered
     - ``clk``, ``pclk``
   * - ``capture``
     - 1
     - 0
     - one scan clock at a time
     - ``clk``, ``pclk``

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, in every mode. The uncertainty is
30 ps for setup and 10 ps for hold on every clock. On-chip variation is 5% early and late on cells
and nets, and 10% on the SRAM macros, which have only a typical view. Clock gating uses the kit's
integrated clock gates behind the ``clock_gate`` wrapper, with ``scan_en`` on their test enable.

Resets
------

``rst_n`` resets the core side and ``presetn`` the APB side. Both are asynchronous at the ports and
each passes through a two-stage synchronizer in the top. Every register has a synchronous reset,
because the kit's scan flip-flops have none.

The synchronized core reset is stretched so that the internal reset lasts 64 ``clk`` cycles after
the synchronized pin rises. It then reaches the top's logic through its own chain of three register
stages and each slice through a chain of two. At the slice level ``rst_n`` is a synchronous input
that is registered at the port, so a slice enters and leaves reset one cycle after its ``rst_n``.
That port register is the third stage of the slice's chain, so all five parts enter and leave reset
on the same edge. The stretched reset is also synchronized into ``pclk``.

A core reset alone empties the pool, the in-flight table, the credits, the attribute queue and the
drain, and keeps the contents of every macro. An attribute write accepted before a core reset takes
effect may be written in all, some or none of the slices. A core reset also ends a BIST run. It
holds ``dec_ready``, ``attr_ready``, ``res_ready``, ``alu_valid`` and ``tile_valid`` low. During it,
an APB access to a core-side register completes in its first access cycle with ``pslverr`` high. The
64-cycle stretch lasts six ``pclk`` periods (60 ns), so the ``pclk`` side samples every core reset
at least five times, however short the pulse at the pin.

An APB reset alone resets the completer and the ``pclk`` side of the handshakes. The core keeps
running, and a BIST run that was started goes on.

Each side of a handshake returns to idle after its own reset and acts only on a rising request, so
no command is repeated after either reset. A clock gate opens while its domain's reset is asserted,
so that the synchronous reset reaches the registers behind it.

Test and scan
-------------

Every flip-flop is a scan flip-flop on one of 16 chains. Chain i runs from ``scan_in[i]`` through
slice 3, slice 2, slice 1 and slice 0 and then the top's own segment to ``scan_out[i]``. The kit's
scan flip-flop has only an inverted output, so a chain inverts the data at some stages. The
scan-shift simulation accounts for it.

In ``shift`` the tester places the rising edges of the five scan clocks 1.5 ns apart to spread the
shift current. A chain passes from each group to the group whose edge is 1.5 ns earlier, from slice 3
at 6.0 ns down to the top at 0 ns. Each crossing therefore has 1.5 ns of hold margin and a setup
window of 8.5 ns, and no lockup latch is needed. The tester drives ``scan_in`` as a further group
after slice 3 would, and the timing budgets below give its window.

In ``capture`` the tester pulses one group's scan clock at a time and keeps the other four low, so
no path between two groups is launched and captured by one pulse. The constraints still time the
five ports as the single clock ``scan_clk``, which also covers a pulse of every group together. The
flat timing of the cluster times capture once more with each group's port as a clock of its own.
Between the registers of two groups it checks setup against the receiving group's next edge, one
period after the launch, and hold against that group's last edge, one period before it. Paths from
and to the ports, the clock gates and the macros keep the edge that all groups share with the
tester.

The macros' read and write enables are held off while ``scan_en`` and ``test_mode`` are both high,
so shifting does not disturb their contents. The clock gates are forced open by ``scan_en`` during
shift.

A slice has 3,813 flip-flops, 238 or 239 on each chain (run ``slice-place-4``), and the top's own
synthesis has 10,081 (run ``top-route-8``). A chain therefore holds about
(4 x 3,813 + 10,081) / 16 = 1,584 flip-flops and takes about 15.8 us to load at 100 MHz.

Memory BIST
-----------

A BIST controller in the top starts one March C- engine in each slice, over its nine macros, and one
in the output store, over its four, at the same time. An engine walks 256 addresses, and the
fakeregfile wrappers ignore the upper 128. March C- makes ten accesses to each address, 2,560 in
all, and at a slice's ports ``bist_done`` rises on the 2,563rd ``clk`` edge after the edge that
samples ``bist_start`` (slice testbench). In the top, ``dec_ready`` and ``attr_ready`` stay low for
2,567 cycles of a run (top testbench). Each macro wrapper has a mux that selects the BIST or the
functional access and compares read data against the expected value, with a sticky fail flag. The
controller collects the 40 fail flags and reports them in the APB registers.

A core reset stops the engines and clears the controller's status and the fail flags, so a run that
it cuts short must be started again.

The kit's fakeregfile model has pins that match neither its LEF nor its Liberty, and the kit's
models OR the write data into the stored word, so March C- would fail on them. The project uses its
own models of both macros, with the LEF's pin names.

Floorplan
---------

Slice
~~~~~

The slice's core is 132.246 x 94.23 um (1.40:1, 2,449 sites by 349 rows) and its die 133.326 x
95.31 um, or 12,707.3 um\ :sup:`2`. The outline is frozen at RTL freeze, as section Sizes derives. The four temporary banks stand as back-to-back
pairs of fakeregfile_128x64 macros, with the second of each pair mirrored so that both pin edges
face a channel. The four pairs form a row across the upper half. The attribute macro stands at the
west edge, mirrored so that its pins face east.

The collectors and crossbar fill the band below the macro row, where the five 128-bit bank buses
meet. The ALU output and result registers line the south edge, and the issue, attribute and
output-write registers line the north edge. The top-facing ports (``iss_``, ``rd_``, ``cmp_``,
``aw_``, ``ow_``, ``bist_``, ``rst_n``, test and scan) are on the north edge and the ALU ports on the
south edge.

Each edge is divided into fifths from west to east: lane 0, lane 1, the narrow signals, lane 2 and
lane 3. Within a lane's fifth the bits of every bus of that edge alternate in bit order, so bit b of
lane j of every bus lies together. The 602 pins of the south edge fit in 116 um of the 133 um width
at four M5 tracks (0.192 um) apart. Signals route on M1 to M6, and the slice's supply straps end on
M6.

Top
~~~

The top stands on the frozen slice of 133.33 x 95.31 um. The cluster is 274.27 x 307.80 um. The
slices form a 2 by 2 array around a middle band. Slices 0 and 1 form the lower row, slice 0 to the
west, with their ALU ports on the cluster's south edge. Slices 3 and 2 form the upper row, slice 3
to the west, mirrored about the x axis so that their ALU ports face north and their north edges face
the band. Slices in a row stand 6.21 um apart, a plain channel within the limit of 10 um, and the
rows are flush with the west and east edges of the core.

The band is 108 um high. The four output-store macros (16.72 x 84 um) stand as two back-to-back
pairs, the macros of slices 0 and 3 12 um inside the west edge and those of slices 1 and 2 12 um
inside the east edge. The outer macro of each pair faces its edge and the inner one, mirrored, faces
the centre. The scheduler and fetch sequencer fill the centre, and the attribute register lies
towards the east edge with the ``attr_`` pins. The decoder, tile write-back, APB, reset, clock and
test pins are on the west edge, except the scan clocks of slices 1 and 2, which enter on the east
edge at the ends of the band nearest their slices. A strip of 4.05 um along the north and south edges holds the buffers
of the ALU ports. The top routes signals to M7, and M8 and M9 carry only the supply.

The plan first placed each macro in the band over a lane fifth of its own slice, standing nearly
the band's full height of 96 um. The band's east-west traffic (the attribute port entering at the
east edge for every slice, and the scheduler in the centre feeding every lane of every slice) then
crossed the two inner macros on M6 alone, and the first global route of the top (run
``top-cts-1``) overflowed on 11,055 edges there. On the placed top of run ``top-place-2``, nets
crossing a cut of the band number about 600 to 800 near its edges and 1,500 to 1,850 in its middle,
so the macros moved to the edges, and rows of 7.6 to 9.6 um above and below them carry the rest on
M2 and M4. The global route of the placed top (run ``top-place-3``) then had no overflow.

Power grid
----------

Bumps at 50 um pitch cover the whole cluster, 6 x 6 of them with every 16 um pad on the die. All
of them are supply bumps, VDD and VSS in a checkerboard, so the bumps of each rail are about 71 um
apart. Each bump is given to sign-off as its pad area on M9.

The top's grid has M9 and M8 as dense meshes over most of each layer, since these layers carry
nothing else, and M7 straps down to the slices' M6 straps and to the band's own M6 and M5 straps. In
each slice, M1 and M2 rails feed the rows, M5 straps of 0.216 um at 2.7 um pitch cross the rows and
the macros, whose supply pins are on M4, and M6 straps of 0.288 um at 5.4 um pitch are the slice's
supply pins. In the slice the clock buffers that drive no register stand on an M5 strap pair, where
their current meets a via stack.

The peak density is about 1.2 W/mm\ :sup:`2` from a slice's macros at full access alone, and 2.5 to
3 W/mm\ :sup:`2` with the flip-flops, logic and clock.

IR-drop split
~~~~~~~~~~~~~

The static drop of the two levels adds, so the requirement's limit of 3% of the supply at 1.25
times peak is shared between them.

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.25 times peak
     - locked limit at the workload
   * - ``store_slice``, own grid
     - 0.5%
     - 0.4%
   * - ``register_store``, own grid
     - 2.5%
     - 2.0%

The shares follow from the ASAP7 figures in the sign-off tool's closing notes. A grid to M9, fed at
the pad areas of bumps 50 um apart for each rail, read 1.3% at 1.6 W/mm\ :sup:`2`, which scales to
about 2.2% at 2.75 W/mm\ :sup:`2`. Here the bumps of a rail are 71 um apart, which would about
double the drop of the same grid, so M8 and M9 are dense meshes over most of their area rather than
straps, to hold the top within 2.5%. A block's own grid read 0.2% in the same notes, and a slice is
given 0.5%.

The band draws more than planned. On the placed top (run ``top-place-2``) it draws 231 mW
at 1.25 times the ``func`` peak, 174 mW of it in the clocks of its 9,465 scan flops, which is about
7.8 W/mm\ :sup:`2` over the band, three times the density planned. No grid of M7 to M9 fed at the
bumps reached 2.5% there. On the routed top with 6 x 6 bumps and M8 and M9 at 2.0 um the peak
script read 2.63% on VDD (run ``top-route-1``), most of it from the slice's abstract, whose
strap-long supply pins fed each slice's current into the grid on one column. With the pins drawn in
pieces of one strap pitch it reads 1.04% on VDD and 1.00% on VSS (run ``top-route-2``), within the
top's share.

The binding check is the project's peak script at 1.25 times each peak. In ``func`` every slice
issues every cycle, every macro is at full access (1.6 mW for a fakeregfile_128x64 and 2.4 mW for a
fakeram_256x128, estimates) and the output store writes. In ``shift`` every flip-flop toggles at
100 MHz. The sign-off tool measures drop at the workload's power, which is well below the peak. Its
locked limit is at first the share divided by 1.25, an upper bound only. Once the peak script has
run, the limit becomes the share times the workload's power over 1.25 times the peak power.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells, the requirement's
     - cells, measured
     - flip-flops
     - macros
     - macro area
   * - ``store_slice``, 4 collector entries
     - about 23,000
     - 24,488 at synthesis, 25,319 placed and 27,868 routed (run ``slice-route-20``)
     - 3,813
     - 8 fakeregfile_128x64 (8.36 x 33.6 um), 1 fakeram_256x128 (16.72 x 84.0 um)
     - 3,652 um\ :sup:`2`
   * - ``register_store``, own
     - about 16,000
     - 49,196 at synthesis and 53,836 placed (run ``top-route-21``), 60,700 routed (run
       ``top-route-22``)
     - 10,609
     - 4 fakeram_256x128
     - 5,618 um\ :sup:`2`
   * - cluster as placed
     - about 108,000
     - about 155,300 (four slices of 25,319 and the top's 53,980)
     -
     - 40
     -

The requirement's figures are also the size limits of sign-off, which allows 1.5 times them at
synthesis. A slice is within that allowance. The top's own logic is about three times its figure at
synthesis, and the cluster as placed is over 40% above its figure, so both miss the requirement.
Section Top below gives the parts of the top's count.

Slice
~~~~~

A slice at 6 entries was first estimated at about 4,500 flip-flops. Synthesis gives 4,902 at 6
entries and 3,813 at 4, of which the operand registers of the collectors are 4 x 3 x 128 = 1,536.
Each further entry adds about 4,400 cells (run ``collector-sweep-2``), most of them in its three
128-bit 5-to-1 selects and write-through merges, which synthesis builds from two-input gates.

The core was sized from the synthesized cell area of 2,893.2 um\ :sup:`2` with 15% added for scan
and repair, and the 3,651.6 um\ :sup:`2` of macros, at the utilization target of 56% and an aspect
ratio of 1.4:1. This gave a core of 132.246 x 94.23 um, or 12,461.5 um\ :sup:`2`. The placed and
repaired scan netlist has 3,310.3 um\ :sup:`2` of cells, which with 65.9 um\ :sup:`2` of tap cells
and the macros fill 56.4% of that core (run ``slice-route-4``), so the outline was frozen at these
dimensions at RTL freeze. The die, with its 0.54 um margins, is 12,707.3 um\ :sup:`2`. The clock
tree and hold repair bring the routed slice to 58.9%.

The macro row needs 8 x 8.36 = 67 um for the four pairs and 16.7 um for the attribute macro, which
leaves about 48 um of the 132.25 um core width for channels, and the 84 um attribute macro fits in
the 94.23 um height.

A slice has 1,290 macro input pins other than clocks. If each pin got its own hold buffers, about
five as seen on the ASAP7 fakerams, they would take 6,450 x 0.07 = 450 um\ :sup:`2`, or 14% of the
placed cell area, against the limit of 8% (259 um\ :sup:`2`). To avoid that, the macros' clock pins
are hung on the tree ahead of their launching registers, a shared net (a lane-mask bit drives 32
mask pins, the result data feeds four banks) is buffered once before it fans out, and the kit's
hold-buffer cells are allowed. The outline is fixed at RTL freeze from the placed and repaired scan
netlist. The design review, finding 10, gives the state of this check.

Top
~~~

The top's own logic, synthesized with the slices and the output-store macros as black boxes, has
the cell count of the table above. The largest parts are the 64 in-flight places (about 3,100
flip-flops), the pool (about 1,600), the attribute write queue (about 1,000) and the eligibility
compares of the 16 task heads against their four in-flight places (about 8,800 cells), as counted
in run ``top-synth-1``, the 544 attribute send registers and the drain's 528 flip-flops of spare
entries. The band of 29,504 um\ :sup:`2` (273.19 x 108 um) holds the 5,618 um\ :sup:`2` of macros and
the 6,386 um\ :sup:`2` of synthesized logic in 40.7% of its area before scan, repair and the tree.
Placed with scan and repair (run ``top-route-21``), its cells take 8,187 um\ :sup:`2`.

Timing budgets
--------------

A port budget is the time that the outside of a level takes from the clock edge. It counts from
the clock's arrival at the level's clock pin plus the level's insertion delay, which is where the
level above places the registers that face the level's ports. The insertion delay is the mean clock
arrival at the level's own registers at each corner, measured from the clock pin, and the level
publishes it beside each of its Liberty views. At the top the slices' registers are not part of
that mean, since they stand behind the slices' own clock pins. In the constraints a
BUFx4_ASAP7_75t_R drives every input, the clock pins too, so the clock reaches the pin that buffer's
delay after its edge, and the sum is the mean arrival at the level's own registers. Every budget
counts from the register whose clock arrives nearest to that mean. The sign-off and the flat timing
of the cluster both take that register from the top alone. A clock that reaches none of the top's
own registers, such as a slice's scan clock in ``shift``, has no insertion delay at the top, and the
budgets against it count from its edge at the port. What is left of the period, less the 30 ps setup
uncertainty, belongs to the inside. The minimum delay outside is taken as 0, so hold is checked as
if the outside added nothing. At both levels every input is driven by a BUFx4_ASAP7_75t_R and every
output drives 10 fF, about 50 um of wire and the pin of the next cell.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
   * - ``dec_*``
     - 375 ps
     - 533 ps
   * - ``attr_*``, ``tile_*``
     - 420 ps
     - 488 ps
   * - ``alu_*``, ``res_*``
     - 470 ps
     - 438 ps
   * - APB (``psel`` to ``pslverr``)
     - 4,000 ps of ``pclk``
     - 5,970 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - 375 ps
     - 533 ps
   * - ``scan_in``, ``scan_out`` in ``capture``
     - 4,000 ps
     - 5,970 ps

The first three rows are the requirement's. The APB and test budgets are set here at 40% of the
period of their clock. In ``shift`` and ``capture`` the functional ports keep their budgets in
picoseconds. In ``capture`` they count from ``scan_clk``. In ``shift`` the tester changes and
samples every functional pin on the edge of ``scan_clk_top``, and all of them count from it, slice
k's ALU bits too: while ``scan_en`` is high a slice's functional inputs reach none of its
registers, and ``scan_clk_sk`` reaches no register of the top from which a budget could count. The
path from such an input to slice k then crosses from the top's group to slice k's, whose edge
comes 1.5 ns (k + 1) later.

In ``shift`` the tester drives ``scan_in`` from 1.5 ns to 3.6 ns after the rising edge of
``scan_clk_s3``, so the input delay is 1,500 ps at least and 3,600 ps at most against that clock.
The tester samples ``scan_out`` 6.0 ns or more after the rising edge of ``scan_clk_top`` and before
its next one, which is an output delay of 4,000 ps at most and 0 at least.

Slice ports
~~~~~~~~~~~

The slice's own budgets follow from the top's.

The top-facing ports (``iss_``, ``rd_``, ``cmp_``, ``aw_``, ``ow_``, ``bist_``) are registered on
both sides. The path outside the slice runs from the top's launch register through its wire and
buffers to the slice pin, or from the slice pin to the top's capture register. It is given 400 ps,
which leaves 938 - 30 - 400 = 508 ps inside the slice for the path between the pin and its port
register. ``ow_ready`` is the exception. It is not registered in the slice and drives only register
and clock-gate enables, through at most three gates, within those 508 ps. ``rst_n`` comes from the
last register of its chain in the top, gets the same 400 ps outside, and is registered at the slice
port. The buffer tree from that register to every register and clock gate of the slice therefore
has a whole cycle, less the clock gates' earlier place in the clock tree.

In the top, ``rd_`` and ``cmp_`` end in the scheduler's arrival registers with only the wire's
buffers before them. ``iss_credit`` is not registered there. It passes through the credit counters
into the registered ``credit_ok``, because a register ahead of the counters would make the credit
loop five cycles long and cap issue at four instructions in five cycles.

The ALU ports of the slice reach the cluster's edge through the top's port buffer and a short wire
in the 4 um strip, which take 60 ps. The outside of the slice is therefore the top's 470 ps plus
60 ps, or 530 ps, and the inside is 938 - 30 - 530 = 378 ps. The top's inside for the same port is
then 378 + 60 = 438 ps, as in the table above. ``alu_ready`` is not registered in the slice. Like
``ow_ready`` it drives only register and clock-gate enables, through at most three gates, within the
378 ps.

The scan ports are top-facing ports and take 400 ps in ``func`` and ``capture``. In ``shift`` the
chain enters from a group whose edge is 1.5 ns later than the slice's own (the next slice, or the
tester for slice 3) and leaves to one whose edge is 1.5 ns earlier (the previous slice or the top).
``scan_in`` has an input delay of 1,500 ps at least and 4,000 ps at most, which covers the 3,600 ps
of the tester and 400 ps of the top's wire. ``scan_out`` has an output delay of 1,900 ps at most
(the 1.5 ns stagger and 400 ps outside) and 1,100 ps at least (the stagger less 400 ps that the
receiver may need for hold).

.. list-table::
   :header-rows: 1

   * - slice ports
     - outside in every mode
     - inside at 938 ps
   * - top-facing, and scan ports in ``func`` and ``capture``
     - 400 ps
     - 508 ps
   * - ``alu_*``, ``res_*``
     - 530 ps
     - 378 ps
   * - ``scan_in`` in ``shift``
     - 1,500 to 4,000 ps
     -
   * - ``scan_out`` in ``shift``
     - 1,100 to 1,900 ps
     -

Launch registers of the slice inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bus from the top into a slice leaves a register of the top with only buffers after it, so
the 400 ps outside the slice carry the register's clock-to-output delay, the wire and its buffers
alone. The kit's flip-flop has only an inverted output, so in the netlist an inverter follows each
of these registers. The ``iss_`` buses go to all four slices from one set of registers. Every other
bus has a register for each slice, which can be placed towards its slice, and ``aw_data`` and
``aw_addr`` have a clock gate for each slice as well. In the table, k is the slice.

.. list-table::
   :header-rows: 1

   * - slice input
     - bits
     - launch register in the top
     - registers
   * - ``iss_valid``
     - 1
     - ``u_fetch_sequencer.iss_valid``
     - one for the four slices
   * - ``iss_instr``
     - 96
     - ``u_fetch_sequencer.iss_instr``
     - one set for the four slices
   * - ``iss_index``
     - 2
     - ``u_fetch_sequencer.iss_index``
     - one set for the four slices
   * - ``aw_valid``
     - 1
     - ``u_attribute_path.aw_valid[k]``
     - one for each slice
   * - ``aw_addr``
     - 8
     - ``u_attribute_path.g_send[k].row``
     - one set for each slice
   * - ``aw_data``
     - 128
     - ``u_attribute_path.g_send[k].data``
     - one set for each slice
   * - ``ow_ready``
     - 1
     - ``u_output_store.ow_ready[k]``
     - one for each slice
   * - ``bist_start``
     - 1
     - ``u_bist_controller.slice_bist_start[k]``
     - one for each slice
   * - ``rst_n``
     - 1
     - ``u_reset_control.slice_rst_n[k]``
     - one for each slice

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``pclk`` are asynchronous. Every path between them is a synchronized request or
acknowledge, or data held stable by its four-phase handshake, so it is bounded to 938 ps (one
``clk`` period) of data path, without clock latency, and its hold is not checked. ``rst_n`` and
``presetn`` are asynchronous and enter two-stage synchronizers, and the path to the first stage is
bounded the same way. Apart from the case analysis of each mode, the constraints have no other
exception.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - utilization of each slice
     - 56% of the placed scan netlist, outline fixed at RTL freeze
     - the project's utilization script (``check-slice_utilization``)
   * - channel between slices
     - 10 um or less
     - the project's floorplan check and ``check-channel_width``
   * - SLVT share
     - 32% of cells at most
     - ``check-slvt_share``
   * - hold-buffer area
     - under 8% of cell area
     - ``check-hold_buffer_share``
   * - static IR drop
     - 3% at 1.25 times peak, shared as above
     - ``check-peak_ir``, and the sign-off tool at the workload
   * - latency, request to operands at the ALU port
     - 5 cycles without conflicts
     - the testbench
   * - throughput
     - 0.85 instructions a cycle at 6 entries
     - the testbench's workload run
   * - timing of the whole cluster
     - every mode, slow and fast corners
     - the sign-off tool at each level, and ``check-flat_timing``

RTL freeze
----------

The RTL of both levels is frozen at commit 9007eaa. The slice's outline is frozen with it, at the
dimensions given in section Floorplan, and its die area of 12,707.3 um\ :sup:`2` is the goal of the
slice's sign-off. A later change to the RTL needs a reason from a report, a review or a failing
test, which its commit states.

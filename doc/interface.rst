Register store interface
========================

The register store of one shading cluster is the top ``register_store`` with four instances of the
hardened partition ``store_slice`` (``u_slice0`` to ``u_slice3``). Slice k serves pixel lanes 4k to
4k+3 of every 16-pixel task. Every port is synchronous to ``clk`` unless the tables say otherwise.
A vector with w bits for each slice gives slice k the bits ``[w*k+w-1 : w*k]``.

Every valid/ready port transfers in a cycle in which both are high. A valid, once raised, is held
with its data unchanged until the transfer. No port accepts a transfer while the logic behind it
is in reset, and no valid output is high in reset.

Decoded instruction
-------------------

An instruction is 96 bits. An operand specifier is 11 bits, a 2-bit file code above a 9-bit index.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 95:92
     - task slot
     - 0 to 15
   * - 91:81
     - destination
     - file 00 none, 01 temporary (index 8:0), 10 output (row in index 7:0), 11 end of tile
   * - 80:70
     - source 2
     - file 00 none, 01 temporary (index 8:0), 10 attribute (row in index 7:0), 11 reserved
   * - 69:59
     - source 1
     - as source 2
   * - 58:48
     - source 0
     - as source 2
   * - 47:0
     - ALU control
     - carried to the ALU port unchanged

Index bits that a file does not use must be zero. A reserved source file is read as none. An
instruction with an end-of-tile destination is a tile marker: its sources and ALU control are
ignored, it is not sent to the slices, and it starts the drain of the output store.

Temporary register ``index`` lies in bank ``index[1:0]`` at row ``index[8:2]``. A temporary
register holds one 32-bit value for each of the 16 lanes.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1066 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``dec_valid``
     - in
     - 1
     - instruction valid
   * - ``dec_ready``
     - out
     - 1
     - registered; high when at least two pool places were free in the previous cycle, so the pool
       can fill all 16 places
   * - ``dec_instr``
     - in
     - 96
     - decoded instruction
   * - ``dec_task_idle``
     - out
     - 16
     - registered; bit s high when task slot s has no instruction in the pool or in flight
   * - ``attr_valid``
     - in
     - 1
     - attribute write valid
   * - ``attr_ready``
     - out
     - 1
     - registered
   * - ``attr_addr``
     - in
     - 8
     - attribute row
   * - ``attr_data``
     - in
     - 512
     - one 32-bit value for each of the 16 lanes, lane j in bits 32j+31:32j
   * - ``tile_valid``
     - out
     - 1
     - drain beat valid
   * - ``tile_ready``
     - in
     - 1
     - drain beat accepted
   * - ``tile_data``
     - out
     - 256
     - drain beat, see Output store
   * - ``tile_addr``
     - out
     - 9
     - ``{row, beat}``
   * - ``tile_last``
     - out
     - 1
     - last beat of the tile (row 255, beat 1)
   * - ``alu_valid``
     - out
     - 4
     - operands valid, one bit for each slice
   * - ``alu_ready``
     - in
     - 4
     - operands accepted
   * - ``alu_src0``, ``alu_src1``, ``alu_src2``
     - out
     - 512
     - operands, lane j in bits 32j+31:32j; zero for a source of file none
   * - ``alu_ctrl``
     - out
     - 192
     - the instruction's ALU control, 48 bits for each slice
   * - ``alu_tag``
     - out
     - 68
     - routing tag, 17 bits for each slice
   * - ``res_valid``
     - in
     - 4
     - result valid
   * - ``res_ready``
     - out
     - 4
     - registered
   * - ``res_data``
     - in
     - 512
     - result, lane j in bits 32j+31:32j
   * - ``res_mask``
     - in
     - 16
     - lane mask, one bit a lane
   * - ``res_tag``
     - in
     - 68
     - the routing tag of the operands that produced the result
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     -
     - APB3 requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     -
     - APB3 completer signals
   * - ``test_mode``
     - in
     - 1
     - selects the scan clocks at the five group roots; static in a test
   * - ``scan_en``
     - in
     - 1
     - shift enable; also the clock gates' test enable
   * - ``scan_clk_s0`` .. ``scan_clk_s3``, ``scan_clk_top``
     - in
     - 1 each
     - shift clocks of the slices and of the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains

The routing tag is ``{task[3:0], index[1:0], destination[10:0]}``: the task slot, the in-flight
index of the instruction within its task, and the destination specifier. The ALU must return it
unchanged with the result. Results may return in any order and with any latency. The workload of
the testbench uses an ALU with a latency of 4 cycles.

Slice ports
-----------

The slice's ports carry the same prefixes. Every slice data input is registered at the port and
every output comes from a register. The ready inputs ``alu_ready`` and ``ow_ready`` drive only
register and clock-gate enables, through at most three gates, and the test inputs are static.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset, active low, synchronous, registered at the port, so the slice enters and
       leaves reset one cycle after ``rst_n``
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     -
     - test controls and chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - chain outputs
   * - ``iss_valid``
     - in
     - 1
     - instruction issued to the slice (no ready: the top holds a credit)
   * - ``iss_instr``
     - in
     - 96
     - the instruction
   * - ``iss_index``
     - in
     - 2
     - its in-flight index within its task
   * - ``iss_credit``
     - out
     - 1
     - one-cycle pulse: an issue-queue place was freed
   * - ``rd_valid``, ``rd_id[5:0]``
     - out
     -
     - one-cycle pulse: every source of instruction ``{task, index}`` was read
   * - ``cmp_valid``, ``cmp_id[5:0]``
     - out
     -
     - one-cycle pulse: the result of ``{task, index}`` was written (temporary or no destination)
   * - ``aw_valid``, ``aw_ready``
     - in, out
     -
     - attribute write handshake
   * - ``aw_addr[7:0]``, ``aw_data[127:0]``
     - in
     -
     - attribute row and the slice's four lanes
   * - ``ow_valid``, ``ow_ready``
     - out, in
     -
     - output write handshake
   * - ``ow_addr[7:0]``, ``ow_data[127:0]``, ``ow_mask[3:0]``, ``ow_id[5:0]``
     - out
     -
     - output row, the four lanes, their lane mask, and ``{task, index}``
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run March C- over the slice's nine macros
   * - ``bist_done``
     - out
     - 1
     - high from the end of the run until the next start
   * - ``bist_fail[8:0]``
     - out
     -
     - one bit a macro: banks 0 to 3 lanes 0 and 1 in bits 0, 2, 4, 6, lanes 2 and 3 in bits 1, 3, 5, 7, attribute bank in bit 8; valid with ``bist_done``
   * - ``alu_*``, ``res_*``
     -
     -
     - as at the top, one slice's part

Pipeline of a slice
-------------------

An issued instruction is registered at the port (cycle 0) and enters the issue queue of four
places, which is bypassed when empty. It takes a free collector entry (cycle 1), and each source
of file temporary or attribute becomes a read request to its bank. The five banks (four temporary,
one attribute) each have a priority picker that grants the oldest request. A granted request is
masked until its data is captured. The macro is read in cycle 2, and each operand register selects
one of the five bank buses. The write-through merge supplies the lanes of a result whose write
reaches the macro too late for the read. An entry whose sources are all present is dispatched,
oldest first, to the ALU output register (cycle 3), so without bank conflicts the operands are at
the ALU port in cycle 4.

A credit is returned on ``iss_credit`` when the queue hands an instruction to an entry. The top
starts with four credits for each slice.

A result accepted on ``res_`` is taken into a port register. A result with a temporary destination
is reported on ``cmp_`` in the next cycle and written with its lane mask one cycle later. The
write-through merge covers the cycle between. A result with no destination, or an empty mask, is
reported on ``cmp_`` too. A result with an output destination is passed on ``ow_`` and is never
reported on ``cmp_``: the top marks it written itself, from ``ow_id``, when the output store has
written it or found that no write is needed (an empty mask).

An attribute write accepted on ``aw_`` is seen by every instruction issued to the slice after the
cycle of the transfer. Attribute reads and writes share the single-port attribute macro. The slice
writes when no read is granted, and alternates reads and writes when both wait.

Order of instructions
---------------------

The top keeps a pool of 16 places in acceptance order, one of which is the register of the
``dec_`` port. Each task slot issues in order. The scheduler holds up to four instructions in flight
for each task. The oldest eligible task head is issued in each cycle, to all four slices together,
when every slice holds a credit.

A task head is eligible when

- its temporary sources and temporary or output destination match no destination of an in-flight
  instruction of its task that is not yet written in all four slices;
- its temporary destination matches no temporary source of an in-flight instruction of its task
  that is not yet read in all four slices;
- no attribute write accepted before it, to a row that it reads, is still in flight;
- it writes no output row that an earlier tile still has to drain;
- its task has a free in-flight place.

An in-flight instruction is read when all four slices have reported it on ``rd_``, and written
when each slice has reported it on ``cmp_`` or the top has written its output for that slice. The
top registers ``rd_`` and ``cmp_`` on arrival and counts a report from the next cycle, for the rules
above, for attribute writes and for ``dec_task_idle``. A task head that waits only for a report
raises ``iss_valid`` three cycles after it at the earliest.

Write-through. A result that a slice reports on ``cmp_`` in some cycle is seen by every instruction
issued to that slice in a later cycle. A result reported on ``cmp_`` from the cycle in which an
instruction is issued until its ``rd_`` report may or may not be in that instruction's operands.
Once a slice has reported an instruction on ``rd_``, its operands are captured, so a later write
cannot change them.

Attribute writes. Writes and instructions are ordered by acceptance. An instruction accepted in
the same cycle as an attribute write comes before it. A write waits until every instruction before
it that reads its row has been read in all four slices. An instruction after it that reads the row
waits until the write is written in all four slices.

Tiles. Each tile marker closes a tile and ends it in acceptance order. An instruction belongs to the
tile that is open when it is accepted. A marker is taken when it is its task's head and every output
write accepted before it has been written. It then starts the drain of the output store, once the
previous drain has ended. An output write waits until every earlier tile's drain has read its row.
Output writes of different task slots to one lane of a row are not ordered, and the lane holds one
of them. ``ow_ready`` waits only for arbitration of the output store's macros between the slice's
writes and the drain, never for ``tile_ready``. The top counts tiles modulo 32. At most 15 drains
can be taken and not yet ended, and a further marker waits as its task's head, so the count of open
tiles less drained tiles never exceeds 31.

Register reuse across task slots. ``dec_task_idle[s]`` is low from the cycle after an instruction
of slot s is accepted until slot s has nothing in the pool and nothing in flight. The decoder may
give a physical register of one slot to another slot only while the old slot's bit is high and no
instruction of the old slot is being sent.

Output store
------------

Four fakeram_256x128 macros in the top hold the outputs of a 32x32 tile. Macro k holds slice k's
lanes, 32 bits each, and a row holds one output of 16 pixels. A write with a full lane mask is
written at once. A partial mask is written by read-modify-write. A write with an empty mask
completes without a macro access. Writes of the four slices proceed independently.

The drain reads rows 0 to 255 in order, takes each row into its beat buffer in the cycle after the
read, and sends it as two beats. Beat b of a row carries lanes 2b and 2b+1 of each slice:
``tile_data[64k+63:64k]`` is slice k's lane 2b in the low half and lane 2b+1 in the high half.
``tile_addr`` is ``{row, b}`` and ``tile_last`` marks beat 1 of row 255.

Reset
-----

``rst_n`` and ``presetn`` are asynchronous at the ports. Each passes through a two-stage
synchronizer. The synchronized core reset is stretched so that the internal reset lasts at least
64 ``clk`` cycles. It reaches the top's logic through three register stages and each slice through
two, and the slice's port register on ``rst_n`` is the third, so all five parts enter and leave
reset on the same edge. The stretched core reset, not the pin, is synchronized into ``pclk``.

While the core is in reset, ``dec_ready``, ``attr_ready``, ``res_ready``, ``alu_valid`` and
``tile_valid`` are low and the pool, the in-flight table, the attribute queue and the drain are
empty. The output store and the temporary and attribute banks keep their contents. An attribute
write accepted before a core reset takes effect may be written in all, some or none of the slices.
A BIST run ends (see Memory BIST).

``STATUS`` bit 0 shows the core reset as the ``pclk`` side sees it. While it is set, an APB access
to a core-side register completes in its first access cycle with ``pslverr`` high and ``prdata``
zero. ``STATUS`` bit 0 clears up to three ``pclk`` cycles after the core leaves reset, and until
then a core-side access completes with ``pslverr`` high. A core-side access still waiting for its
acknowledge when a core reset reaches the ``pclk`` side completes in the next cycle with
``pslverr`` high and ``prdata`` zero. Its command may or may not have acted.

While ``presetn`` is low the APB completer takes no transfer and the core keeps running. A BIST run
that was started goes on.

The pclk/clk handshakes are four-phase. Each side returns to idle after its own reset, and a side
acts on a request only on its rising edge, so no command is repeated after either reset.

APB registers
-------------

Addresses are byte addresses of 32-bit words. A ``pclk``-side register completes in the first access
cycle. Core-side registers take a request and acknowledge across the clock domains, and ``pready``
is high in the 4th to 12th ``pclk`` cycle after the setup phase. An access to an unmapped or
unaligned address (``paddr[1:0]`` not zero) completes in its first access cycle with ``pslverr``
high. A write to a read-only register is ignored and completes without error, and a read of a
write-only register returns 0. Bits that a register does not list read 0. A transfer whose setup
phase fell in the completer's last reset cycles is started in its access phase and completes one
cycle later than usual.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - content
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x5253_0100
   * - 0x004
     - ``SCRATCH``
     - pclk
     - RW
     - 32 bits, reset 0
   * - 0x008
     - ``STATUS``
     - pclk
     - RO
     - bit 0: the core is in reset
   * - 0x010
     - ``BIST_CTRL``
     - core
     - WO
     - writing 1 to bit 0 starts a BIST run of all 40 macros
   * - 0x014
     - ``BIST_STATUS``
     - core
     - RO
     - bit 0 busy, bit 1 done, bit 2 some macro failed
   * - 0x018
     - ``BIST_FAIL_LO``
     - core
     - RO
     - fail bits 31:0
   * - 0x01C
     - ``BIST_FAIL_HI``
     - core
     - RO
     - fail bits 39:32 in bits 7:0
   * - 0x020
     - ``COUNT_CTRL``
     - core
     - WO
     - writing 1 to bit 0 clears the four counters
   * - 0x024
     - ``COUNT_ISSUED``
     - core
     - RO
     - instructions issued to the slices
   * - 0x028
     - ``COUNT_CYCLES``
     - core
     - RO
     - ``clk`` cycles out of reset
   * - 0x02C
     - ``COUNT_STALLS``
     - core
     - RO
     - cycles with ``dec_valid`` high and ``dec_ready`` low
   * - 0x030
     - ``COUNT_TILES``
     - core
     - RO
     - drains completed

The 40 fail bits are slice k's ``bist_fail[8:0]`` in bits 9k+8:9k and the output store's four
macros in bits 39:36. The counters wrap. A core reset clears the four counters.

Memory BIST
-----------

A BIST run starts March C- in every slice and in the output store at once. A run leaves zero in
every word of every macro. While it runs, ``dec_ready`` and ``attr_ready`` are low. It must be
started only with the pool and the in-flight table empty and no drain active. A start during a run
begins the run again. An attribute write that is still queued when a run starts is lost, and its
row reads zero after the run.

A core reset ends a run. ``BIST_STATUS`` and the fail bits then read 0, the macros hold what the run
had written so far, and the run must be started again.

Test
----

In test mode a clock mux at the root of each group selects that group's scan clock. The groups are
the four slices and the top, whose group includes the ``pclk`` registers. Chain i runs from
``scan_in[i]`` through slices 3, 2, 1 and 0 and then the top's own segment to ``scan_out[i]``. The
tester places the rising shift edges at 0 ns (top), 1.5, 3.0, 4.5 and 6.0 ns (slices 0 to 3) in the
10 ns period.

In capture, the tester pulses one group's scan clock at a time and keeps the other four still, so
no path between two groups is launched and captured in one capture cycle. The macros' read and
write enables are held off while ``scan_en`` is high in test mode.

from collections import deque
from dataclasses import dataclass, field

from .instruction import ATTRIBUTE_BANK, SLICES, marker
from .store import acceptance_order
from .workload import (
    LIVE_TASKS,
    TASKS,
    TILE_TASKS,
    block_rewrite,
    free_program,
    initial_attributes,
    task_program,
)

NEVER = 1 << 60

# pool, in-flight table and credits of the top
POOL_PLACES = 16
IN_FLIGHT_PLACES = 4
ISSUE_QUEUE_PLACES = 4
TASK_SLOTS = 16

# assumed latencies in clk cycles
PICK_TO_ENTRY = 2        # fetch sequencer register to the slice port (cycle 0), entry taken in cycle 1
GRANT_TO_DISPATCH = 2    # grant registered with the read address, operand captured, dispatch in the next cycle
DISPATCH_TO_RESULT = 5   # ALU output register and the testbench ALU latency of 4
RESULT_TO_CMP = 2        # temporary written in the cycle after res_, cmp_ pulse from a register set by the write
RESULT_TO_OW = 1         # ow_ port register
OUTPUT_WRITE = 1         # full mask, the output macro is written in the cycle after the ow_ transfer
ACCEPT_TO_PICK = 3       # dec_ port register, task head register, registered eligibility
TASK_PICK_GAP = 3        # a task's next head is registered and judged again before the task can win
REPORT_TO_PICK = 2       # rd_ and cmp_ pulses are registered on arrival, then update the in-flight table
OUTPUT_DONE_TO_PICK = 1  # the output store's completion updates the in-flight table at the end of its cycle
CREDIT_TO_PICK = 2       # iss_credit is a registered pulse, counted at the end of its cycle
DRAIN_ROW_CYCLES = 2     # one macro read gives the two beats of a row

# attribute path
ATTRIBUTE_PLACES = 2     # top register and the place behind it, attr_ready registered
AW_PLACES = 2            # slice port register with its skid place


@dataclass
class Record:
    sequence: int
    accepted: int
    instruction: object
    tile: int
    picked: int = NEVER
    index: int = 0
    read: int = NEVER
    written: int = NEVER
    completed: int = NEVER
    allocated: int = NEVER
    grants: list = field(default_factory=list)


@dataclass
class AttributeRecord:
    sequence: int
    accepted: int
    write: object
    send_from: int = NEVER
    released: int = NEVER
    arrived: int = NEVER


@dataclass
class LiveTask:
    number: int
    slot: int = None
    program: list = None
    next: int = 0
    block_queued: bool = False
    block_writes: int = 0
    block_done: int = NEVER


@dataclass
class Result:
    entries: int
    stream: str
    instructions: int
    cycles: int
    first: int
    last: int
    decoder_stalls: int
    instruction_log: list
    attribute_log: list

    @property
    def ipc(self):
        return self.instructions / self.cycles

    def acceptance_stream(self):
        return acceptance_order(self.instruction_log, self.attribute_log)


class CycleModel:
    def __init__(self, entries=6, stream="mix", tasks=TASKS):
        self.entries = entries
        self.stream = stream
        self.tasks = tasks
        self.cycle = 0
        self.sequence = 0

        # decoder and iterator of the testbench
        self.waiting_tasks = deque(range(tasks))
        self.live = []
        self.finished = {}
        self.last_sent = -1
        self.held_instruction = None
        self.held_task = None
        self.attribute_port = deque()
        self.marker_due = deque()
        self.tile_finished = {}
        self.program = task_program if stream == "mix" else free_program
        self.initial_done = NEVER
        if stream == "mix":
            self.attribute_port.extend((write, None) for write in initial_attributes())
        else:
            self.initial_done = -1
        self.instruction_log = []
        self.attribute_log = []
        self.decoder_stalls = 0
        self.first_transfer = None

        # top
        self.pool = []
        self.in_flight = {slot: [] for slot in range(TASK_SLOTS)}
        self.records = []
        self.credits = ISSUE_QUEUE_PLACES
        self.credit_returns = deque()
        self.dec_ready = True
        self.occupancy = 0
        self.accepted_now = 0
        self.picked_now = 0
        self.pick_registered = 0
        self.last_pick = {}
        self.attr_ready = True
        self.aw_ready = True
        self.idle = [True] * TASK_SLOTS
        self.attribute_path = deque()
        self.attribute_writes = []
        self.open_tile = 0
        self.drain_end = -1
        self.drain_start = {}
        self.markers_taken = 0

        # one slice stands for all four, which see the same instructions and banks
        self.issue_queue = deque()
        self.collector = []
        self.aw_buffer = deque()
        self.attribute_bank_turn = "write"

    def run(self, limit=200_000):
        while not self.done():
            self.step()
            if self.cycle > limit:
                raise RuntimeError(f"no progress after {limit} cycles")
        completions = [record.completed for record in self.records]
        last = max(completions)
        return Result(
            entries=self.entries,
            stream=self.stream,
            instructions=len(completions),
            cycles=last - self.first_transfer + 1,
            first=self.first_transfer,
            last=last,
            decoder_stalls=self.decoder_stalls,
            instruction_log=self.instruction_log,
            attribute_log=self.attribute_log,
        )

    def done(self):
        if self.waiting_tasks or self.live or self.held_instruction or self.marker_due:
            return False
        if self.pool or self.issue_queue or self.collector:
            return False
        return all(record.completed < self.cycle for record in self.records)

    def step(self):
        t = self.cycle
        self.accepted_now = 0
        self.picked_now = 0
        self.decoder(t)
        self.scheduler(t)
        self.attribute_sender(t)
        self.slice(t)
        self.end_of_cycle(t)
        self.cycle += 1

    def decoder(self, t):
        self.start_tasks(t)

        # instruction port
        if self.held_instruction is None:
            self.choose(t)
        if self.held_instruction is not None:
            if self.dec_ready:
                self.accept_instruction(t)
            else:
                self.decoder_stalls += 1

        # attribute port, after the instruction of the same cycle
        if self.attribute_port and self.attr_ready:
            write, task = self.attribute_port.popleft()
            self.attribute_log.append((t, write))
            record = AttributeRecord(self.next_sequence(), t, write)
            self.attribute_path.append(record)
            self.attribute_writes.append(record)
            if task is None:
                if not self.attribute_port:
                    self.initial_done = t
            else:
                task.block_writes -= 1
                if task.block_writes == 0:
                    task.block_done = t

    def start_tasks(self, t):
        while self.waiting_tasks and len(self.live) < LIVE_TASKS:
            self.live.append(LiveTask(self.waiting_tasks.popleft()))
        for task in self.live:
            if task.number < LIVE_TASKS or self.stream != "mix":
                task.block_done = self.initial_done
            elif not task.block_queued and task.number - LIVE_TASKS in self.finished:
                writes = block_rewrite(task.number)
                task.block_queued = True
                task.block_writes = len(writes)
                self.attribute_port.extend((write, task) for write in writes)

    def choose(self, t):
        if self.marker_due:
            self.held_instruction = marker(self.marker_due.popleft())
            self.held_task = None
            return
        ordered = sorted(self.live, key=lambda task: task.number)
        rotation = [task for task in ordered if task.number > self.last_sent]
        rotation += [task for task in ordered if task.number <= self.last_sent]
        used = {task.slot for task in self.live if task.slot is not None}
        for task in rotation:
            if task.block_done >= t:
                continue
            if task.program is not None and self.holds_output(task):
                continue
            if task.slot is None:
                free = [slot for slot in range(TASK_SLOTS) if self.idle[slot] and slot not in used]
                if not free:
                    continue
                task.slot = free[0]
                task.program = self.program(task.number, task.slot)
            self.held_instruction = task.program[task.next]
            self.held_task = task
            self.last_sent = task.number
            return

    def holds_output(self, task):
        # an output of the next tile waits for the marker, which keeps every task in its own tile
        if task.program[task.next].output_row() is None:
            return False
        return task.number // TILE_TASKS > self.open_tile

    def accept_instruction(self, t):
        instruction = self.held_instruction
        task = self.held_task
        self.held_instruction = None
        self.held_task = None
        if self.first_transfer is None:
            self.first_transfer = t
        self.instruction_log.append((t, instruction))
        record = Record(self.next_sequence(), t, instruction, self.open_tile)
        self.pool.append(record)
        self.accepted_now = 1
        if instruction.is_marker:
            self.open_tile += 1
            return
        self.records.append(record)
        task.next += 1
        if task.next == len(task.program):
            self.live.remove(task)
            self.finished[task.number] = t
            tile = task.number // TILE_TASKS
            self.tile_finished[tile] = self.tile_finished.get(tile, 0) + 1
            if self.tile_finished[tile] == TILE_TASKS and self.stream == "mix":
                self.marker_due.append(task.slot)

    def next_sequence(self):
        self.sequence += 1
        return self.sequence

    def scheduler(self, t):
        while self.credit_returns and self.credit_returns[0] <= t:
            self.credit_returns.popleft()
            self.credits += 1
        for slot in self.in_flight:
            self.in_flight[slot] = [record for record in self.in_flight[slot] if record.written > t]
        self.attribute_writes = [write for write in self.attribute_writes if write.released > t]

        heads = {}
        for record in self.pool:
            if record.instruction.task not in heads:
                heads[record.instruction.task] = record

        # tile markers leave the pool without taking the issue cycle
        for record in list(heads.values()):
            if record.instruction.is_marker and self.marker_eligible(record, t):
                self.pool.remove(record)
                self.take_pick(record, t)
                del heads[record.instruction.task]
                start = max(t + 1, self.drain_end)
                self.drain_start[self.markers_taken] = start
                self.drain_end = start + DRAIN_ROW_CYCLES * 256
                self.markers_taken += 1

        if self.credits == 0:
            return
        candidates = [
            record
            for record in heads.values()
            if not record.instruction.is_marker and self.eligible(record, t)
        ]
        if not candidates:
            return
        record = min(candidates, key=lambda candidate: candidate.sequence)
        self.pool.remove(record)
        used = {other.index for other in self.in_flight[record.instruction.task]}
        record.index = min(set(range(IN_FLIGHT_PLACES)) - used)
        record.picked = t
        self.take_pick(record, t)
        self.in_flight[record.instruction.task].append(record)
        self.credits -= 1
        self.issue_queue.append(record)

    def take_pick(self, record, t):
        self.picked_now = 1
        self.last_pick[record.instruction.task] = t

    def head_ready(self, record, t):
        if record.accepted + ACCEPT_TO_PICK > t:
            return False
        return self.last_pick.get(record.instruction.task, -NEVER) + TASK_PICK_GAP <= t

    def marker_eligible(self, record, t):
        if not self.head_ready(record, t):
            return False
        for other in self.records:
            if other.sequence < record.sequence and other.instruction.output_row() is not None:
                if other.written > t:
                    return False
        return True

    def eligible(self, record, t):
        instruction = record.instruction
        if not self.head_ready(record, t):
            return False
        flights = self.in_flight[instruction.task]
        if len(flights) >= IN_FLIGHT_PLACES:
            return False
        sources = instruction.temporary_sources()
        destination = instruction.temporary_destination()
        row = instruction.output_row()

        # dependences within the task
        for flight in flights:
            other = flight.instruction
            if flight.written > t:
                written = other.temporary_destination()
                if written is not None and (written in sources or written == destination):
                    return False
                if row is not None and other.output_row() == row:
                    return False
            if flight.read > t and destination is not None:
                if destination in other.temporary_sources():
                    return False

        # attribute writes accepted before it
        rows = instruction.attribute_rows()
        if rows:
            for write in self.attribute_writes:
                if write.sequence < record.sequence and write.released > t and write.write.row in rows:
                    return False

        # drain of the tile before
        if row is not None and record.tile > 0:
            start = self.drain_start.get(record.tile - 1)
            if start is None or start + DRAIN_ROW_CYCLES * row >= t:
                return False
        return True

    def attribute_sender(self, t):
        if not self.attribute_path:
            return
        write = self.attribute_path[0]
        if write.send_from == NEVER and write.accepted < t and self.readers_done(write, t):
            write.send_from = t + 1
        if write.send_from <= t and self.aw_ready:
            self.attribute_path.popleft()
            write.released = t + 1
            write.arrived = t + 1
            self.aw_buffer.append(write)

    def readers_done(self, write, t):
        for record in self.pool:
            if record.sequence < write.sequence and write.write.row in record.instruction.attribute_rows():
                return False
        for slot_flights in self.in_flight.values():
            for record in slot_flights:
                if record.sequence < write.sequence and record.read > t:
                    if write.write.row in record.instruction.attribute_rows():
                        return False
        return True

    def slice(self, t):
        # issue queue to a free collector entry
        if self.issue_queue and len(self.collector) < self.entries:
            record = self.issue_queue[0]
            if record.picked + PICK_TO_ENTRY <= t:
                self.issue_queue.popleft()
                record.allocated = t
                record.grants = [(bank, NEVER) for bank in record.instruction.banks()]
                self.collector.append(record)
                self.credit_returns.append(t + CREDIT_TO_PICK)

        # bank pickers, oldest entry first
        for bank in range(ATTRIBUTE_BANK + 1):
            requests = [
                (record, position)
                for record in self.collector
                for position, (wanted, granted) in enumerate(record.grants)
                if wanted == bank and granted == NEVER
            ]
            if bank == ATTRIBUTE_BANK:
                write_waiting = bool(self.aw_buffer) and self.aw_buffer[0].arrived <= t
                if write_waiting and (not requests or self.attribute_bank_turn == "write"):
                    self.aw_buffer.popleft()
                    self.attribute_bank_turn = "read"
                    continue
                if requests and write_waiting:
                    self.attribute_bank_turn = "write"
            if not requests:
                continue
            record, position = min(requests, key=lambda request: (request[0].sequence, request[1]))
            record.grants[position] = (bank, t)

        # dispatch of the oldest complete entry
        ready = [
            record
            for record in self.collector
            if record.allocated + GRANT_TO_DISPATCH <= t
            and all(granted + GRANT_TO_DISPATCH <= t for _, granted in record.grants)
        ]
        if ready:
            record = min(ready, key=lambda entry: entry.sequence)
            self.collector.remove(record)
            record.read = t + 1 + REPORT_TO_PICK
            result = t + DISPATCH_TO_RESULT
            if record.instruction.output_row() is None:
                record.completed = result + RESULT_TO_CMP
                record.written = record.completed + REPORT_TO_PICK
            else:
                record.completed = result + RESULT_TO_OW
                write = record.completed + OUTPUT_WRITE
                if self.partial_output(record.instruction.mask):
                    write += 1
                record.written = write + OUTPUT_DONE_TO_PICK

    @staticmethod
    def partial_output(mask):
        # a slice whose lane mask is neither empty nor full needs a read-modify-write
        for slice_index in range(SLICES):
            nibble = (mask >> (4 * slice_index)) & 0xF
            if nibble not in (0, 0xF):
                return True
        return False

    def end_of_cycle(self, t):
        # dec_ready follows the registered occupancy, which counts a pick one cycle after it
        self.dec_ready = POOL_PLACES - self.occupancy >= 2
        self.occupancy += self.accepted_now - self.pick_registered
        self.pick_registered = self.picked_now
        self.attr_ready = len(self.attribute_path) < ATTRIBUTE_PLACES
        self.aw_ready = len(self.aw_buffer) < AW_PLACES
        busy = set()
        for record in self.pool:
            busy.add(record.instruction.task)
        for slot, flights in self.in_flight.items():
            if any(record.written > t for record in flights):
                busy.add(slot)
        self.idle = [slot not in busy for slot in range(TASK_SLOTS)]


def predict(entries=6, stream="mix", tasks=TASKS):
    return CycleModel(entries, stream, tasks).run()

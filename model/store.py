import zlib
from dataclasses import dataclass

from .instruction import (
    ATTRIBUTE,
    ATTRIBUTE_ROWS,
    LANES,
    OUTPUT,
    OUTPUT_ROWS,
    SLICES,
    TEMPORARY,
    TEMPORARY_REGISTERS,
    WORD,
    Instruction,
)


def workload_alu(operands, control):
    constant = (control >> 16) & WORD
    source0, source1, source2 = operands
    result = []
    for lane in range(LANES):
        result.append((source0[lane] + source1[lane] + (source2[lane] ^ constant)) & WORD)
    return result, control & 0xFFFF


@dataclass(frozen=True)
class AttributeWrite:
    row: int
    lanes: tuple


@dataclass(frozen=True)
class Delivery:
    instruction: Instruction
    operands: tuple
    result: tuple
    mask: int

    def slice_operands(self, slice_index):
        first = 4 * slice_index
        return tuple(tuple(lanes[first:first + 4]) for lanes in self.operands)


@dataclass(frozen=True)
class Beat:
    addr: int
    data: int
    last: bool


def acceptance_order(instructions, attribute_writes):
    # an instruction accepted in the same cycle as an attribute write comes before it
    keyed = []
    for position, (cycle, instruction) in enumerate(instructions):
        keyed.append(((cycle, 0, position), instruction))
    for position, (cycle, write) in enumerate(attribute_writes):
        keyed.append(((cycle, 1, position), write))
    keyed.sort(key=lambda item: item[0])
    return [item for _, item in keyed]


def tile_sum(beats):
    total = 0
    for beat in beats:
        for word in range(8):
            total += (beat.data >> (32 * word)) & WORD
    return total & WORD


def tile_crc(beats):
    crc = 0
    for beat in beats:
        crc = zlib.crc32(beat.data.to_bytes(32, "little"), crc)
    return crc


class RegisterStore:
    def __init__(self, fill=0, alu=workload_alu):
        self.temporaries = [[fill] * LANES for _ in range(TEMPORARY_REGISTERS)]
        self.attributes = [[fill] * LANES for _ in range(ATTRIBUTE_ROWS)]
        self.outputs = [[fill] * LANES for _ in range(OUTPUT_ROWS)]
        self.alu = alu
        self.deliveries = []
        self.tiles = []

    def write_attribute(self, row, lanes):
        self.attributes[row] = [value & WORD for value in lanes]

    def read(self, operand):
        if operand.file == TEMPORARY:
            return tuple(self.temporaries[operand.index])
        if operand.file == ATTRIBUTE:
            return tuple(self.attributes[operand.index & 0xFF])
        return (0,) * LANES

    def write(self, destination, data, mask):
        if destination.file == TEMPORARY:
            row = self.temporaries[destination.index]
        elif destination.file == OUTPUT:
            row = self.outputs[destination.index & 0xFF]
        else:
            return
        for lane in range(LANES):
            if (mask >> lane) & 1:
                row[lane] = data[lane] & WORD

    def accept(self, item):
        if isinstance(item, AttributeWrite):
            self.write_attribute(item.row, item.lanes)
            return None
        if item.is_marker:
            beats = self.drain()
            self.tiles.append(beats)
            return beats
        operands = tuple(self.read(source) for source in item.sources)
        result, mask = self.alu(operands, item.control)
        self.write(item.destination, result, mask)
        delivery = Delivery(item, operands, tuple(result), mask)
        self.deliveries.append(delivery)
        return delivery

    def run(self, stream):
        for item in stream:
            self.accept(item)
        return self.tiles

    def drain(self):
        beats = []
        for row in range(OUTPUT_ROWS):
            for beat in range(2):
                data = 0
                for slice_index in range(SLICES):
                    low = self.outputs[row][4 * slice_index + 2 * beat]
                    high = self.outputs[row][4 * slice_index + 2 * beat + 1]
                    data |= (low | (high << 32)) << (64 * slice_index)
                last = row == OUTPUT_ROWS - 1 and beat == 1
                beats.append(Beat((row << 1) | beat, data, last))
        return beats

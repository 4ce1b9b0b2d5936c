from .instruction import (
    NO_OPERAND,
    WORD,
    Instruction,
    attribute,
    control,
    marker,
    output,
    temporary,
)
from .store import AttributeWrite

TASKS = 128
TILE_TASKS = 64
LIVE_TASKS = 8
TASK_REGISTERS = 32
PROGRAM_LENGTH = 24
FULL_MASK = 0xFFFF


def local(slot, register):
    return temporary(TASK_REGISTERS * slot + register)


def task_program(number, slot):
    block = 8 * (number % 8)
    position = number % TILE_TASKS
    dependent = number % 8 == 7
    program = []

    # interpolation
    for i in range(4):
        sources = (attribute(block + i), attribute(block + i + 4), NO_OPERAND)
        program.append(Instruction(slot, local(slot, i), sources, control(FULL_MASK, 0x100 * number + i)))

    # arithmetic
    for k in range(4, 20):
        first = k - 1 if dependent else k - 2
        sources = (local(slot, first), local(slot, k - 3), local(slot, k - 4))
        mask = 0x5A5A if k in (7, 15) else FULL_MASK
        program.append(Instruction(slot, local(slot, k), sources, control(mask, 0x1000 * number + k)))

    # output
    for j in range(4):
        sources = (local(slot, 16 + j), local(slot, 19 - j), NO_OPERAND)
        mask = 0x0FF0 if j == 3 else FULL_MASK
        destination = output(4 * position + j)
        program.append(Instruction(slot, destination, sources, control(mask, 0x10000 * number + j)))

    return program


def free_program(number, slot):
    # three sources in three banks, results to a fourth bank that no instruction reads
    program = []
    sources = (local(slot, 0), local(slot, 1), local(slot, 2))
    for step in range(PROGRAM_LENGTH):
        destination = local(slot, 3 + 4 * (step % 8))
        program.append(Instruction(slot, destination, sources, control(FULL_MASK, 0x1000 * number + step)))
    return program


def attribute_lanes(row, number=None):
    if number is None:
        base = 0xA000_0000
    else:
        base = 0xB000_0000 + 0x10000 * number
    return tuple((base + 0x100 * row + lane) & WORD for lane in range(16))


def initial_attributes():
    return [AttributeWrite(row, attribute_lanes(row)) for row in range(64)]


def block_rewrite(number):
    block = 8 * (number % 8)
    return [AttributeWrite(row, attribute_lanes(row, number)) for row in range(block, block + 8)]


def bench_prologue():
    # the workload run clears every temporary and output row first, so lanes that the mix never writes are zero
    stream = []
    for register in range(512):
        slot = register // TASK_REGISTERS
        stream.append(Instruction(slot, temporary(register), control=control(FULL_MASK, 0)))
    for row in range(256):
        stream.append(Instruction(row % 16, output(row), control=control(FULL_MASK, 0)))
    stream.append(marker(0))
    return stream


def sequential_stream(tasks=TASKS):
    stream = list(initial_attributes())
    for number in range(tasks):
        if number >= LIVE_TASKS:
            stream.extend(block_rewrite(number))
        slot = number % LIVE_TASKS
        stream.extend(task_program(number, slot))
        if number % TILE_TASKS == TILE_TASKS - 1:
            stream.append(marker(slot))
    return stream

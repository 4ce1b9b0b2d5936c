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


def free_stream(count=512):
    # the last part of the conflicts run: two sources in one pair of banks, no register read that is written
    stream = []
    for i in range(count):
        slot = i % 16
        pair = 2 * ((i // 16) % 2)
        sources = (local(slot, pair), local(slot, pair + 1), NO_OPERAND)
        destination = local(slot, 16 + (i // 16) % 16)
        stream.append(Instruction(slot, destination, sources, control(FULL_MASK, 0x888 + (i << 12))))
    return stream


def attribute_lanes(row, number=None, base=0xA000_0000):
    if number is not None:
        base = 0xB000_0000 + 0x10000 * number
    return tuple((base + 0x100 * row + lane) & WORD for lane in range(16))


def initial_attributes():
    return [AttributeWrite(row, attribute_lanes(row)) for row in range(64)]


def block_rewrite(number):
    block = 8 * (number % 8)
    return [AttributeWrite(row, attribute_lanes(row, number)) for row in range(block, block + 8)]


def bench_prologue():
    # the workload run fills every store first, so lanes that the mix never writes are known
    stream = [AttributeWrite(row, attribute_lanes(row, base=0xC000_0000)) for row in range(256)]
    for register in range(512):
        slot = register // TASK_REGISTERS
        sources = (attribute(register % 256), NO_OPERAND, NO_OPERAND)
        constant = 0x5000_0000 + 0x11 * register
        stream.append(Instruction(slot, temporary(register), sources, control(FULL_MASK, constant)))
    for row in range(256):
        slot = row % 16
        sources = (attribute(row), local(slot, row // 16), NO_OPERAND)
        stream.append(Instruction(slot, output(row), sources, control(FULL_MASK, 0x6000_0000 + row)))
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

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.instruction import NO_OPERAND, Instruction, attribute, control, marker, output, temporary  # noqa: E402
from model.schedule import predict  # noqa: E402
from model.store import AttributeWrite, RegisterStore, acceptance_order, tile_sum  # noqa: E402
from model.workload import sequential_stream  # noqa: E402

ROW_VALUES = tuple(0x1000 + lane for lane in range(16))
NEW_VALUES = tuple(0x2000 + lane for lane in range(16))


def copy(destination, source, mask=0xFFFF, task=0):
    return Instruction(task, destination, (source, NO_OPERAND, NO_OPERAND), control(mask, 0))


def test_write_through_order():
    store = RegisterStore()
    store.write_attribute(1, ROW_VALUES)
    before = store.accept(copy(temporary(9), temporary(5)))
    store.accept(copy(temporary(5), attribute(1), mask=0x00FF))
    after = store.accept(copy(temporary(10), temporary(5)))

    assert before.operands[0] == (0,) * 16
    assert after.operands[0] == ROW_VALUES[:8] + (0,) * 8


def test_same_cycle_attribute_rule():
    store = RegisterStore()
    store.write_attribute(3, ROW_VALUES)
    same_cycle = copy(temporary(0), attribute(3))
    next_cycle = copy(temporary(1), attribute(3))
    stream = acceptance_order([(10, same_cycle), (11, next_cycle)], [(10, AttributeWrite(3, NEW_VALUES))])
    store.run(stream)

    assert store.deliveries[0].operands[0] == ROW_VALUES
    assert store.deliveries[1].operands[0] == NEW_VALUES


def test_partial_mask_output():
    store = RegisterStore()
    store.write_attribute(0, ROW_VALUES)
    store.write_attribute(1, NEW_VALUES)
    store.accept(copy(output(7), attribute(0)))
    store.accept(copy(output(7), attribute(1), mask=0x0FF0))
    store.accept(copy(output(8), attribute(1), mask=0x0000))

    assert store.outputs[7] == list(ROW_VALUES[:4] + NEW_VALUES[4:12] + ROW_VALUES[12:])
    assert store.outputs[8] == [0] * 16
    assert store.deliveries[1].slice_operands(1)[0] == NEW_VALUES[4:8]


def test_drain_format():
    store = RegisterStore()
    for row in range(256):
        store.outputs[row] = [(row << 8) | lane for lane in range(16)]
    beats = store.accept(marker(0))

    assert len(beats) == 512
    assert [beat.addr for beat in beats] == list(range(512))
    assert [beat.last for beat in beats] == [False] * 511 + [True]
    for beat in (beats[0], beats[1], beats[2 * 37 + 1]):
        row, half = beat.addr >> 1, beat.addr & 1
        words = [(beat.data >> (32 * word)) & 0xFFFF_FFFF for word in range(8)]
        expected = []
        for slice_index in range(4):
            expected += [(row << 8) | (4 * slice_index + 2 * half), (row << 8) | (4 * slice_index + 2 * half + 1)]
        assert words == expected


def test_workload_checksums_do_not_depend_on_interleaving():
    timed = RegisterStore()
    timed.run(predict(6).acceptance_stream())
    ordered = RegisterStore()
    ordered.run(sequential_stream())

    assert len(timed.tiles) == 2
    assert [tile_sum(beats) for beats in timed.tiles] == [tile_sum(beats) for beats in ordered.tiles]

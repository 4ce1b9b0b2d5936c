from .schedule import predict
from .store import RegisterStore, tile_crc, tile_sum
from .workload import bench_prologue

CASES = [(4, "mix"), (6, "mix"), (8, "mix"), (6, "free")]
STREAM_NAMES = {"mix": "eight-task mix", "free": "conflict-free"}


def predictions():
    return [predict(entries, stream) for entries, stream in CASES]


def main():
    results = predictions()
    print(f"{'entries':>7}  {'stream':<15} {'instructions':>12} {'cycles':>7} {'stalls':>7} {'IPC':>6}")
    for result in results:
        name = STREAM_NAMES[result.stream]
        row = f"{result.entries:>7}  {name:<15} {result.instructions:>12} {result.cycles:>7}"
        print(f"{row} {result.decoder_stalls:>7} {result.ipc:>6.3f}")

    # drained tiles of the workload run, in the acceptance order of the 6-entry prediction
    store = RegisterStore()
    store.run(bench_prologue())
    store.run(results[1].acceptance_stream())
    print()
    for number, beats in enumerate(store.tiles):
        name = "prologue" if number == 0 else "mix     "
        print(f"tile {number}  {name}  beats {len(beats)}  sum 0x{tile_sum(beats):08x}  crc32 0x{tile_crc(beats):08x}")


if __name__ == "__main__":
    main()

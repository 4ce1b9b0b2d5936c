#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.schedule import predict  # noqa: E402
from model.store import RegisterStore, tile_sum  # noqa: E402
from model.workload import bench_prologue  # noqa: E402

BUILD = ROOT / "build" / "model" / "ipc_sweep"
DESIGN = ROOT / "designs" / "register_store.json"
BENCH = "tb/register_store_tb.sv"
BENCH_TOP = "register_store_tb"
SLICE = "rtl/slice/store_slice.sv"
RECORD = ROOT / "runs" / "ipc_sweep.rst"
PERIOD_NS = 0.938
ENTRIES = (4, 6, 8)
WORKLOAD = "+test=workload"
FREE_RUN = "+test=conflicts"
FREE_FIGURE = "ipc_independent"
# behavioural stand-ins for the kit cells that the RTL instantiates, because the kit's own models
# rest on primitives and timing checks that verilator does not simulate
KIT_CELLS = {
    "ICGx1_ASAP7_75t_R": """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latched;
  always_latch begin
    if (!CLK) begin
      open_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & open_latched;
endmodule
""",
    "INVx1_ASAP7_75t_R": """module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule
""",
    "AO22x2_ASAP7_75t_R": """module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
""",
    "DFFHQNx1_ASAP7_75t_L": """module DFFHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) begin
    QN <= ~D;
  end
endmodule
""",
}
ENTRIES_DEFAULT = re.compile(r"(parameter\s+(?:int\s+(?:unsigned\s+)?)?COLLECTOR_ENTRIES\s*=\s*)(\d+)")
FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(\S+)")


def sources():
    if DESIGN.exists():
        design = json.loads(DESIGN.read_text())
        bench = design["bench"]
        files = list(design["files"]) + [name for name in bench["files"] if name not in design["files"]]
        include = list(design.get("inc") or []) + list(bench.get("inc") or [])

        # the sign-off tool brings the macro models itself, so they are added here
        models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.v"))
        files += [name for name in models if name not in files]
        return files, include, bench.get("top", BENCH_TOP), bench.get("timescale", "1ns/1ps")

    # without a design description: packages first, then the RTL, the macro models and the bench
    files = []
    for folder in ("rtl/lib", "rtl/slice", "rtl/top", "tb/models"):
        files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))
        files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.v"))
    files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*_pkg.sv"))
    files.sort(key=lambda name: not (ROOT / name).read_text().lstrip().startswith("package"))
    files.append(BENCH)
    return files, [], BENCH_TOP, "1ns/1ps"


def free_run(source):
    # the conflicts run ends with a conflict-free stream and prints its own figure
    if f"FIGURE {FREE_FIGURE}" in (source / BENCH).read_text():
        return FREE_RUN
    return None


def snapshot(files):
    # every build of the sweep reads one copy of the sources, taken while others may be editing them
    source = BUILD / "source"
    if source.exists():
        shutil.rmtree(source)
    digest = hashlib.sha256()
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
        digest.update(name.encode() + b"\0" + target.read_bytes())
    return source, digest.hexdigest()


def prepare(entries, files, source, digest):
    folder = BUILD / f"entries_{entries}"
    stamp = f"{digest} {entries}\n"
    binary = folder / "obj" / BENCH_TOP
    if (folder / "stamp").exists() and (folder / "stamp").read_text() == stamp and binary.exists():
        return folder, False
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source / "rtl", folder / "rtl")

    # the bench takes no parameter override, so the default is set in the copy
    slice_file = folder / SLICE
    text = slice_file.read_text()
    text, count = ENTRIES_DEFAULT.subn(lambda match: match.group(1) + str(entries), text)
    if count != 1:
        raise RuntimeError(f"{SLICE}: {count} defaults of COLLECTOR_ENTRIES found, expected one")
    slice_file.write_text(text)

    for name in files:
        if name.startswith("rtl/") and name != SLICE:
            if re.search(r"\.COLLECTOR_ENTRIES\s*\(", (source / name).read_text()):
                raise RuntimeError(f"{name} overrides COLLECTOR_ENTRIES, so the default would not reach the bench")
    (folder / "stamp").write_text(stamp)
    return folder, True


def build(folder, source, files, include, top, timescale):
    paths = [str(folder / name) if name.startswith("rtl/") else str(source / name) for name in files]
    text = "\n".join(Path(path).read_text() for path in paths)
    for cell, model in KIT_CELLS.items():
        if re.search(rf"\b{cell}\b", text) and not re.search(rf"^\s*module\s+{cell}\b", text, re.MULTILINE):
            stand_in = folder / "cells" / f"{cell}.sv"
            stand_in.parent.mkdir(exist_ok=True)
            stand_in.write_text(model)
            paths.insert(0, str(stand_in))
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", top,
        "--Mdir", str(folder / "obj"),
        "-o", top,
    ]
    if timescale:
        command += ["--timescale", timescale]
    for directory in include:
        command.append(f"-I{ROOT / directory}")
    command += paths
    log = folder / "build.log"
    with log.open("w") as handle:
        completed = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if completed.returncode != 0:
        (folder / "stamp").unlink()
    return completed.returncode == 0, log


def simulate(folder, top, plusargs, name):
    command = [str(folder / "obj" / top)] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    log = folder / f"{name}.log"
    try:
        completed = subprocess.run(
            command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900
        )
        output = completed.stdout
        code = completed.returncode
    except subprocess.TimeoutExpired:
        output = "time-out after 900 s\n"
        code = None
    log.write_text(output)
    # verilator closes the log with its own report lines, which begin with a dash
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    checksums = [line.strip() for line in lines if re.search(r"checksum|crc|sum\b", line, re.IGNORECASE)]
    passed = code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    return {"passed": passed, "figures": figures, "checksums": checksums, "log": log, "code": code}


def expected_checksums():
    store = RegisterStore()
    store.run(bench_prologue())
    store.run(predict(6).acceptance_stream())
    return [tile_sum(beats) for beats in store.tiles]


def compare_checksums(lines, expected):
    printed = []
    for line in lines:
        printed += [int(value, 16) for value in re.findall(r"\b(?:0x)?([0-9a-fA-F]{8})\b", line)]
    if not printed:
        return None, "the run printed no tile checksum to compare with the model"
    if printed in (expected, expected[1:]):
        return True, "the tile checksums match the model"
    shown = ", ".join(f"0x{value:08x}" for value in printed)
    return False, f"the tile checksums ({shown}) differ from the model"


def revision():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    commit = head.stdout.strip() if head.returncode == 0 else "none (no commit yet)"
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if status.stdout.strip():
        commit += ", with uncommitted changes"
    return commit


def write_record(rows, notes, digest):
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "Throughput sweep of the collector entries",
        "=========================================",
        "",
        f"Written by tests/ipc_sweep.py on {date}, commit {revision()}, sources {digest[:12]}.",
        "",
        "The top testbench was built with Verilator for each collector count, with the default of",
        "``COLLECTOR_ENTRIES`` set in a copy of the RTL. The workload run measures the eight-task mix, and",
        "the conflicts run ends with the conflict-free stream. The model column is the prediction of the",
        "cycle model (``python3 -m model``).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - collector entries",
        "     - stream",
        "     - bench run",
        "     - measured IPC",
        "     - model IPC",
        "     - result",
    ]
    for row in rows:
        lines += [
            f"   * - {row['entries']}",
            f"     - {row['stream']}",
            f"     - ``{row['plusargs']}``" if row["plusargs"] else "     - none",
            f"     - {row['measured']}",
            f"     - {row['model']:.3f}",
            f"     - {row['result']}",
        ]
    if notes:
        lines.append("")
        for note in notes:
            lines.append(note)
            lines.append("")
    RECORD.write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-record", action="store_true", help="print the table without writing the record")
    arguments = parser.parse_args()

    files, include, top, timescale = sources()
    missing = [name for name in files if not (ROOT / name).exists()]
    if missing:
        print("missing sources: " + ", ".join(missing))
        return 1

    rows = []
    notes = []
    failed = False
    checksums = expected_checksums()
    comparisons = {}
    source, digest = snapshot(files)
    free = free_run(source)
    for entries in ENTRIES:
        folder, fresh = prepare(entries, files, source, digest)
        log = folder / "build.log"
        built = True
        if fresh:
            built, log = build(folder, source, files, include, top, timescale)
        runs = [("eight-task mix", "mix", WORKLOAD, "ipc"), ("conflict-free", "free", free, FREE_FIGURE)]
        for stream, kind, plusargs, figure in runs:
            model = predict(entries, kind).ipc
            row = {"entries": entries, "stream": stream, "plusargs": plusargs, "model": model}
            if not built:
                row.update(measured="n/a", result="build failed")
                notes.append(f"The build for {entries} entries failed, see {log.relative_to(ROOT)}.")
                failed = True
            elif plusargs is None:
                row.update(measured="n/a", result="no run in the bench")
                notes.append("The testbench offers no conflict-free run, so that figure was not measured.")
                failed = True
            else:
                outcome = simulate(folder, top, plusargs, kind)
                measured = outcome["figures"].get(figure)
                row["measured"] = measured if measured else "not printed"
                row["result"] = "BENCH PASS" if outcome["passed"] else "failed"
                failed = failed or not outcome["passed"] or measured is None
                if not outcome["passed"]:
                    notes.append(f"The {stream} run at {entries} entries failed, see {outcome['log'].relative_to(ROOT)}.")
                if kind == "mix":
                    matched, comparison = compare_checksums(outcome["checksums"], checksums)
                    failed = failed or matched is False
                    comparisons.setdefault(comparison, []).append(str(entries))
                    print(f"entries {entries}: {comparison}")
            rows.append(row)
            print(f"entries {entries}  {stream:<15} measured {row['measured']:<12} model {model:.3f}  {row['result']}")
    for comparison, counts in comparisons.items():
        listed = counts[0] if len(counts) == 1 else ", ".join(counts[:-1]) + " and " + counts[-1]
        notes.append(f"At {listed} entries {comparison}.")
    if not arguments.no_record:
        write_record(rows, notes, digest)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

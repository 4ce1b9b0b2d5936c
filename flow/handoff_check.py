import argparse
import os
import re
import subprocess
import sys

import klayout.db

TOP = "register_store"
SLICE = "store_slice"
MODES = ("func", "shift", "capture")
CORNERS = ("ss", "tt", "ff")

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("--report", required=True)
args = parser.parse_args()

work = os.path.join(args.handoff, "check")
lines = []
failures = []


def note(text):
    lines.append(text)
    print(text, flush=True)


def judge(passed, text):
    note(("pass: " if passed else "FAIL: ") + text)
    if not passed:
        failures.append(text)


def run(tool, name, **env):
    log = os.path.join(work, f"{name}.log")
    result = os.path.join(work, f"{name}.txt")
    command = {"openroad": ["openroad", "-no_init", "-exit", "-threads", args.threads],
               "sta": ["sta", "-no_init", "-no_splash", "-exit", "-threads", args.threads]}[tool]
    with open(log, "w") as file:
        try:
            status = subprocess.run(command + ["flow/handoff_check.tcl"], stdout=file, stderr=subprocess.STDOUT,
                                    env={**os.environ, **env, "HANDOFF_DIR": args.handoff, "RESULT": result},
                                    timeout=3600).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{name} timed out, see {log}")
    if status:
        raise RuntimeError(f"{name} exited with {status}, see {log}")
    with open(log) as file:
        text = file.read()
    with open(result) as file:
        figures = {line.split()[0]: line.split()[1:] for line in file if line.strip()}
    return text, figures


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def warnings_between(text, step):
    begin = f"check: {step} begins"
    end = f"check: {step} ends"
    if begin not in text or end not in text:
        raise RuntimeError(f"the log lacks '{begin}' or '{end}'")
    part = text[text.index(begin):text.index(end)]
    return [line for line in part.splitlines() if re.search(r"warning|error", line, re.I)]


def port_bits(netlist):
    # The module header of write_verilog: one input or output declaration a line, before the first wire.
    ports = []
    with open(netlist) as file:
        inside = False
        for line in file:
            if line.startswith(f"module {TOP} "):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
                if match:
                    direction, high, low, name = match.groups()
                    ports.append((direction, name, int(high) if high else None, int(low) if low else None))
                elif re.match(r"\s*(wire|\w+ \S+ \()", line):
                    break
    return ports


def write_wrapper(ports, path):
    with open(path, "w") as file:
        file.write("module cluster_wrapper (" + ", ".join(name for _, name, _, _ in ports) + ");\n")
        for direction, name, high, low in ports:
            width = f" [{high}:{low}]" if high is not None else ""
            file.write(f"  {direction}{width} {name};\n")
        file.write(f"  {TOP} u_cluster (\n")
        file.write(",\n".join(f"    .{name}({name})" for _, name, _, _ in ports) + "\n  );\nendmodule\n")


def summary_slacks(level, mode):
    with open(os.path.join(args.handoff, level, "timing", f"{mode}_summary.txt")) as file:
        for line in file:
            fields = line.split()
            if fields[1] == "ss":
                return float(fields[3]), float(fields[7])
    raise RuntimeError(f"no SS line in the {level} {mode} summary")


def sdc_lines(path):
    # A session with two corners writes each library cell's derate once for each corner.
    with open(path) as file:
        return sorted({line.rstrip() for line in file if not line.startswith("#")})


def check_gds(level, size):
    layout = klayout.db.Layout()
    layout.read(os.path.join(args.handoff, level, f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    found = ", ".join(tops[:4]) + (" and more" if len(tops) > 4 else "")
    judge(tops == [level], f"{level} GDS has the one top cell {level} (found {found})")
    top = layout.cell(level)
    box = top.dbbox()
    judge(box.left >= -0.001 and box.bottom >= -0.001 and box.right <= size[0] + 0.001 and box.top <= size[1] + 0.001,
          f"{level} GDS extent {box.width():.3f} x {box.height():.3f} um lies within the LEF's "
          f"{size[0]:.3f} x {size[1]:.3f} um")
    children = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    if level == TOP:
        slice_cell = layout.cell(SLICE)
        placed = children.get(SLICE, 0)
        inner = sum(instance.size() for instance in slice_cell.each_inst()) if slice_cell else 0
        judge(placed == 4 and inner > 1000,
              f"{level} GDS places {placed} {SLICE} cells, each holding {inner} cell and via instances")
        judge(children.get("fakeram_256x128", 0) == 4,
              f"{level} GDS places {children.get('fakeram_256x128', 0)} fakeram_256x128 cells at its top")
    else:
        judge(children.get("fakeregfile_128x64", 0) == 8 and children.get("fakeram_256x128", 0) == 1,
              f"{level} GDS places {children.get('fakeregfile_128x64', 0)} fakeregfile_128x64 and "
              f"{children.get('fakeram_256x128', 0)} fakeram_256x128 cells")


def main():
    os.makedirs(work, exist_ok=True)
    note(f"hand-off views in {args.handoff}, read as a chip's integration would read them")
    try:
        ports = port_bits(os.path.join(args.handoff, TOP, f"{TOP}.v"))
        bits = sum(1 if high is None else abs(high - low) + 1 for _, _, high, low in ports)
        judge(bits > 0, f"{TOP} netlist declares {len(ports)} ports, {bits} bits")
        wrapper = os.path.join(work, "cluster_wrapper.v")
        write_wrapper(ports, wrapper)

        text, figures = run("openroad", "abstract", STEP="abstract", WRAPPER=wrapper)
        found = warnings_between(text, "link")
        judge(not found, "OpenROAD links the wrapper on the top's LEF and SS Liberty with "
              f"{count(len(found), 'warning')}" + "".join(f"\n  {line}" for line in found[:5]))
        pins = int(figures["lef_signal_pins"][0])
        connected = int(figures["wrapper_connections"][0])
        judge(pins == bits and connected == bits,
              f"the LEF has {pins} signal pins and the wrapper connects {connected}, for {bits} port bits")
        size = [float(value) for value in figures["lef_size_um"]]

        slacks = {}
        for corner in CORNERS:
            text, figures = run("sta", f"liberty_{corner}", STEP="liberty", CORNER=corner, WRAPPER=wrapper)
            found = warnings_between(text, "link")
            judge(not found, f"OpenSTA links the wrapper on the top's {corner.upper()} Liberty with "
                  f"{count(len(found), 'warning')}" + "".join(f"\n  {line}" for line in found[:5]))
            inputs = figures["input_setup_slack_ps"]
            outputs = figures["output_setup_slack_ps"]
            has_paths = inputs[0] != "none" and outputs[0] != "none"
            judge(has_paths, f"{corner.upper()} view times the wrapper's data ports at 938 ps with no outside delay: "
                  f"input setup slack {inputs[0]} ps ({' '.join(inputs[1:])}), output {outputs[0]} ps "
                  f"({' '.join(outputs[1:])})")
            if has_paths:
                slacks[corner] = float(figures["output_setup_slack_ps"][0])
        if len(slacks) == 3:
            judge(slacks["ss"] < slacks["tt"] < slacks["ff"],
                  "clock-to-output is longest at SS and shortest at FF (output slack "
                  + ", ".join(f"{corner.upper()} {slack:.1f} ps" for corner, slack in slacks.items()) + ")")

        for level in (SLICE, TOP):
            for mode in MODES:
                name = f"sdc_{level}_{mode}"
                text, figures = run("sta", name, STEP="sdc", LEVEL=level, MODE=mode)
                found = warnings_between(text, "read_sdc")
                judge(not found, f"{level}_{mode}.sdc reads on the netlist with {count(len(found), 'warning')}"
                      + "".join(f"\n  {line}" for line in found[:5]))
                written = os.path.join(args.handoff, level, f"{level}_{mode}.sdc")
                again = os.path.join(work, f"{name}.txt.sdc")
                judge(sdc_lines(written) == sdc_lines(again),
                      f"{level}_{mode}.sdc, read and written again, comes back with the same commands")
                setup, hold = summary_slacks(level, mode)
                read_setup = float(figures["setup_wns_ps"][0])
                read_hold = float(figures["hold_wns_ps"][0])
                judge(abs(read_setup - setup) <= 0.5 and abs(read_hold - hold) <= 0.5,
                      f"{level} {mode} at SS on the netlist and SPEF: setup {read_setup:.1f} ps, hold "
                      f"{read_hold:.1f} ps; the hand-off's reports give {setup:.1f} and {hold:.1f}")

        with open(os.path.join(args.handoff, SLICE, f"{SLICE}.lef")) as file:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read())
        check_gds(SLICE, (float(match.group(1)), float(match.group(2))))
        check_gds(TOP, size)
    except (RuntimeError, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        judge(False, f"could not run: {error}")
    note(f"handoff_check {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if failures else 0


sys.exit(main())

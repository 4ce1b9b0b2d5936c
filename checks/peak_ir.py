import argparse
import csv
import os
import re
import subprocess
import sys

SUPPLY = 0.7
PEAK_FACTOR = 1.25
PARTITION = "store_slice"
TOP = "register_store"
CORE_PERIOD_NS = 0.938
SHIFT_PERIOD_NS = 10.0
FULL_ACCESS_W = {"fakeregfile_128x64": 1.6e-3, "fakeram_256x128": 2.4e-3}
ACTIVITY = {"func": 0.5, "shift": 1.0}
OPENROAD = ["openroad", "-no_init", "-exit", "-threads", "4"]

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--slice-share", type=float, required=True)
parser.add_argument("--top-share", type=float, required=True)
parser.add_argument("--bump-pitch", type=float, required=True)
parser.add_argument("--bump-pad", type=float, required=True)
parser.add_argument("--slice-views", default="")
parser.add_argument("--work", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []


def note(text):
    lines.append(text)
    print(text, flush=True)


def run(script, log, timeout, **env):
    with open(log, "w") as file:
        try:
            result = subprocess.run(OPENROAD + [script], env={**os.environ, **env}, stdout=file,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{script} timed out after {timeout} s, see {log}")
    if result.returncode:
        raise RuntimeError(f"{script} exited with {result.returncode}, see {log}")


def peak_loads(mode, cells, loads, slice_peaks):
    # Macros take the specification's full-access figures in place of the kit's Liberty, which gives a
    # fakeregfile_128x64 over 5 mW. In shift their enables are held off and only their clocks run, so the figure
    # is scaled to the 100 MHz shift clock. Slices take their own peak.
    scale = 1.0 if mode == "func" else CORE_PERIOD_NS / SHIFT_PERIOD_NS
    groups = {"cells": 0.0, "macros": 0.0, "slices": 0.0}
    liberty_macros = 0.0
    with open(cells) as source, open(loads, "w") as target:
        for line in source:
            name, master, power = line.split()
            power = float(power)
            if master in FULL_ACCESS_W:
                liberty_macros += power
                power = FULL_ACCESS_W[master] * scale
                groups["macros"] += power
            elif master == PARTITION:
                if mode not in slice_peaks:
                    raise RuntimeError(f"{name} needs the slice's {mode} peak, which this run did not give")
                power = slice_peaks[mode]
                groups["slices"] += power
            else:
                groups["cells"] += power
            if power > 0:
                target.write(f"{{{name}}} {PEAK_FACTOR * power:.6e}\n")
    if not groups["cells"]:
        raise RuntimeError(f"no cell power in {cells}")
    return groups, liberty_macros


def worst_drops(log, voltages, analysed):
    with open(log) as file:
        text = file.read()
    totals = dict(re.findall(r"Net\s+: (\w+)\n.*?Total power\s+: ([\d.e+-]+) W", text, re.S))
    results = {}
    for net in ("VDD", "VSS"):
        if net not in totals:
            raise RuntimeError(f"no IR report for {net} in {log}")
        # psm leaves out an instance whose supply pin is on no grid, so the totals must agree to the three
        # digits that psm prints.
        total = float(totals[net])
        if abs(total - analysed) > 0.01 * analysed:
            raise RuntimeError(f"the {net} grid carries {1e3 * total:.2f} mW of the {1e3 * analysed:.2f} mW set, "
                               f"so some instances are not on {net}, see {log}")
        worst = None
        with open(f"{voltages}_{net}.csv") as file:
            for row in csv.DictReader(file):
                voltage = float(row["Voltage"])
                drop = SUPPLY - voltage if net == "VDD" else voltage
                if worst is None or drop > worst[0]:
                    worst = (drop, float(row["X location"]), float(row["Y location"]))
        if worst is None:
            raise RuntimeError(f"no instance voltages in {voltages}_{net}.csv")
        results[net] = worst
    return results


def analyse(level, database, share, slice_peaks, rows):
    if not os.path.exists(database):
        raise RuntimeError(f"{level}: no database {database}")
    spef = database[:-4] + ".spef"
    spef = spef if os.path.exists(spef) else ""
    bumps = level == TOP
    if bumps:
        views = args.slice_views or "the folder that the top's settings name"
        sources = (f"bumps at {args.bump_pitch:g} um over the die, VDD and VSS in a checkerboard, each a "
                   f"{args.bump_pad:g} um pad area on M9. Each slice draws its own peak through its M6 pins, taken as "
                   f"joined, because the drop inside it is the slice's share. The slices are linked by their views "
                   f"in {views}")
    else:
        sources = "its VDD and VSS block pins (M6 straps)"
    note(f"{level}: {database}, parasitics {spef or 'estimated from placement'}, fed at {sources}")
    stem = os.path.join(args.work, level)
    peaks = {}
    for mode in ("func", "shift"):
        cells = f"{stem}_{mode}_cells.txt"
        loads = f"{stem}_{mode}_loads.txt"
        run("checks/peak_ir_power.tcl", f"{stem}_{mode}_power.log", 1800, LEVEL=level, MODE=mode,
            DATABASE=database, SPEF=spef, ACTIVITY=str(ACTIVITY[mode]), OUTPUT=cells, SLICE_VIEWS=args.slice_views)
        groups, liberty_macros = peak_loads(mode, cells, loads, slice_peaks)
        peaks[mode] = sum(groups.values())
        analysed = PEAK_FACTOR * peaks[mode]
        log = f"{stem}_{mode}_grid.log"
        run("checks/peak_ir_grid.tcl", log, 3600, DATABASE=database, SUPPLY=str(SUPPLY), LOADS=loads,
            VOLTAGES=f"{stem}_{mode}", BUMP_PITCH=str(args.bump_pitch) if bumps else "", BUMP_PAD=str(args.bump_pad))
        parts = ", ".join(f"{name} {1e3 * value:.2f} mW" for name, value in groups.items() if value)
        note(f"{level} {mode} peak {1e3 * peaks[mode]:.2f} mW: {parts} "
             f"(the Liberty's macro power, {1e3 * liberty_macros:.2f} mW, replaced)")
        if bumps and mode == "func":
            with open(log) as file:
                match = re.search(r"^bumps (\d+) x (\d+)$", file.read(), re.M)
            if not match:
                raise RuntimeError(f"no bump array in {log}")
            note(f"{level} bumps: {match.group(1)} x {match.group(2)}")
        for net, (drop, x, y) in worst_drops(log, f"{stem}_{mode}", analysed).items():
            rows.append((level, mode, net, peaks[mode], analysed, drop, share, x, y))
    return peaks


def main():
    os.makedirs(args.work, exist_ok=True)
    for name in os.listdir(args.work):
        os.remove(os.path.join(args.work, name))
    note("peak static IR drop at 1.25 times each peak, OpenROAD psm, power from the TT Liberty (0.7 V, 25 C)")
    note("resistance: metals from the kit's extraction rules at minimum width, vias from the platform's setRC.tcl")
    note("func: clk at 938 ps. Clock nets make 2 transitions a period with every clock gate open, and every other "
         "net 0.5, because with every slice issuing every cycle each register loads independent data every cycle. "
         "Every macro is at full access (fakeregfile_128x64 1.6 mW, fakeram_256x128 2.4 mW), the output store too.")
    note("shift: scan clocks at 10 ns. Every net makes 1.0 transition a period, because every flop toggles each "
         "shift cycle and a net without glitches changes at most once a cycle. Macro enables are held off and only "
         "their clocks run, so each macro is taken at its full-access figure scaled to 100 MHz.")
    note(f"limits: the specification's shares of the {SUPPLY} V supply, {args.slice_share:g}% "
         f"({10 * args.slice_share * SUPPLY:.2f} mV) for the slice's grid and {args.top_share:g}% "
         f"({10 * args.top_share * SUPPLY:.2f} mV) for the top's")
    rows = []
    failed = False
    try:
        slice_peaks = analyse(PARTITION, args.slice, args.slice_share, {}, rows)
        analyse(TOP, args.top, args.top_share, slice_peaks, rows)
    except (RuntimeError, OSError, ValueError) as error:
        note(f"could not run: {error}")
        failed = True
    note(f"{'level':15} {'mode':6} {'rail':4} {'peak_mw':>8} {'x1.25_mw':>9} {'drop_mv':>8} {'drop_pct':>9} "
         f"{'limit_pct':>9}  worst_at_um")
    for level, mode, net, peak, analysed, drop, share, x, y in rows:
        percent = 100 * drop / SUPPLY
        verdict = "pass" if percent <= share else "FAIL"
        failed |= verdict == "FAIL"
        note(f"{level:15} {mode:6} {net:4} {1e3 * peak:8.2f} {1e3 * analysed:9.2f} {1e3 * drop:8.2f} "
             f"{percent:9.2f} {share:9.2f}  {x:.1f} {y:.1f}  {verdict}")
    note(f"peak_ir {'FAIL' if failed else 'PASS'}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 1 if failed else 0


sys.exit(main())

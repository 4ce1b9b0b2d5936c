import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--inputs", required=True)
parser.add_argument("results", nargs="+")
args = parser.parse_args()

MODES = ("func", "shift", "capture", "capture_groups")
SCAN_CLOCKS = ("scan_clk_top", "scan_clk_s0", "scan_clk_s1", "scan_clk_s2", "scan_clk_s3")
line_format = re.compile(r"^(\S+) +(ss|ff) +((crossing|group) +(\S+) +-> (\S+) +)?"
                         r"(setup_wns_ps (-?[0-9.]+) +)?hold_wns_ps (-?[0-9.]+)$")
reference_format = re.compile(r"^(\S+) +(ss|ff) +reference +(\S+) +(\S+) +mean_ps (-?[0-9.]+)$")
rows = []
references = []
failures = []
for path in args.results:
    try:
        lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    except OSError as error:
        failures.append(f"{path}: {error.strerror}")
        continue
    if not lines:
        failures.append(f"{path}: empty")
    for line in lines:
        match = reference_format.match(line)
        if match:
            references.append(match.groups()[:3])
            rows.append(line)
            continue
        match = line_format.match(line)
        if not match or match.group(1) not in MODES:
            failures.append(f"{path}: unparsed line: {line}")
            continue
        mode, corner, _, kind, source, target, _, setup, hold = match.groups()
        rows.append(line)
        # setup binds at SS, hold at both corners
        where = f" from {source} to {target}" if source else ""
        if setup is not None and corner == "ss" and float(setup) < 0:
            failures.append(f"setup {setup} ps{where} in {mode} at {corner}")
        if float(hold) < 0:
            failures.append(f"hold {hold} ps{where} in {mode} at {corner}")

expected = {(mode, corner) for mode in MODES for corner in ("ss", "ff")}
seen = {tuple(row.split()[:2]) for row in rows if len(row.split()) == 6 and row.split()[2] == "setup_wns_ps"}
for mode, corner in sorted(expected - seen):
    failures.append(f"no result for {mode} at {corner}")
for mode, corner in sorted(expected):
    if not any(reference[:2] == (mode, corner) for reference in references):
        failures.append(f"no port budget reference for {mode} at {corner}")
crossings = [row for row in rows if row.split()[0] == "shift" and row.split()[2] == "crossing"]
if len(crossings) != 8:
    failures.append(f"{len(crossings)} chain crossings timed, expected 4 at each of 2 corners")
groups = {(row.split()[1], row.split()[3]) for row in rows
          if row.split()[0] == "capture_groups" and row.split()[2] == "group"}
for corner in ("ss", "ff"):
    for clock in SCAN_CLOCKS:
        if (corner, clock) not in groups:
            failures.append(f"no capture paths within the group of {clock} at {corner}")

with open(args.report, "w") as report:
    report.write(f"flat timing of register_store with four store_slice netlists, each with its own SPEF\n")
    report.write(f"inputs: {args.inputs}\n")
    report.write("setup binds at SS, hold at SS and FF; worst slack in ps\n")
    report.write("port budgets count from the register that the top alone picks nearest its mean clock arrival\n")
    report.write("capture_groups: the five scan clocks apart, one group pulsing a capture cycle\n")
    for row in rows:
        report.write(row + "\n")
    for failure in failures:
        report.write("FAIL: " + failure + "\n")
    report.write("flat_timing " + ("FAIL" if failures else "PASS") + "\n")
sys.exit(1 if failures else 0)

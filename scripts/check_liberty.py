import re
import sys
from pathlib import Path

# The model's clock tree paths carry the derates, as the flat arrivals do.
TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")
CLOCK_TOLERANCE_PS = 1.0
PORT_TOLERANCE_PS = 5.0

library_path, flat_path, model_path = sys.argv[1], sys.argv[2], sys.argv[3]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"check_liberty: {len(failures)} failures")
        sys.exit(1)
    print("check_liberty: pass")
    sys.exit(0)


for path in (library_path, flat_path, model_path):
    if not Path(path).is_file():
        fail(f"no file at {path}")
if failures:
    finish()

# clock tree paths of the model
tree = {}
pin = None
kind = None
table = None
for number, line in enumerate(Path(library_path).read_text().splitlines(), 1):
    if match := re.match(r'\s*pin\("([^"]+)"\)\s*\{', line):
        pin = match[1]
        kind = None
    elif match := re.match(r"\s*timing_type\s*:\s*(\w+);", line):
        kind = match[1]
    elif match := re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(", line):
        table = match[1]
    elif match := re.match(r'\s*values\("([^"]*)"\);', line):
        if kind in TREE_PATHS and table == "cell_rise":
            tree[(pin, kind)] = float(match[1].split(",")[0])
if not tree:
    fail(f"{library_path} has no clock tree paths")


def read_table(path):
    clocks = {}
    ports = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 5:
            clocks[fields[1]] = {"min_clock_tree_path": float(fields[2]), "max_clock_tree_path": float(fields[3])}
        elif fields[0] == "port" and len(fields) == 7:
            ports[fields[1]] = [None if text == "none" else float(text) for text in fields[3:]]
        else:
            fail(f"{path}: unread line {line[:60]}")
    if not ports:
        fail(f"{path} has no ports")
    return clocks, ports


flat_clocks, flat_ports = read_table(flat_path)
model_clocks, model_ports = read_table(model_path)
if not flat_clocks:
    fail(f"{flat_path} has no clocks")
if failures:
    finish()

# clock latencies
print(f"{'clock':9} {'path':20} {'model (ps)':>11} {'flat (ps)':>10}")
for name, paths in sorted(flat_clocks.items()):
    for kind, flat in paths.items():
        if (name, kind) not in tree:
            fail(f"the model has no {kind} for {name}")
            continue
        model = tree[(name, kind)]
        print(f"{name:9} {kind:20} {model:11.1f} {flat:10.1f}")
        if abs(model - flat) > CLOCK_TOLERANCE_PS:
            fail(f"{name} {kind}: model {model:.2f} ps, flat {flat:.2f} ps")

# port budgets: the same constraints on the model and on the flat design
checks = ["setup rise", "setup fall", "hold rise", "hold fall"]
worst = {check: (0.0, "") for check in checks}
counted = 0
for name, flat in sorted(flat_ports.items()):
    if name in flat_clocks or name == "scan_clk":
        continue
    model = model_ports.get(name)
    if model is None:
        fail(f"port {name} is missing from the model session")
        continue
    for check, flat_slack, model_slack in zip(checks, flat, model):
        if (flat_slack is None) != (model_slack is None):
            fail(f"{name} {check}: timed in only one of the two sessions (flat {flat_slack}, model {model_slack})")
            continue
        if flat_slack is None:
            continue
        counted += 1
        difference = model_slack - flat_slack
        if abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, name)
        if abs(difference) > PORT_TOLERANCE_PS:
            fail(f"{name} {check}: slack {model_slack:.1f} ps on the model, {flat_slack:.1f} ps flat ({difference:+.1f} ps)")
print(f"port slacks compared: {counted}")
for check, (difference, name) in worst.items():
    print(f"largest {check} difference: {difference:+.1f} ps at {name or 'none'}")
finish()

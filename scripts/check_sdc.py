import re
import sys
from pathlib import Path

# Both sessions time the same netlist with the same libraries. What may still
# differ is the parasitics (the views' extraction against signoff's own) and
# the 0.1 ps rounding of signoff's reports.
TOLERANCE_PS = 1.0
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

signoff_dir = Path(sys.argv[1])
fresh_paths = sys.argv[2:]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# fresh sessions
fresh = {}
for path in fresh_paths:
    if not Path(path).is_file():
        fail(f"no file at {path}")
        continue
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("max", "min"):
            fail(f"{path}: unread line {line[:60]}")
            continue
        fresh[(fields[0], fields[1], fields[2])] = float(fields[3])

# signoff's reports of the same database
print(f"{'mode':6} {'corner':6} {'check':6} {'signoff (ps)':>13} {'fresh (ps)':>11} {'difference':>11}")
for mode in MODES:
    for corner in CORNERS:
        for delay, report in (("max", "setup.rpt"), ("min", "hold.rpt")):
            path = signoff_dir / "timing" / mode / corner / report
            if not path.is_file():
                fail(f"signoff's report {path} is missing")
                continue
            slacks = [float(value) * 1000.0 for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
            if not slacks:
                fail(f"{path} holds no slack line")
                continue
            key = (mode, corner, delay)
            if key not in fresh:
                fail(f"no fresh {delay} slack for {mode} at {corner}")
                continue
            difference = fresh[key] - min(slacks)
            print(f"{mode:6} {corner:6} {'setup' if delay == 'max' else 'hold':6} {min(slacks):13.1f} {fresh[key]:11.1f} {difference:+11.1f}")
            if abs(difference) > TOLERANCE_PS:
                fail(f"{mode} {corner} {delay}: fresh session {fresh[key]:.1f} ps, signoff {min(slacks):.1f} ps")

if failures:
    print(f"check_sdc: {len(failures)} failures")
    sys.exit(1)
print("check_sdc: pass")

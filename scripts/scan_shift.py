import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
EXTRA_CYCLES = 100
BUFFER = re.compile(r"^(BUF|HB|CKBUF|DLY)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLLx\d_ASAP7")

netlist_path, models_path, work = sys.argv[1], sys.argv[2], Path(sys.argv[3])
work.mkdir(parents=True, exist_ok=True)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# netlist
# Escaped names keep their backslash, so that they never meet a port bit
# of the same spelling.
if not Path(netlist_path).is_file():
    print(f"FAIL no netlist at {netlist_path}")
    sys.exit(1)
text = re.sub(r"//[^\n]*", "", Path(netlist_path).read_text())
body = text[text.index("module tpf"):]
body = body[:body.index("endmodule")]
alias = {}
for target, source in re.findall(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", body):
    alias[target] = source


def canonical(net):
    while net in alias:
        net = alias[net]
    return net


instances = {}
loads = {}
for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.S | re.M):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", pins):
        if net:
            connections[pin] = canonical(net)
    instances[name] = (master, connections)
    for pin, net in connections.items():
        loads.setdefault(net, []).append((name, pin))


def downstream(net):
    """Scan inputs and scan_out ports that a net reaches through buffers, inverters and lockup latches."""
    found = []
    nets = [(net, 0, ())]
    seen = set()
    while nets:
        current, inverted, latches = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        ports = [port for port, source in alias.items() if canonical(source) == current and port.startswith("scan_out[")]
        if current.startswith("scan_out["):
            ports.append(current)
        found += [("port", port, inverted, latches) for port in ports]
        for name, pin in loads.get(current, []):
            master, connections = instances[name]
            if pin == "SI":
                found.append(("flop", name, inverted, latches))
            elif pin == "A" and "Y" in connections and (BUFFER.match(master) or INVERTER.match(master)):
                nets.append((connections["Y"], inverted ^ bool(INVERTER.match(master)), latches))
            elif pin == "D" and "Q" in connections and LOCKUP.match(master):
                nets.append((connections["Q"], inverted, latches + (name,)))
    return found


# chains, traced from each scan input
chains = []
chained = set()
for index in range(CHAINS):
    scan_out = f"scan_out[{index}]"
    net = canonical(f"scan_in[{index}]")
    length = 0
    inversion = 0
    while True:
        found = downstream(net)
        flops = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        if ports and flops:
            fail(f"chain {index} reaches {ports[0][1]} after {length} flops and goes on")
        if len(flops) > 1:
            fail(f"chain {index} forks after {length} flops into {[item[1] for item in flops]}")
        if len(flops) != 1:
            break
        _, name, inverted, latches = flops[0]
        if latches:
            fail(f"chain {index} passes the latch {latches[0]} ahead of {name}")
        if name in chained:
            fail(f"chain {index} loops at {name}")
            break
        chained.add(name)
        length += 1
        # SDFH has QN alone, so every flop inverts
        inversion ^= inverted ^ 1
        net = instances[name][1].get("QN")
        if net is None:
            fail(f"chain {index} stops at {name}, whose QN is open")
            break
    ends = [item for item in ports if item[1] == scan_out]
    if not ends:
        fail(f"chain {index} does not reach {scan_out} ({length} flops)")
        chains.append(None)
        continue
    inversion ^= ends[0][2]
    # each chain ends in one lockup latch, which holds scan_out through the rising edge
    latches = ends[0][3]
    if len(latches) != 1:
        fail(f"chain {index} reaches {scan_out} through {len(latches)} lockup latches, not one")
    chains.append((length, inversion))
    print(f"chain {index}: {length} flops traced, {'inverting' if inversion else 'not inverting'}, ends in {', '.join(latches) or 'no latch'}")

scan_flops = [name for name, (master, connections) in instances.items() if "SI" in connections or master.startswith("SDF")]
print(f"scan flops: {len(scan_flops)}, on chains: {len(chained)}")
if len(scan_flops) != len(chained):
    fail(f"{len(scan_flops) - len(chained)} scan flops are on no chain")

# scan enable
# The shift constraints cut hold from registers to every scan flop's D pin,
# which holds only while SE follows scan_en, so each SE is traced back
# through buffers.
buffered = {connections["Y"]: connections.get("A") for master, connections in instances.values()
            if BUFFER.match(master) and "Y" in connections}
elsewhere = []
for name in scan_flops:
    net = instances[name][1].get("SE")
    while net in buffered:
        net = buffered[net]
    if net != "scan_en":
        elsewhere.append(name)
print(f"scan flops with SE from scan_en: {len(scan_flops) - len(elsewhere)} of {len(scan_flops)}")
if elsewhere:
    fail(f"{len(elsewhere)} scan flops take SE from something other than scan_en, first {elsewhere[0]}")

# shift simulation
traced = [chain for chain in chains if chain]
if not traced:
    fail("no chain traced, so nothing to shift")
    print(f"scan_shift: {len(failures)} failures")
    sys.exit(1)
cycles = max(length for length, _ in traced) + EXTRA_CYCLES
script = Path(__file__).resolve().parent
macros = sorted(str(path) for path in (script.parent / "model" / "macros").glob("*.sv"))
binary = work / "scan_shift.vvp"
build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift", "-o", str(binary), str(script / "scan_shift.sv"),
                        netlist_path, models_path, str(script / "cells_extra.v"), *macros], capture_output=True, text=True)
(work / "compile.log").write_text(build.stdout + build.stderr)
if build.returncode != 0:
    print("\n".join((build.stdout + build.stderr).splitlines()[:10]))
    print(f"FAIL iverilog could not build the simulation, see {work / 'compile.log'}")
    sys.exit(1)
run = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}"], capture_output=True, text=True)
(work / "scan_shift.log").write_text(run.stdout + run.stderr)
driven = []
high = []
seen = []
for line in run.stdout.splitlines():
    match = re.fullmatch(r"SHIFT (\d+) ([01xz]{8}) ([01xz]{8}) ([01xz]{8})", line)
    if match:
        # the printed vectors run from bit 7 down to bit 0
        driven.append(match.group(2)[::-1])
        high.append(match.group(3)[::-1])
        seen.append(match.group(4)[::-1])
if run.returncode != 0 or "SHIFT DONE" not in run.stdout or len(seen) != cycles:
    fail(f"simulation stopped after {len(seen)} of {cycles} cycles (vvp exit {run.returncode}), see {work / 'scan_shift.log'}")
    seen = []


def follows(index, lag):
    """Whether scan_out repeats scan_in, inverted or not, lag cycles later."""
    pairs = [(driven[cycle][index], seen[cycle + lag - 1][index]) for cycle in range(cycles - lag + 1)]
    return all(got in "01" for _, got in pairs) and len({want == got for want, got in pairs}) == 1


# After length rising edges the bit driven at cycle c shows at scan_out at
# cycle c + length - 1, inverted once for each inversion on the way.
for index, chain in enumerate(chains):
    if chain is None or not seen:
        continue
    length, inversion = chain
    expected = [str(int(driven[cycle][index]) ^ inversion) for cycle in range(cycles - length + 1)]
    observed = [seen[cycle + length - 1][index] for cycle in range(cycles - length + 1)]
    unknown = sum(bit not in "01" for bit in observed)
    wrong = sum(got in "01" and want != got for want, got in zip(expected, observed))
    shown = next((lag for lag in range(1, cycles - 16) if follows(index, lag)), "none")
    # while scan_clk is high, scan_out still shows the bit of the cycle before
    early = sum(high[cycle][index] != seen[cycle - 1][index] for cycle in range(1, cycles))
    print(f"chain {index}: {length} flops, {len(observed)} bits compared, {wrong} wrong, {unknown} unknown, "
          f"simulated length {shown}, {early} changes while scan_clk is high")
    if wrong or unknown:
        fail(f"chain {index} does not shift through its {length} flops")
    if early:
        fail(f"scan_out[{index}] changes while scan_clk is high in {early} cycles, so its chain end holds nothing past the rising edge")

if failures:
    print(f"scan_shift: {len(failures)} failures")
    sys.exit(1)
print("scan_shift: pass")

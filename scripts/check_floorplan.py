import re
import sys
import tomllib

import odb
from openroad import Design, Tech

with open("signoff/tpf.limits.toml", "rb") as limits:
    TOP_SIGNAL_LAYER = tomllib.load(limits)["routing"]["top_layer"]
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ASPECT = (1.5, 1.7)
HALO_UM = 5.0
EDGE_UM = 1.0
CHAINS = 8
SIDES = {
    "north": ["mesh_*", "clk_mesh", "rst_mesh_n"],
    "south": ["mc_*", "clk_mc", "rst_mc_n"],
    "west": ["ahb_*", "clk_fab", "rst_fab_n", "scan_*", "test_mode"],
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def side_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def overlaps(box, area):
    low_x, low_y, high_x, high_y = area
    return box.xMin() < high_x and low_x < box.xMax() and box.yMin() < high_y and low_y < box.yMax()


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
expect_routed = "--routed" in sys.argv[2:]
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
width = core.dx() / dbu
height = core.dy() / dbu
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# starting utilization, as the scan stage recorded it
recorded = odb.dbDoubleProperty.find(block, "start_cell_area")
if recorded is None:
    fail("the database holds no starting cell area")
    start_area = 0.0
else:
    start_area = recorded.getValue()
utilization = start_area / (width * height)
print(f"core {width:.2f} x {height:.2f} um, aspect {height / width:.3f}, starting utilization {utilization:.4f}")
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"starting utilization {utilization:.4f} is not {UTILIZATION} within {UTILIZATION_TOLERANCE}")
if not ASPECT[0] <= height / width <= ASPECT[1]:
    fail(f"aspect ratio {height / width:.3f} outside {ASPECT}")

# macro orientation and place
by_master = {}
for macro in macros:
    by_master.setdefault(macro.getMaster().getName(), []).append(macro)
    if macro.getOrient() not in ("R0", "MX", "MY", "R180"):
        fail(f"{macro.getName()} is rotated by 90 degrees ({macro.getOrient()})")
for index in by_master.get("fakeram7_2048x39", []):
    box = index.getBBox()
    if index.getOrient() != "MX":
        fail(f"index cache {index.getName()} is {index.getOrient()}, not MX")
    if core.xMax() - box.xMax() > EDGE_UM * dbu or core.yMax() - box.yMax() > EDGE_UM * dbu:
        fail(f"index cache {index.getName()} is not against the north-east corner")
banks = sorted(by_master.get("fakeram_256x128", []), key=lambda bank: bank.getBBox().xMin())
if [bank.getOrient() for bank in banks] != ["MY", "R0", "MY", "R0"]:
    fail(f"data banks are not two facing pairs: {[bank.getOrient() for bank in banks]}")

# keep-outs: no row and no cell within a halo of a macro
halo = int(HALO_UM * dbu) - 1
for macro in macros:
    box = macro.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for row in block.getRows():
        if overlaps(row.getBBox(), keep_out):
            fail(f"row {row.getName()} enters the halo of {macro.getName()}")
            break
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        if overlaps(inst.getBBox(), keep_out):
            fail(f"{inst.getName()} lies in the halo of {macro.getName()}")
            break

# pin sides and layers
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            side = side_of(block, box)
            wanted = [edge for edge, patterns in SIDES.items() if matches(name, patterns)]
            if wanted and side != wanted[0]:
                fail(f"pin {name} is on the {side} side, not {wanted[0]}")
            if box.getTechLayer().getRoutingLevel() > tech.getDB().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
                fail(f"pin {name} is on {box.getTechLayer().getName()}")

# routing layers of the flow
with open("flow/common.tcl") as settings:
    layers = re.findall(r"set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)", settings.read())
top_allowed = tech.getDB().getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
if not layers or any(tech.getDB().getTech().findLayer(layers[0][index]).getRoutingLevel() > top_allowed for index in (1, 3)):
    fail(f"flow routes signals or clocks above {TOP_SIGNAL_LAYER}: {layers}")

# routed signal and clock wires
# A wire that does not decode to its end fails the check, because a layer
# check that reads nothing would pass any database.
WIRE_LAYER_OPCODES = (
    odb.dbWireDecoder.PATH,
    odb.dbWireDecoder.JUNCTION,
    odb.dbWireDecoder.SHORT,
    odb.dbWireDecoder.VWIRE,
    odb.dbWireDecoder.POINT,
    odb.dbWireDecoder.POINT_EXT,
    odb.dbWireDecoder.RECT,
)


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = 0
    layers = set()
    for _ in range(wire.length() + 1):
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return shapes, layers
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode in WIRE_LAYER_OPCODES:
            layer = decoder.getLayer()
        else:
            continue
        if layer is None:
            raise RuntimeError(f"opcode {opcode} has no layer")
        shapes += 1
        layers.add(layer.getName())
    raise RuntimeError(f"no end of wire after {wire.length()} opcodes")


routed = 0
routed_layers = set()
unread = []
above_top = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None or wire.length() == 0:
        continue
    try:
        shapes, layers = wire_layers(wire)
    except Exception as error:
        unread.append(f"{net.getName()} ({error})")
        continue
    if shapes == 0:
        unread.append(f"{net.getName()} (no segment or via in {wire.length()} opcodes)")
        continue
    routed += 1
    routed_layers |= layers
    high = sorted(layer for layer in layers if tech.getDB().getTech().findLayer(layer).getRoutingLevel() > top_allowed)
    if high:
        above_top.append(f"{net.getName()} is wired on {' '.join(high)}")
for message in above_top[:10]:
    fail(f"signal net {message}, above {TOP_SIGNAL_LAYER}")
if len(above_top) > 10:
    fail(f"{len(above_top)} signal nets in all are wired above {TOP_SIGNAL_LAYER}")
for message in unread[:10]:
    fail(f"cannot read the wire of net {message}")
if len(unread) > 10:
    fail(f"cannot read the wires of {len(unread)} nets in all")
if routed:
    used = sorted(routed_layers, key=lambda layer: tech.getDB().getTech().findLayer(layer).getRoutingLevel())
    print(f"routed wires: {routed} signal and clock nets read, on {' '.join(used)}")
elif not unread and expect_routed:
    fail("routed wires: none in a database that should be routed")
elif not unread:
    print("routed wires: none in the database, so no wire is compared with the top signal layer")

# grid layers
grid_layers = {wire.getTechLayer().getName() for net in block.getNets() if net.isSpecial() for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
for layer in ("M8", "M9"):
    if layer not in grid_layers:
        fail(f"the grid has no strap on {layer}")

# scan chains, traced from each scan input to its scan output
# Repair may have buffered a chain net, so the trace passes buffers and
# inverters.
def downstream(net):
    nets = [net]
    flops = []
    ports = []
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                flops.append(iterm.getInst())
            elif re.match(r"(BUF|INV|HB)", master) or (master.startswith("DLL") and iterm.getMTerm().getName() == "D"):
                output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0]
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return flops, ports


chained = set()
chains = 0
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if not match:
        continue
    scan_out = f"scan_out[{match.group(1)}]"
    net = bterm.getNet()
    length = 0
    last = None
    ends = False
    while net is not None:
        flops, ports = downstream(net)
        if scan_out in ports:
            ends = True
        if len(flops) != 1:
            break
        last = flops[0]
        if last.getName() in chained:
            fail(f"chain {match.group(1)} loops at {last.getName()}")
            break
        chained.add(last.getName())
        length += 1
        net = last.findITerm("QN").getNet()
    if length == 0 or not ends:
        fail(f"chain {match.group(1)} does not reach {scan_out} ({length} flops)")
        continue
    if "stage1" in last.getName():
        fail(f"chain {match.group(1)} ends on a synchronizer's first stage {last.getName()}")
    chains += 1
    print(f"chain {match.group(1)}: {length} flops")
flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in insts if inst.getMaster().getName().startswith("DFF")]
if chains != CHAINS:
    fail(f"{chains} chains, not {CHAINS}")
if plain:
    fail(f"{len(plain)} flops have no scan twin, first {plain[0].getName()}")
if len(chained) != len(flops):
    fail(f"{len(flops) - len(chained)} scan flops are on no chain")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")

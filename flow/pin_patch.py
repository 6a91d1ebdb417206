# -----------------------------------------------------------------------------
# pin_patch.py  Metal patch at the met4 pin stubs of the turned banks
# -----------------------------------------------------------------------------
# Run as: openroad -python -no_init flow/pin_patch.py, with FLOW_OUT,
# PATCH_FROM and PATCH_TO set. Reads $FLOW_OUT/$PATCH_FROM.odb and writes
# $FLOW_OUT/$PATCH_TO.odb and .def, the typical extraction $PATCH_TO.spef and
# ${PATCH_TO}_patch.txt with the router's markers before and after.
#
# A turned bank's met4 pin stub runs from its obstruction out to the macro's
# edge, 0.62 um long. The router reaches it from a met3 track off the stub's
# centre line: it leaves the stub's access point along the 0.62 um gap
# (vertical met4, the layer's own direction), then turns out of the macro to
# its via or its wire. That vertical piece lies within 0.4 um of the wide
# obstruction beyond the stub's opening, which the router's own check reports
# as met4 spacing (24 markers on the sample's final database, the same in
# the production revision). Inside one turn the patch swaps the two legs: the
# net leaves the stub along its centre line, where the stub itself stands,
# and turns outside the macro, 0.58 um or more from the obstruction. No cell
# and no other net changes.
#
# The router's check (drt::check_drc) runs on strips along both upright
# edges of each turned bank before and after the patch. The stage fails
# if a marker at a bank cannot be patched by this rule, if any marker that
# names a bank is left, or if any marker appears that was not there before.

import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"pin_patch: {message}")
    sys.exit(1)


for name in ("FLOW_OUT", "PATCH_FROM", "PATCH_TO"):
    if name not in os.environ:
        fail(f"{name} is not set")
out = os.environ["FLOW_OUT"]
source = os.environ["PATCH_FROM"]
target = os.environ["PATCH_TO"]
if not os.path.exists(f"{out}/{source}.odb"):
    fail(f"{out}/{source}.odb not found")
# The platform's typical extraction rules, as the ECO stages use them
rules = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/rcx_patterns.rules")
if not os.path.exists(rules):
    fail(f"{rules} not found")

# Two sessions: the router's check keeps the design that it read first, so
# the check after the patch reads the patched database in a session of its
# own (PATCH_PHASE=check). The first writes ${PATCH_TO}_unchecked.odb; the
# second renames it only once the check passes.
phase = os.environ.get("PATCH_PHASE", "patch")
if phase not in ("patch", "check"):
    fail(f"PATCH_PHASE is {phase}, not patch or check")
unchecked = f"{out}/{target}_unchecked.odb"
if phase == "check" and not os.path.exists(unchecked):
    fail(f"{unchecked} not found")

tech = Tech()
design = Design(tech)
design.readDb(unchecked if phase == "check" else f"{out}/{source}.odb")
if "FLOW_THREADS" in os.environ:
    design.evalTclString(f"set_thread_count {int(os.environ['FLOW_THREADS'])}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

TURNED = {"R90", "R270", "MXR90", "MYR90"}
banks = [inst for inst in block.getInsts()
         if inst.getMaster().isBlock() and inst.getOrient() in TURNED]
if not banks:
    fail("no turned bank found")
print(f"pin_patch: {len(banks)} turned banks: {' '.join(b.getName() for b in banks)}")

# Strips of 4 um along both upright edges of each bank
strips = []
for bank in banks:
    box = bank.getBBox()
    for x in (box.xMin(), box.xMax()):
        strips.append((x - 2 * dbu, box.yMin() - 2 * dbu, x + 2 * dbu, box.yMax() + 2 * dbu))

MARKER = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def markers(label):
    """The router's markers in every strip, as (type, layer, box, sources)."""
    found = set()
    for index, strip in enumerate(strips):
        report = f"{out}/{target}_patch_{label}_{index}.rpt"
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -box {{{' '.join(str(v) for v in strip)}}} "
                             f"-output_file {report} -marker_name pin_patch_{label}_{index}")
        if not os.path.exists(report):
            fail(f"the router's check wrote no report for strip {index}")
        text = open(report).read()
        entries = MARKER.findall(text)
        if len(entries) != text.count("violation type:"):
            fail(f"unread entry in {report}")
        for kind, sources, x1, y1, x2, y2, layer in entries:
            found.add((kind.strip(), layer, (float(x1), float(y1), float(x2), float(y2)),
                       tuple(sorted(sources.split()))))
    return found


bank_names = {bank.getName(): bank for bank in banks}


def marker_line(marker):
    kind, layer, box, sources = marker
    return f"{kind}|{layer}|{' '.join(str(v) for v in box)}|{' '.join(sources)}"


def read_marker(line):
    kind, layer, box, sources = line.rstrip("\n").split("|")
    return (kind, layer, tuple(float(v) for v in box.split()), tuple(sources.split()))


before_file = f"{out}/{target}_patch_before.txt"


POINT = r"\( (\*|-?\d+) (\*|-?\d+)(?: (-?\d+))? \)"
STATEMENT = re.compile(rf"^(\S+)(?: TAPER)? {POINT}(?: {POINT})?(.*)$")


def parse_route(name, entry):
    """Statements of a DEF net entry: (layer, [(x, y, ext)], tail, text)."""
    head, sep, body = entry.partition("+ ROUTED ")
    if not sep:
        fail(f"net {name} has no route")
    if "NONDEFAULTRULE" in head or "+ USE CLOCK" in head:
        fail(f"net {name} is not a plain signal net")
    body = body.rstrip(" ;")
    statements = []
    for text in [s.strip() for s in body.split(" NEW ")]:
        match = STATEMENT.match(text)
        if not match:
            fail(f"unread route statement of {name}: {text}")
        layer, x1, y1, e1, x2, y2, e2, tail = match.groups()
        points = [(int(x1), int(y1), e1)]
        if x2 is not None:
            points.append((int(x1) if x2 == "*" else int(x2), int(y1) if y2 == "*" else int(y2), e2))
        statements.append((layer, points, tail.strip(), text))
    return statements


def point_text(point):
    x, y, ext = point
    return f"( {x} {y}{'' if ext is None else ' ' + ext} )"


def pin_boxes(net, bank):
    boxes = []
    transform = bank.getTransform()
    for iterm in net.getITerms():
        if iterm.getInst().getName() != bank.getName():
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer().getName() != "met4":
                    continue
                a = odb.Point(geometry.xMin(), geometry.yMin())
                b = odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(a)
                transform.apply(b)
                boxes.append((min(a.x(), b.x()), min(a.y(), b.y()), max(a.x(), b.x()), max(a.y(), b.y())))
    return boxes


def find_net(name):
    """A net by its name, bus bits written plain or escaped as in DEF."""
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


def check():
    """Checks the patched database again and renames it once it passes."""
    before = {read_marker(line) for line in open(before_file)}
    after = markers("after")
    left = [m for m in after if any(s[5:] in bank_names for s in m[3])]
    new = after - before
    patched = [line.split()[1] for line in open(f"{out}/{target}_patch_nets.txt")]
    with open(f"{out}/{target}_patch.txt", "w") as channel:
        channel.write(f"turned banks      {len(banks)}\n")
        channel.write(f"strips            {len(strips)}\n")
        channel.write(f"markers_before    {len(before)}\n")
        channel.write(f"bank_markers      {sum(1 for m in before if any(s[5:] in bank_names for s in m[3]))}\n")
        channel.write(f"nets_patched      {len(patched)}\n")
        channel.write(f"markers_after     {len(after)}\n")
        channel.write(f"bank_markers_left {len(left)}\n")
        channel.write(f"markers_new       {len(new)}\n")
        for marker in sorted(after):
            channel.write(f"after: {marker_line(marker)}\n")
    print(open(f"{out}/{target}_patch.txt").read())
    if left or new:
        fail(f"{len(left)} markers left at the banks, {len(new)} new markers")
    os.replace(unchecked, f"{out}/{target}.odb")
    # Typical extraction for the views and the power check, as in the ECO
    # stages; the database is written already, since extraction changes the
    # session's wiring
    design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
    design.evalTclString(f"write_spef {out}/{target}.spef")
    print(f"pin_patch: {out}/{target}.odb and .spef written")


def patch():
    """Finds the markers at the banks, patches their nets, writes the database."""
    for stale in (f"{out}/{target}.odb", unchecked):
        if os.path.exists(stale):
            os.remove(stale)
    before = markers("before")
    with open(before_file, "w") as channel:
        for marker in sorted(before):
            channel.write(marker_line(marker) + "\n")
    targets = {}
    for kind, layer, box, sources in before:
        insts = [s[5:] for s in sources if s.startswith("inst:")]
        nets = [s[4:] for s in sources if s.startswith("net:")]
        if not any(i in bank_names for i in insts):
            continue
        if layer != "met4" or len(nets) != 1 or kind != "Metal Spacing":
            fail(f"marker at a bank that the rule does not cover: {kind} {layer} {box} {sources}")
        bank = next(bank_names[i] for i in insts if i in bank_names)
        targets.setdefault(nets[0].replace("\\", ""), bank)
    print(f"pin_patch: {len(before)} markers in the strips before, "
          f"{sum(1 for m in before if any(s[5:] in bank_names for s in m[3]))} at banks on {len(targets)} nets")

    # The nets' routes as DEF statements
    full_def = f"{out}/{target}_patch_full.def"
    design.evalTclString(f"write_def {full_def}")
    routes = {}
    with open(full_def) as channel:
        in_nets = False
        current = None
        lines = []
        for line in channel:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                lines = []
            if current in targets:
                lines.append(text)
                if text.endswith(";"):
                    routes[current] = " ".join(lines)
                    current = None
    os.remove(full_def)
    for net in targets:
        if net not in routes:
            fail(f"net {net} not found in the DEF")

    patched = {}
    for name, bank in sorted(targets.items()):
        net = find_net(name)
        if net is None:
            fail(f"net {name} not found")
        boxes = pin_boxes(net, bank)
        if not boxes:
            fail(f"net {name} has no met4 pin on {bank.getName()}")
        statements = parse_route(name, routes[name])
        wires = [(i, s) for i, s in enumerate(statements) if s[0] == "met4" and len(s[1]) == 2 and not s[2]]

        def inside(point):
            return any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in boxes)

        # First leg: vertical met4 from the stub's access point along the gap
        first = None
        for index, (layer, points, tail, text) in wires:
            for p, a in (points, points[::-1]):
                if inside(p) and p[0] == a[0] and p[1] != a[1]:
                    first = (index, p, a)
        if first is None:
            fail(f"net {name}: no vertical met4 leg from a pin stub of {bank.getName()}")
        first_index, access, corner = first
        # Second leg: horizontal met4 from the corner out of the macro
        second = None
        for index, (layer, points, tail, text) in wires:
            if index == first_index:
                continue
            for a, b in (points, points[::-1]):
                if (a[0], a[1]) == (corner[0], corner[1]) and a[1] == b[1] and a[0] != b[0]:
                    second = (index, b)
        if second is None:
            fail(f"net {name}: no horizontal met4 leg at ({corner[0]}, {corner[1]})")
        second_index, end = second
        edge = bank.getBBox()
        if edge.xMin() < end[0] < edge.xMax():
            fail(f"net {name}: the turn's far end ({end[0]}, {end[1]}) lies inside {bank.getName()}")
        # Swapped legs: along the stub's centre line out of the macro, then along
        # the layer's own direction outside it
        swapped = [f"met4 {point_text(access)} {point_text((end[0], access[1], None))}"]
        if end[1] != access[1]:
            swapped.append(f"met4 {point_text((end[0], access[1], None))} {point_text((end[0], end[1], None))}")
        texts = [s[3] for i, s in enumerate(statements) if i not in (first_index, second_index)] + swapped
        patched[name] = texts
        print(f"pin_patch: {name} at {bank.getName()}: legs {statements[first_index][3]} | "
              f"{statements[second_index][3]} -> {' | '.join(swapped)}")

    # Read the patched nets back into the database in place of their wires
    patch_def = f"{out}/{target}_patch_nets.def"
    with open(patch_def, "w") as channel:
        channel.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n"
                      f"DESIGN {block.getName()} ;\nUNITS DISTANCE MICRONS {dbu} ;\nNETS {len(patched)} ;\n")
        for name, texts in patched.items():
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            channel.write(f"- {escaped} + ROUTED " + "\n  NEW ".join(texts) + " ;\n")
        channel.write("END NETS\nEND DESIGN\n")
    wired = sum(1 for n in block.getNets() if n.getWire() is not None)
    for name in patched:
        odb.dbWire_destroy(find_net(name).getWire())
    design.evalTclString(f"read_def -floorplan_initialize {patch_def}")
    missing = [name for name in patched if find_net(name).getWire() is None]
    if missing or sum(1 for n in block.getNets() if n.getWire() is not None) != wired:
        fail(f"patched nets not read back: {missing}")

    with open(f"{out}/{target}_patch_nets.txt", "w") as channel:
        for name, texts in patched.items():
            channel.write(f"net {name} " + " | ".join(texts) + "\n")
    design.writeDb(unchecked)
    design.evalTclString(f"write_def {out}/{target}.def")
    print(f"pin_patch: {len(patched)} nets patched, {unchecked} and {out}/{target}.def written")


if phase == "check":
    check()
else:
    patch()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# step_check.py  Builds the one-step check between the two lanes
# -----------------------------------------------------------------------------
"""Writes a module that drives both cut-open lanes from one state of the
reference lane and asserts ok when every output and next state agrees."""
import re
import sys

lanes_il, out_v = sys.argv[1], sys.argv[2]

# Registers of the reworked lane that hold a function of reference
# registers: the product term carries the near shift and the inversion, and
# the distance drops its bit 0.
MAPPED = {
    "u.sum_term": lambda kind: f"term_{kind}",
    "u.sum_distance": lambda kind: f"\\g_u.sum_distance.{kind} [4:1]",
}


def term(kind):
    return [
        f"  wire signed [19:0] term_value_{kind} = \\g_u.sum_v.{kind} ;",
        f"  wire signed [19:0] term_near_{kind} = \\g_u.sum_distance.{kind} [0] ? term_value_{kind} >>> 1 : term_value_{kind};",
        f"  wire signed [19:0] term_{kind} = \\g_u.sum_negate.{kind} ? ~term_near_{kind} : term_near_{kind};",
    ]


def ports(module):
    found, current = {}, None
    for line in open(lanes_il):
        words = line.split()
        if words[:1] == ["module"]:
            current = words[1].lstrip("\\")
        elif words[:1] == ["end"] and current == module:
            current = None
        elif current == module and words[:1] == ["wire"] and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = "input" if "input" in words else "output"
            found[words[-1].lstrip("\\")] = (direction, width)
    if not found:
        sys.exit(f"step_check: module {module} not found in {lanes_il}")
    return found


def net(prefix, name):
    return "\\" + prefix + name + " "


gold = ports("lane_gold")
gate = ports("lane_gate")

lines = []
lines += term("q") + term("d")
for name, (direction, width) in sorted(gold.items()):
    lines.append(f"  (* keep *) wire [{width - 1}:0] {net('g_', name)};")
for name, (direction, width) in sorted(gate.items()):
    lines.append(f"  wire [{width - 1}:0] {net('n_', name)};")

# Gold inputs are free, gate inputs follow them
free = []
for name, (direction, width) in sorted(gold.items()):
    if direction == "input":
        lines.append(f"  input [{width - 1}:0] {net('free_', name)};")
        lines.append(f"  assign {net('g_', name)}= {net('free_', name)};")
        free.append(name)

checks = []
used_gold = set()
for name, (direction, width) in sorted(gate.items()):
    base, _, kind = name.rpartition(".")
    if kind == "c":
        continue
    mapped = None
    if base in MAPPED and kind in ("q", "d"):
        mapped = MAPPED[base](kind)
        used_gold.update({"u.sum_v." + kind, "u.sum_distance." + kind, "u.sum_negate." + kind})
    elif name in gold:
        mapped = net("g_", name)
        used_gold.add(name)
    else:
        sys.exit(f"step_check: no reference for {name}")
    if direction == "input":
        lines.append(f"  assign {net('n_', name)}= {mapped};")
    else:
        checks.append(f"({net('n_', name)}== {mapped})")

missing = [n for n, (d, w) in gold.items() if d == "output" and not n.endswith(".c") and n not in used_gold]
if missing:
    sys.exit("step_check: reference outputs left unchecked: " + " ".join(sorted(missing)))

for prefix, module, table in (("g_", "lane_gold", gold), ("n_", "lane_gate", gate)):
    connections = ",\n    ".join(f".{net('', n)}({net(prefix, n)})" for n in sorted(table))
    lines.append(f"  {module} {prefix}lane (\n    {connections}\n  );")

names = []
for index, check in enumerate(checks):
    name = "check_" + re.sub(r"\W", "_", check.split()[0].lstrip("(\\n_"))
    names.append(name)
    lines.append(f"  (* keep *) wire {name} = {check};")
lines.append("  assign ok = " + " && ".join(names) + ";")
open(out_v.replace(".v", ".show"), "w").write(" ".join(names) + "\n")
header = ", ".join(["ok"] + [net("free_", n) for n in free])
lines = [f"module step_check ({header});", "  output ok;"] + lines
lines.append("endmodule")
open(out_v, "w").write("\n".join(lines) + "\n")
print(f"step_check: {len(checks)} compared signals, {len(free)} free inputs")

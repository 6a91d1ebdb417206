#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# miters.py  Builds the lane miters for the SAT proof
# -----------------------------------------------------------------------------
import sys

lanes_il, gated_list, out_v = sys.argv[1], sys.argv[2], sys.argv[3]

NEW = "cpf_mac_lane"
REF = "cpf_mac_lane_ref"
PRODUCTS = "cpf_mac_lane_products"

# Stage 2 signals of the reworked lane and the reference registers they are
# taken from. The product term carries the near shift and the inversion,
# which the reference applies in its stage 2.
STAGE_MAP = {
    "prod_u":      "sum_u",
    "sum_term":    None,
    "sum_w":       "sum_w",
    "sum_bound":   "sum_bound",
    "exp_sum":     "sum_exp",
    "far":         "sum_far",
    "distance":    "sum_distance",
    "prod_negate": "sum_negate",
    "prod_clamp":  "sum_clamp",
    "prod_floor":  "sum_floor",
    "prod_tag":    "sum_tag",
}


def normalized(mantissa):
    """The lane's multiply_normalized assertion on one operand."""
    return f"({mantissa}[17] != {mantissa}[16] || {mantissa} == 18'd0)"


def fail(message):
    sys.exit(f"miters: {message}")


def esc(name):
    return "\\" + name + " "


def ports(module):
    found, current = {}, None
    for line in open(lanes_il):
        words = line.split()
        if words[:1] == ["module"]:
            current = words[1].lstrip("\\")
        elif words[:1] == ["end"]:
            current = None
        elif current == module and words[:1] == ["wire"] and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = "input" if "input" in words else "output"
            found[words[-1].lstrip("\\")] = (direction, width)
    if not found:
        fail(f"module {module} not found in {lanes_il}")
    return found


def functional(table):
    return sorted(n for n, (d, w) in table.items() if d == "input" and n[-2:] not in (".q", ".i"))


def state(table):
    return sorted(n[:-2] for n in table if n.endswith(".q") and n[:-2] + ".d" in table)


new_ports = ports(NEW)
ref_ports = ports(REF)
product_ports = ports(PRODUCTS)
new_state = state(new_ports)
ref_state = state(ref_ports)
cut = sorted(n[:-2] for n, (d, w) in new_ports.items() if d == "input" and n.endswith(".i"))

# Ports and flops the checks rely on
for module, table, names in (
        (NEW, new_ports, ["out_r.d", "out_tag.d", "out_valid.d", "gain_r.d", "valid_product.q", "mant_a",
                          "mant_b", "u_clock_gate.enable", "product_high", "product_low", "in_op_flags"]),
        (REF, ref_ports, ["out_r.d", "out_tag.d", "out_valid.d", "gain_r.d", "valid_sum.q", "mant_a", "mant_b",
                          "product"] + [f"{n}.q" for n in STAGE_MAP.values() if n] + ["sum_v.q"]),
        (PRODUCTS, product_ports, ["mant_a", "mant_b", "product_high", "product_low"])):
    for name in names:
        if name not in table:
            fail(f"port {name} missing in {module}")

if sorted(n for n in STAGE_MAP if n + ".q" not in new_ports) != cut:
    fail("stage 2 cut differs from the stage map: " + " ".join(cut))
for name, source in STAGE_MAP.items():
    source = source or "sum_v"
    new_width = new_ports[name if name in cut else name + ".q"][1]
    if new_width != ref_ports[source + ".q"][1]:
        fail(f"{name} and {source} differ in width")

shared = [n for n in functional(new_ports) if n not in ("in_op_flags", "product_high", "product_low")]
if [n for n in functional(ref_ports) if n != "product"] != shared:
    fail("lane inputs differ")

gated = []
for line in open(gated_list):
    module, _, name = line.strip().partition("/")
    if module == NEW:
        if name not in new_state:
            fail(f"gated flop {name} has no state port")
        gated.append(name)
if not gated:
    fail(f"no gated flops listed in {gated_list}")


# -----------------------------------------------------------------------------
# Miter module
# -----------------------------------------------------------------------------

class Miter:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.inputs = []

    def input(self, signal, width):
        self.lines.append(f"  input wire [{width - 1}:0] {esc(signal)};")
        self.inputs.append(signal)
        return esc(signal)

    def wire(self, signal, width, value, signed=False):
        kind = "wire signed" if signed else "wire"
        self.lines.append(f"  {kind} [{width - 1}:0] {esc(signal)}= {value};")
        return esc(signal)

    def cycle(self, cycle):
        """Free inputs of one cycle, shared by both lanes."""
        for name in shared + ["product_high", "product_low"]:
            self.input(f"c{cycle}.{name}", new_ports[name][1])
        self.wire(f"c{cycle}.in_op_flags", 4, f"4'b0001 << {esc(f'c{cycle}.in_op')}")
        high = self.wire(f"c{cycle}.high", 36, f"$signed({esc(f'c{cycle}.product_high')})", True)
        low = self.wire(f"c{cycle}.low", 36, f"$signed({esc(f'c{cycle}.product_low')})", True)
        self.wire(f"c{cycle}.product", 36, f"({high}<<< 9) + {low}")

    def stage_map(self, label, register):
        """Stage 2 signals of the reworked lane from a reference stage register."""
        value = self.wire(f"{label}.term_value", 20, register("sum_v"), True)
        near = self.wire(f"{label}.term_near", 20, f"{register('sum_distance')}[0] ? {value}>>> 1 : {value}", True)
        term = self.wire(f"{label}.term", 20, f"{register('sum_negate')}? ~{near}: {near}", True)
        return {name: register(source) if source else term for name, source in STAGE_MAP.items()}

    def lane(self, module, table, label, source):
        """One cut-open lane. source gives the signal of each input port."""
        connections = []
        for port, (direction, width) in sorted(table.items()):
            if direction == "input":
                signal = source(port)
            else:
                self.lines.append(f"  wire [{width - 1}:0] {esc(f'{label}.{port}')};")
                signal = esc(f"{label}.{port}")
            connections.append(f".{esc(port)}({signal})")
        body = ",\n    ".join(connections)
        self.lines.append(f"  {module} {esc(label)}(\n    {body}\n  );")

    def text(self, body):
        header = f"module {self.name} (ok, {', '.join(esc(n) for n in self.inputs)});"
        return "\n".join([header, "  output wire ok;"] + self.lines + [body.strip("\n"), "endmodule", ""])


def cycle_source(label, cycle, state_source, cut_source=None):
    def source(port):
        if port.endswith(".q"):
            return state_source(port[:-2])
        if port.endswith(".i"):
            return cut_source(port[:-2]) if cut_source else esc(f"{label}.{port[:-2]}")
        return esc(f"c{cycle}.{port}")
    return source


def free_state(miter, table, prefix):
    def source(name):
        signal = f"{prefix}.{name}"
        return esc(signal) if signal in miter.inputs else miter.input(signal, table[name + ".q"][1])
    return source


def next_state(label):
    return lambda name: esc(f"{label}.{name}.d")


text = ["`default_nettype none", ""]
shown = {}

# =============================================================================
# Pipeline miter
# =============================================================================

# The op issues in cycle 1. The reworked lane runs cycles 1 to 3 and the
# reference lane cycles 1 and 2, each copy taking the next state of the copy
# before it. Registers that the op does not load keep free values.
miter = Miter("chain_check")
for cycle in (1, 2, 3):
    miter.cycle(cycle)
start_new = free_state(miter, new_ports, "start_new")
start_ref = free_state(miter, ref_ports, "start_ref")
miter.lane(NEW, new_ports, "new1", cycle_source("new1", 1, start_new))
miter.lane(NEW, new_ports, "new2", cycle_source("new2", 2, next_state("new1")))
miter.lane(NEW, new_ports, "new3", cycle_source("new3", 3, next_state("new2")))
miter.lane(REF, ref_ports, "ref1", cycle_source("ref1", 1, start_ref))
miter.lane(REF, ref_ports, "ref2", cycle_source("ref2", 2, next_state("ref1")))

mapped = miter.stage_map("stage", next_state("ref1"))
stage_terms = []
for name, value in mapped.items():
    reworked = esc(f"new2.{name}") if name in cut else esc(f"new1.{name}.d")
    stage_terms.append(f"{reworked}== {value}")
stage_equal = " &&\n       ".join(stage_terms)

text.append(miter.text(rf"""
  // Op of cycle 1, after the first reset as the lane's assertion
  wire armed     = \start_new.assert_armed ;
  wire enter     = \c1.rst_n  && \c1.in_valid ;
  wire multiply  = enter && \c1.in_op_flags [0];
  wire gain_used = \c1.in_op_flags [3] && \start_new.gain_r  != \start_ref.gain_r ;

  // Multiply operands normalized or zero, as the lane asserts
  wire [17:0] mant_a = \new1.mant_a ;
  wire [17:0] mant_b = \new1.mant_b ;
  (* keep *) wire assumed = !multiply || ({normalized("mant_a")} && {normalized("mant_b")});

  // Proved of the multipliers by product_check
  wire [35:0] product = \c1.product ;
  (* keep *) wire product_range = !(multiply && mant_a != 18'd0 && mant_b != 18'd0) ||
      !(product[35:32] == 4'b0000 || product[35:32] == 4'b1111);

  // Stage 2 signals in cycle 2 against the reference stage register
  (* keep *) wire check_stage = !enter || gain_used ||
      ({stage_equal});

  // Result registers hold unless the op entered
  (* keep *) wire check_hold = enter ||
      (\new3.out_r.d  == \new2.out_r.d  && \new3.out_tag.d  == \new2.out_tag.d  &&
       \ref2.out_r.d  == \ref1.out_r.d  && \ref2.out_tag.d  == \ref1.out_tag.d );

  // Valid one cycle later while reset is released
  (* keep *) wire check_valid = !\c3.rst_n  || \new3.out_valid.d  == \ref2.out_valid.d ;

  // Gain register at the end of cycle 2
  (* keep *) wire check_gain = multiply ? \new2.gain_r.d  == \ref2.gain_r.d  :
      \new2.gain_r.d  == \new1.gain_r.d  && \ref2.gain_r.d  == \ref1.gain_r.d ;

  // Multiplier operands in cycle 1
  (* keep *) wire check_operands = gain_used ||
      (\new1.mant_a  == \ref1.mant_a  && \new1.mant_b  == \ref1.mant_b );

  assign ok = !(armed && assumed && product_range) ||
      (check_stage && check_hold && check_valid && check_gain && check_operands);
"""))
shown["chain_check"] = ["assumed", "product_range", "check_stage", "check_hold", "check_valid", "check_gain",
                        "check_operands"]

# =============================================================================
# Stage miter
# =============================================================================

# Cycle 2 of the reworked lane starts from the image of a free reference
# stage register, and cycle 3 follows from it.
miter = Miter("stage_check")
for cycle in (2, 3):
    miter.cycle(cycle)
start_ref = free_state(miter, ref_ports, "start_ref")
mapped = miter.stage_map("stage", start_ref)
start_new = free_state(miter, new_ports, "start_new")
miter.lane(NEW, new_ports, "new2",
           cycle_source("new2", 2, lambda name: mapped.get(name) or start_new(name), lambda name: mapped[name]))
miter.lane(NEW, new_ports, "new3", cycle_source("new3", 3, next_state("new2")))
miter.lane(REF, ref_ports, "ref2", cycle_source("ref2", 2, start_ref))

text.append(miter.text(r"""
  // Result of a loaded stage register
  (* keep *) wire loaded = \start_new.valid_product  && \start_ref.valid_sum  && \c2.rst_n ;
  (* keep *) wire check_result = !loaded ||
      (\new3.out_r.d  == \ref2.out_r.d  && \new3.out_tag.d  == \ref2.out_tag.d );

  assign ok = check_result;
"""))
shown["stage_check"] = ["loaded", "check_result", "new3.out_r.d", "ref2.out_r.d", "new3.out_tag.d", "ref2.out_tag.d"]

# =============================================================================
# Product miter
# =============================================================================

# The half products of normalized nonzero operands add up to at least 2^32
# in magnitude, which the gain register relies on.
miter = Miter("product_check")
miter.lane(PRODUCTS, product_ports, "lane", lambda port: miter.input(f"free.{port}", product_ports[port][1]))

text.append(miter.text(rf"""
  wire [17:0] mant_a = \lane.mant_a ;
  wire [17:0] mant_b = \lane.mant_b ;
  wire signed [35:0] high = $signed(\lane.product_high );
  wire signed [35:0] low = $signed(\lane.product_low );
  wire [35:0] product = (high <<< 9) + low;
  (* keep *) wire normalized = {normalized("mant_a")} && {normalized("mant_b")} && mant_a != 18'd0 && mant_b != 18'd0;
  (* keep *) wire check_range = !normalized || !(product[35:32] == 4'b0000 || product[35:32] == 4'b1111);

  assign ok = check_range;
"""))
shown["product_check"] = ["normalized", "check_range", "lane.product_high", "lane.product_low"]

# =============================================================================
# Clock gate miter
# =============================================================================

# A gated flop that would change must see an open gate, for any state and
# any input.
miter = Miter("gate_check")
miter.lane(NEW, new_ports, "lane",
           lambda port: esc(f"lane.{port[:-2]}") if port.endswith(".i")
           else miter.input(f"free.{port}", new_ports[port][1]))
gate_checks = []
for name in gated:
    check = "check_gate_" + "".join(c if c.isalnum() else "_" for c in name).strip("_")
    gate_checks.append(check)
    miter.lines.append(f"  (* keep *) wire {check} = {esc('lane.u_clock_gate.enable')}|| "
                       f"{esc(f'lane.{name}.d')}== {esc(f'free.{name}.q')};")
text.append(miter.text("  assign ok = " + " &&\n      ".join(gate_checks) + ";"))
shown["gate_check"] = gate_checks

open(out_v, "w").write("\n".join(text))
with open(out_v.replace(".v", ".show"), "w") as show:
    for name, signals in shown.items():
        show.write(name + " " + " ".join(signals) + "\n")
print(f"miters: {len(new_state)} and {len(ref_state)} flops, {len(cut)} cut signals, {len(gated)} gated flops")

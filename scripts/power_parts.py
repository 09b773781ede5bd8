# ============================================================================
# power_parts.py : power parts, SRAM clocks and idle registers
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="output folder of a sign-off power run")
parser.add_argument("--threshold", type=float, default=0.05,
                    help="output changes per cycle below which a flip-flop counts as idle")
parser.add_argument("--groups", type=int, default=12, help="idle ungated groups to list")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  power_parts  {message}")
    sys.exit(1)


def path(*parts):
    name = os.path.join(arguments.folder, *parts)
    if not os.path.isfile(name):
        fail(f"{name} is missing")
    return name


# ---------------------------------------------------------------------------
# Figures of the power check
# ---------------------------------------------------------------------------

try:
    report = json.load(open(path("report.json")))
except ValueError as error:
    fail(f"report.json cannot be read: {error}")

power_check = report.get("checks", {}).get("power")
if power_check is None:
    fail("report.json has no power check")
if power_check.get("status") != "pass":
    fail(f"the power check ended as {power_check.get('status')}")

PARTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]
figures = report.get("figures", {})
for key in ["power_mw", "workload_ns"] + [f"{part}_power_mw" for part in PARTS if part != "pad"]:
    if key not in figures:
        fail(f"report.json has no figure {key}")
total_mw = figures["power_mw"]
workload_ns = figures["workload_ns"]

# ---------------------------------------------------------------------------
# Clock period and instance groups
# ---------------------------------------------------------------------------

period_s = None
groups = {}
for line in open(path("power", "clocks.log")):
    words = line.split()
    if words[:1] == ["CLOCK"] and len(words) >= 3:
        if period_s is not None:
            fail("clocks.log names more than one clock")
        clock_name = words[1]
        period_s = float(words[2])
    elif words[:1] == ["GROUP"] and len(words) == 3:
        groups[words[2]] = words[1]
if period_s is None:
    fail("clocks.log has no CLOCK line")
if not groups:
    fail("clocks.log has no GROUP lines")
cycles = workload_ns * 1e-9 / period_s

# ---------------------------------------------------------------------------
# Instance power
# ---------------------------------------------------------------------------

instances = {}
with open(path("power", "instances.tsv")) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"instances.tsv has the columns {header}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} has {len(fields)} fields")
        try:
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"instances.tsv line {number} is not numeric")

# ---------------------------------------------------------------------------
# Pin activity
# ---------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
activity = {}
for number, line in enumerate(open(path("activity", "activity.tcl")), start=1):
    if not line.startswith('set "::so::activity('):
        continue
    match = ACTIVITY.match(line.rstrip("\n"))
    if not match:
        fail(f"activity.tcl line {number} is not read")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail("activity.tcl sets no activity")


def pin_activity(name):
    if name not in activity:
        fail(f"no activity for pin {name}")
    return activity[name]


# ---------------------------------------------------------------------------
# Macro Liberty
# ---------------------------------------------------------------------------

# Energy of the clock pin's rising and falling edges. Every value of a table
# must agree, since the pin's slew is not known here.
def clock_energy(liberty):
    text = open(liberty).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"{liberty} has no cell")
    pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{(.*?)\bpin\s*\(|\bbus\s*\(", text, re.S)
    body = pin.group(1) if pin else ""
    energy = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
        if not table:
            fail(f"{liberty} has no {edge} on the clock pin of {cell.group(1)}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{liberty} gives {sorted(values)} for {edge} of {cell.group(1)}'s clock pin")
        energy[edge] = values.pop()
    return cell.group(1), energy


macro_energy = {}
power_folder = os.path.join(arguments.folder, "power")
for name in sorted(os.listdir(power_folder)):
    if re.match(r"macro\d+\.lib$", name):
        cell, energy = clock_energy(os.path.join(power_folder, name))
        macro_energy[cell] = energy
if not macro_energy:
    fail("power/ has no macro Liberty")

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){}]+|\{[^}]*\})\s*\)")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


cells = {}
connections = {}
driver = {}
for statement in open(path("layout", "final.v")).read().split(";"):
    words = statement.split(None, 1)
    if not words or words[0] in DECLARATIONS:
        continue
    match = STATEMENT.match(statement)
    if not match:
        fail(f"netlist statement not read: {statement.strip()[:80]}")
    instance = plain(match.group(2))
    cells[instance] = match.group(1)
    pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
    connections[instance] = pins
    for pin in ("Y", "GCLK", "Q", "QN"):
        if pin in pins:
            driver[pins[pin]] = (instance, pin)
if not cells:
    fail("the netlist has no instances")


# A clock pin is gated when a clock gate output drives it, through buffers
# and inverters only.
def clock_source(net):
    for _ in range(64):
        if net not in driver:
            return None
        instance, pin = driver[net]
        if pin == "GCLK":
            return instance
        if pin != "Y" or set(connections[instance]) != {"A", "Y"}:
            return None
        net = connections[instance]["A"]
    fail(f"clock net {net} does not end within 64 stages")


# ---------------------------------------------------------------------------
# Parts of the power check
# ---------------------------------------------------------------------------

print(f"folder {arguments.folder}")
print(f"window 0 to {workload_ns:.3f} ns, {cycles:.1f} cycles of {clock_name} at {period_s * 1e12:.1f} ps")
print()
print(f"{'Part':<16}{'mW':>10}")
for part in PARTS:
    key = f"{part}_power_mw"
    if key in figures:
        print(f"{part:<16}{figures[key]:>10.3f}")
print(f"{'total':<16}{total_mw:>10.3f}")

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------

macros = sorted(name for name, values in instances.items() if values[0] in macro_energy)
if not macros:
    fail("instances.tsv holds no macro of the macro Liberty")

print()
print(f"{'Macro':<28}{'internal':>10}{'switching':>10}{'leakage':>10}{'clk edges':>10}"
      f"{'clk mW':>10}{'ce duty':>10}  enable register")
sums = defaultdict(float)
for macro in macros:
    cell, internal, switching, leakage, _ = instances[macro]
    energy = macro_energy[cell]
    clock_rate, _ = pin_activity(f"{macro}.clk")
    clock_mw = clock_rate / 2 * (energy["rise_power"] + energy["fall_power"]) * 1e-12 * 1e3
    _, enable_duty = pin_activity(f"{macro}.ce_in")

    # Enable register behind ce_in, through buffers and inverters, with the
    # share of cycles in which its true output is high
    net = connections[macro].get("ce_in")
    register = "none"
    while net in driver:
        instance, pin = driver[net]
        if pin in ("Q", "QN"):
            _, output_duty = pin_activity(f"{instance}.{pin}")
            register_duty = 1 - output_duty if pin == "QN" else output_duty
            register = f"{re.sub(r'[$]_[A-Z0-9_]+_$', '', instance)} ({register_duty:.4f})"
            break
        if set(connections[instance]) != {"A", "Y"}:
            break
        net = connections[instance]["A"]

    sums["internal"] += internal
    sums["switching"] += switching
    sums["leakage"] += leakage
    sums["clock"] += clock_mw
    sums["duty"] += enable_duty
    print(f"{macro:<28}{internal * 1e3:>10.4f}{switching * 1e3:>10.4f}{leakage * 1e3:>10.4f}"
          f"{clock_rate * period_s:>10.3f}{clock_mw:>10.4f}{enable_duty:>10.4f}  {register}")

liberty_mw = (sums["internal"] + sums["switching"] + sums["leakage"]) * 1e3
counted_mw = figures["macro_power_mw"] - liberty_mw
# Clock cycles at the pin beyond those with ce_in high, which a gated
# clock leaves out
clock_idle_mw = 0.0
for macro in macros:
    idle_per_second = pin_activity(f"{macro}.clk")[0] / 2 - pin_activity(f"{macro}.ce_in")[1] / period_s
    energy_pj = sum(macro_energy[instances[macro][0]].values())
    clock_idle_mw += max(idle_per_second, 0.0) * energy_pj * 1e-12 * 1e3
print()
print(f"macros {len(macros)}: Liberty {liberty_mw:.3f} mW (internal {sums['internal'] * 1e3:.3f}, "
      f"switching {sums['switching'] * 1e3:.3f}, leakage {sums['leakage'] * 1e3:.3f}), "
      f"counted beside Liberty {counted_mw:.3f} mW")
print(f"clock pins {sums['clock']:.3f} mW, {100 * sums['clock'] / total_mw:.1f}% of {total_mw:.3f} mW, "
      f"{clock_idle_mw:.3f} mW of it in cycles with ce_in low")
print(f"mean ce_in duty {sums['duty'] / len(macros):.4f}")

# ---------------------------------------------------------------------------
# Flip-flops by RTL register
# ---------------------------------------------------------------------------

registers = defaultdict(lambda: {"flops": 0, "gated": 0, "idle": 0, "idle_mw": 0.0, "mw": 0.0,
                                 "gates": set()})
flops = 0
gated_flops = 0
unused = []
for instance, group in groups.items():
    if group != "sequential" or instance in macro_energy or instances.get(instance, ("",))[0] in macro_energy:
        continue
    if instance not in connections:
        fail(f"sequential instance {instance} is not in the netlist")
    pins = connections[instance]
    if "CLK" not in pins:
        fail(f"flip-flop {instance} ({cells[instance]}) has no CLK")
    outputs = [pin for pin in ("Q", "QN") if pin in pins]
    if not outputs:
        unused.append(instance)
        continue
    rate, _ = pin_activity(f"{instance}.{outputs[0]}")
    changes = rate * period_s
    gate = clock_source(pins["CLK"])
    if instance not in instances:
        fail(f"flip-flop {instance} has no power")
    power_mw = instances[instance][4] * 1e3

    name = re.sub(r"[$]_[A-Z0-9_]+_$", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    register = registers[name]
    register["flops"] += 1
    register["mw"] += power_mw
    flops += 1
    if gate:
        register["gated"] += 1
        register["gates"].add(gate)
        gated_flops += 1
    elif changes < arguments.threshold:
        register["idle"] += 1
        register["idle_mw"] += power_mw

sequential_mw = sum(values["mw"] for values in registers.values())
sequential_mw += sum(instances[instance][4] for instance in unused) * 1e3
if abs(sequential_mw - figures["sequential_power_mw"]) > 0.01 * figures["sequential_power_mw"]:
    fail(f"flip-flops sum to {sequential_mw:.3f} mW against sequential {figures['sequential_power_mw']:.3f} mW")

idle = sorted((values["idle"], name) for name, values in registers.items() if values["idle"])
idle.reverse()
idle_flops = sum(count for count, _ in idle)
idle_mw = sum(registers[name]["idle_mw"] for _, name in idle)
print()
print(f"flip-flops {flops} ({sequential_mw:.3f} mW): {gated_flops} on gated clocks, {flops - gated_flops} ungated, "
      f"{idle_flops} ungated with output changes in under {100 * arguments.threshold:g}% of cycles "
      f"({idle_mw:.3f} mW)")
if unused:
    print(f"flip-flops with no output connected, left out: {len(unused)} ({unused[0]} and others)")
print()
print(f"{'Register':<36}{'flops':>8}{'gated':>8}{'idle':>8}{'idle mW':>10}{'uW each':>10}")
for count, name in idle[:arguments.groups]:
    register = registers[name]
    print(f"{name:<36}{register['flops']:>8}{register['gated']:>8}{count:>8}"
          f"{register['idle_mw']:>10.3f}{1e3 * register['idle_mw'] / count:>10.3f}")
rest = idle[arguments.groups:]
if rest:
    print(f"{'other ' + str(len(rest)) + ' registers':<36}{'':>8}{'':>8}{sum(count for count, _ in rest):>8}"
          f"{sum(registers[name]['idle_mw'] for _, name in rest):>10.3f}")

gated = sorted(name for name, values in registers.items() if values["gated"])
print()
print(f"{'Gated register':<36}{'flops':>8}{'gates':>8}{'mW':>10}{'uW each':>10}")
for name in gated:
    register = registers[name]
    print(f"{name:<36}{register['gated']:>8}{len(register['gates']):>8}{register['mw']:>10.3f}"
          f"{1e3 * register['mw'] / register['flops']:>10.3f}")

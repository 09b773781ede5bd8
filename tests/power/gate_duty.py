# ============================================================================
# gate_duty.py : load enable duties on the workload run
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    epilog="POWER_SIM holds the simulator command, which takes the files and the plusargs.")
parser.add_argument("design", help="design file of the revision (design.json or design_c1.json)")
parser.add_argument("folder", help="folder for the log")
parser.add_argument("--run", default="workload", help="bench run whose plusargs name this test")
parser.add_argument("--timeout", type=int, default=1800, help="seconds before the run is stopped")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  gate_duty  {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Design and bench files
# ---------------------------------------------------------------------------

simulator = os.environ.get("POWER_SIM", "")
if not simulator:
    fail("POWER_SIM is not set")
try:
    design = json.load(open(arguments.design))
except (OSError, ValueError) as error:
    fail(f"{arguments.design} cannot be read: {error}")

probe = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dcmp_power_probe.sv")
files = design["files"] + [probe] + design["bench"]["files"]
for name in files:
    if not os.path.isfile(name):
        fail(f"{name} is missing")

runs = [entry for entry in design["bench"]["plusargs"] if f"+test={arguments.run}" in entry.split()]
if len(runs) != 1:
    fail(f"{arguments.design} has {len(runs)} runs of test={arguments.run}")
period_ns = design["clocks"][0]["period_ns"]
plusargs = runs[0].split() + [f"+period_ns={period_ns}"]

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

os.makedirs(arguments.folder, exist_ok=True)
log_name = os.path.join(arguments.folder, f"{arguments.run}.log")
command = shlex.split(simulator) + files + plusargs
with open(log_name + ".cmd", "w") as cmd:
    cmd.write(" ".join(shlex.quote(word) for word in command) + "\n")
start = time.time()
try:
    with open(log_name, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"the run took over {arguments.timeout} s, see {log_name}")
seconds = time.time() - start

lines = open(log_name).read().splitlines()
if status != 0:
    fail(f"the simulator exited with {status}, see {log_name}")
if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
    fail(f"the bench did not pass, see {log_name}")

# ---------------------------------------------------------------------------
# Duties
# ---------------------------------------------------------------------------

DUTY = re.compile(r"^DUTY (\S+) (\d+) (\d+)$")
counts = {}
for line in lines:
    match = DUTY.match(line.strip())
    if match:
        counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
for name in ("cycles", "reset", "unknown", "u_ingress.skid_q", "u_ingress.stage_data_q"):
    if name not in counts:
        fail(f"the log has no count of {name}")
cycles = counts["cycles"][0]
if cycles == 0:
    fail("the run counted no cycle")

print(f"run {' '.join(plusargs)} on {arguments.design}: {cycles} cycles, {counts['reset'][0]} in reset, "
      f"{counts['unknown'][0]} with an unknown term, {seconds:.0f} s")
print()
print(f"{'Enable':<36}{'cycles at 1':>12}{'duty':>10}")
for name, (count, total) in counts.items():
    if name in ("cycles", "reset", "unknown"):
        continue
    print(f"{name:<36}{count:>12}{100 * count / total:>9.2f}%")

#!/usr/bin/env python3
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SIMULATION = os.path.join(REPOSITORY, "scripts/scan_shift_sim.py")

FLOP = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\)")

if len(sys.argv) < 3:
    sys.exit("usage: scan_shift_bad.py WORK_FOLDER NETLIST [LINKED_NETLIST ...]")
work = os.path.abspath(sys.argv[1])
netlist = sys.argv[2]
linked = sys.argv[3:]
os.makedirs(work, exist_ok=True)
text = open(netlist).read()

# FLOPS AND DIRECT LINKS
flops = []
for match in FLOP.finditer(text):
    pins = dict(PIN.findall(match[3]))
    flops.append({"name": match[2], "pins": pins, "name_span": match.span(2), "span": match.span(3)})
if len(flops) < 20:
    sys.exit(f"{netlist}: only {len(flops)} scan flops")
by_scan_input = {flop["pins"]["SI"]: flop for flop in flops if "SI" in flop["pins"]}


def successor(flop):
    return by_scan_input.get(flop["pins"].get("QN"))


# A run of eight flops linked QN to SI without buffers, taken from the middle of the file.
run = None
for start in flops[len(flops) // 2:] + flops:
    run = [start]
    while len(run) < 8 and successor(run[-1]) is not None:
        run.append(successor(run[-1]))
    if len(run) == 8:
        break
if run is None or len(run) < 8:
    sys.exit(f"{netlist}: no eight directly linked scan flops")


def rewire(changes):
    edited = text
    for flop, pin, net in sorted(changes, key=lambda change: -change[0]["span"][0]):
        begin, end = flop["span"]
        body = edited[begin:end]
        body, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\s]*)\)", lambda _: f".{pin}({net})", body)
        if count != 1:
            sys.exit(f"{flop['name']}: pin {pin} not found")
        edited = edited[:begin] + body + edited[end:]
    return edited


def rename(flop, name):
    begin, end = flop["name_span"]
    return text[:begin] + name + text[end:]


# The flop at the end of a chain, behind the highest scan_out bit that this netlist drives.
by_output = {flop["pins"].get("QN"): flop for flop in flops}
buffers = {pins["Y"]: pins["A"] for cell, pins in
           ((cell, dict(PIN.findall(body))) for cell, body in
            re.findall(r"^ ((?:BUF|HB)\w+) (?:\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S))
           if "Y" in pins and "A" in pins}
assigns = dict(re.findall(r"^\s*assign\s+(scan_out\[\d+\])\s*=\s*(\\\S+ |[^\s;]+)\s*;", text, re.M))
chain_end = None
for bit in sorted(range(64), reverse=True):
    net = assigns.get(f"scan_out[{bit}]", f"scan_out[{bit}]")
    while net not in by_output and net in buffers:
        net = buffers[net]
    if net in by_output:
        chain_end = by_output[net]
        break
if chain_end is None:
    sys.exit(f"{netlist}: no flop found behind any scan_out bit")

first, last = run[2], run[6]
faults = {
    "si_tied_low": (rewire([(run[3], "SI", "1'b0")]), r"cannot be traced: it reaches a constant 0"),
    "si_swapped": (rewire([(first, "SI", last["pins"]["SI"]), (last, "SI", first["pins"]["SI"])]),
                   r"scan flops are on no chain"),
    "se_tied_low": (rewire([(run[4], "SE", "1'b0")]), r"mismatches and \d+ X in"),
    "clock_tied_low": (rewire([(run[5], "CLK", "1'b0")]), r"mismatches and [1-9]\d* X in"),
    "clock_from_scan_en": (rewire([(run[6], "CLK", "scan_en")]), r"is clocked by \S+ and \S+"),
    "synchronizer_at_end": (rename(chain_end, r"\u_fault_sync.stage1$_DFF_P_ "),
                            r"ends on the synchronizer first stage"),
}

# RUNS
missed = []
for name, (edited, reason) in faults.items():
    path = os.path.join(work, f"{name}.v")
    open(path, "w").write(edited)
    result = subprocess.run([sys.executable, SIMULATION, path] + linked + ["--work", os.path.join(work, name)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(work, f"{name}.log"), "w").write(result.stdout)
    caught = result.returncode != 0 and re.search(reason, result.stdout)
    print(f"{'caught' if caught else 'MISSED'} {name} (exit {result.returncode})")
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            print(f"  {line}")
    if not caught:
        missed.append(name)

print("scan shift faults: " + ("FAIL, missed " + ", ".join(missed) if missed else "all caught"))
sys.exit(1 if missed else 0)

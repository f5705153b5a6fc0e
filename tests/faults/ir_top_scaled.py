#!/usr/bin/env python3
# Writes the top drop check's power inputs with every power, the top's cells and the partitions'
# runs, scaled so that the worst drop of a clean run lands 5% over the limit on the check's own
# basis. The check must then fail.
import argparse
import csv
import json
import os
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--clean", required=True, help="the clean run's output folder, with worst.json")
parser.add_argument("--power", required=True)
parser.add_argument("--levels", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--configs", default="signoff", help="the partitions' sign-off configurations, by run name")
parser.add_argument("--over", type=float, default=1.05)
options = parser.parse_args()

worst = json.load(open(os.path.join(options.clean, "worst.json")))
own = worst["total_pct"] - worst["top_pct"]
if worst["top_pct"] <= 0.0:
    sys.exit(f"clean run's worst point has no drop of the top's own: {worst}")
scale = (options.over * worst["limit_pct"] - own) / worst["top_pct"]
os.makedirs(options.out, exist_ok=True)

# TOP CELLS
with open(options.power) as source, open(os.path.join(options.out, "instances.tsv"), "w") as target:
    rows = csv.DictReader(source, delimiter="\t")
    writer = csv.DictWriter(target, fieldnames=rows.fieldnames, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    count = 0
    for row in rows:
        row["total_w"] = repr(float(row["total_w"]) * scale)
        writer.writerow(row)
        count += 1
if count == 0:
    sys.exit(f"{options.power}: no instances")

# PARTITION RUNS
# The check holds each partition's placed power (its instance table plus the fixed power that its
# configuration adds to each macro, power.macro_mw) to its run's figure, so both scale: a row of
# a master with an added power P becomes scale x (row + P) - P, and the check's sum is then the
# scaled figure.
def macro_adders(run_name):
    adders = {}
    pending = [os.path.join(options.configs, f"{run_name}.toml")]
    while pending:
        settings = tomllib.load(open(pending.pop(), "rb"))
        included = settings.get("include", [])
        pending += [included] if isinstance(included, str) else included
        for master, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
            adders[master] = float(milliwatts) / 1000.0
    return adders


levels = os.path.join(options.out, "levels")
scaled = 0
for name in sorted(os.listdir(options.levels)):
    run = os.path.realpath(os.path.join(options.levels, name))
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        continue
    folder = os.path.join(levels, name)
    os.makedirs(folder, exist_ok=True)
    for entry in os.listdir(run):
        if entry not in ("report.json", "power") and not os.path.lexists(os.path.join(folder, entry)):
            os.symlink(os.path.join(run, entry), os.path.join(folder, entry))
    report = json.load(open(report_path))
    if "power_mw" in report.get("figures", {}):
        report["figures"]["power_mw"] *= scale
        scaled += 1
    json.dump(report, open(os.path.join(folder, "report.json"), "w"))
    power = os.path.join(run, "power")
    if os.path.isdir(power):
        os.makedirs(os.path.join(folder, "power"), exist_ok=True)
        for entry in os.listdir(power):
            if entry != "instances.tsv":
                os.symlink(os.path.join(power, entry), os.path.join(folder, "power", entry))
        table = os.path.join(power, "instances.tsv")
        if os.path.isfile(table):
            adders = macro_adders(report["name"])
            with open(table) as source, open(os.path.join(folder, "power", "instances.tsv"), "w") as target:
                rows = csv.DictReader(source, delimiter="\t")
                writer = csv.DictWriter(target, fieldnames=rows.fieldnames, delimiter="\t", lineterminator="\n")
                writer.writeheader()
                for row in rows:
                    adder = adders.get(row["cell"], 0.0)
                    row["total_w"] = repr((float(row["total_w"]) + adder) * scale - adder)
                    writer.writerow(row)
if scaled == 0:
    sys.exit(f"{options.levels}: no run with a power figure")
print(f"every power times {scale:.4f}: clean worst {worst['total_pct']:.3f}% ({own:.3f}% the partition's own), "
      f"aimed at {options.over * worst['limit_pct']:.3f}% against {worst['limit_pct']}%")

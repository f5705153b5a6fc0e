# Writes a reference run's instance power for the cells that a trial database holds.
import csv
import sys

import odb

from layout_db import arguments, read_block

reference, database, out = arguments(3, "scripts/trial_power.py INSTANCES.tsv DB OUT.tsv")[:3]
block = read_block(database)
names = {inst.getName().replace("\\", "") for inst in block.getInsts()}

with open(reference) as table:
    reader = csv.DictReader(table, delimiter="\t")
    rows = list(reader)
    columns = reader.fieldnames
if not rows:
    sys.exit(f"FAIL trial power: {reference} has no instances")

kept = [row for row in rows if row["instance"] in names]
total = sum(float(row["total_w"]) for row in rows)
share = sum(float(row["total_w"]) for row in kept)
if share <= 0.0:
    sys.exit(f"FAIL trial power: no powered instance of {reference} is in {database}")

# The trial's own cells carry the reference's whole power, since its repair and tree cells have
# other names.
scale = total / share
for row in kept:
    for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
        row[column] = repr(float(row[column]) * scale)
with open(out, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=columns, delimiter="\t")
    writer.writeheader()
    writer.writerows(kept)
print(f"trial power: {len(kept)} of {len(rows)} instances, {1000 * share:.2f} of {1000 * total:.2f} mW, "
      f"scaled by {scale:.3f}")

import os
import re
import sys

import odb

# Physical-only cells: taps, fill, decap, end caps and antenna diodes.
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"pass {text}")


def note(text):
    print(f"note {text}")


def physical_only(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_NAMES)


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"cannot read database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


# Makefile lines that a level's configuration may hold. Any other line stops the check, so that
# a setting written in an unexpected form is never skipped unseen.
ASSIGNMENT = re.compile(r"\s*(?:export\s+|override\s+)?([A-Za-z_]\w*)\s*(?:\?=|:=|::=|\+=|=)\s*(.*?)\s*$")
DIRECTIVE = re.compile(r"\s*(?:-?include|sinclude|export|unexport)(?:\s+\S.*)?$")


def read_settings(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read configuration {path}")
    settings = {}
    continued = False
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if continued:
            continued = text.endswith("\\")
            continue
        continued = text.endswith("\\")
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        match = ASSIGNMENT.match(text)
        if match:
            settings[match[1]] = match[2].rstrip("\\").strip()
        elif not DIRECTIVE.match(text):
            raise RuntimeError(f"{path}:{number}: line not understood: {text.strip()}")
    return settings


def arguments(count, usage):
    if len(sys.argv) <= count:
        raise RuntimeError(f"usage: openroad -no_init -exit -python {usage}")
    return sys.argv[1:]


def run(main):
    try:
        main()
    except Exception as error:
        fail(f"check could not run: {error}")
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)

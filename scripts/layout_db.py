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
ASSIGNMENT = re.compile(r"\s*(?:export\s+|override\s+)?([A-Za-z_]\w*)\s*(\?=|:=|::=|\+=|=)\s*(.*?)\s*$")
DIRECTIVE = re.compile(r"\s*(?:-?include|sinclude|export|unexport)(?:\s+\S.*)?$")
INCLUDE = re.compile(r"\s*include\s+(.+?)\s*$")
INNERMOST = re.compile(r"\$[({]([^(){}$]*)[)}]")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# Variables, $(dir) and $(abspath), as far as an include line needs them
def expand(text, settings, where):
    def one(match):
        words = match[1].split(None, 1)
        if len(words) == 1 and words[0] in settings:
            return settings[words[0]]
        if len(words) == 2 and words[0] == "dir":
            return os.path.dirname(words[1]) + "/"
        if len(words) == 2 and words[0] == "abspath":
            return os.path.abspath(words[1])
        raise RuntimeError(f"{where}: cannot expand {match[0]}")
    while INNERMOST.search(text):
        text = INNERMOST.sub(one, text)
    if "$" in text:
        raise RuntimeError(f"{where}: cannot expand {text}")
    return text


# A level may include another level's configuration, as a derivative does: a plain include is
# read in place, with DESIGN_CONFIG set as the flow sets it and paths from the repository's root.
# Optional includes (-include) hold generated outlines and are not read.
def read_settings(path, settings=None, depth=0):
    if not os.path.isfile(path):
        raise RuntimeError(f"cannot read configuration {path}")
    if depth > 4:
        raise RuntimeError(f"{path}: includes nested too deep")
    if settings is None:
        settings = {"DESIGN_CONFIG": os.path.abspath(path)}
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
        included = INCLUDE.match(text)
        if match:
            if match[2] != "?=" or match[1] not in settings:
                settings[match[1]] = match[3].rstrip("\\").strip()
        elif included:
            for name in expand(included[1], settings, f"{path}:{number}").split():
                read_settings(os.path.join(REPOSITORY, name), settings, depth + 1)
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

# DEF component reader

import re
import sys

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
    re.S)


# report a failure and stop
def fail(tag, message):
    print(f"{tag}: FAIL {message}")
    sys.exit(1)


# read units, die box and components (name, master, position, orient)
def read_def(path, tag):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(tag, f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(tag, f"{path} has no UNITS, DIEAREA or COMPONENTS section")

    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(tag, f"{path}: unparsed component '{statement[:80]}'")
        name, master, x, y, orient = match.groups()
        position = None if x is None else (int(x), int(y))
        components.append((name, master, position, orient))

    declared = int(section.group(1))
    if declared != len(components):
        fail(tag, f"{path} declares {declared} components and lists {len(components)}")
    if not components:
        fail(tag, f"{path} lists no components")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), components


# read each LEF macro's width, height and class in um
def read_lef_sizes(paths, tag):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(tag, f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size:
                fail(tag, f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                     " ".join(kind.group(1).split()) if kind else "")
    if not sizes:
        fail(tag, "no LEF macro read")
    return sizes

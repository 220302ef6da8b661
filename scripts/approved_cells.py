#!/usr/bin/env python3
# ===========================================================================
# approved_cells.py: yield-approved subset of sky130_fd_sc_hd
# ===========================================================================

import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"

CELL_GROUP = re.compile(rb'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)
FF_GROUP = re.compile(rb'\bff\s*\([^)]*\)\s*\{([^}]*)\}')
CLEAR = re.compile(rb'^\s*clear\s*:', re.M)
PRESET = re.compile(rb'^\s*preset\s*:', re.M)

LEF_MACRO = re.compile(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', re.M | re.S)
LEF_CLASS = re.compile(r'^\s*CLASS\s+([^;]+);', re.M)

USAGE = """usage: approved_cells.py OUTDIR

Writes approved_cells.txt, removed_cells.txt and dont_use.txt for the
sky130_fd_sc_hd library of $PDK_ROOT into OUTDIR. A folder whose name
begins with '-' is given as ./NAME."""

COMPLEX_GATE = re.compile(r'^(a2111|o2111|a311|o311|a32|o32)(o|oi|a|ai)$')
DRIVE = re.compile(r'^(.*)_(\d+)$')


def fail(message):
    print(f"approved_cells: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty cells and their flip-flop groups
def read_liberty(lib_dir):
    files = sorted(lib_dir.glob("*.lib"))
    if not files:
        fail(f"no Liberty file in {lib_dir}")
    cells = {}
    for path in files:
        text = path.read_bytes()
        starts = list(CELL_GROUP.finditer(text))
        if not starts:
            fail(f"no cell in {path}")
        for index, match in enumerate(starts):
            name = match.group(1).decode()
            if not name.startswith(PREFIX):
                continue
            if name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            set_and_reset = any(CLEAR.search(group) and PRESET.search(group)
                                for group in FF_GROUP.findall(body))
            cells[name] = set_and_reset
    return files, cells


# LEF classes, and the physical-only cells that have no Liberty view
def read_lef(lef_file):
    if not lef_file.is_file():
        fail(f"missing {lef_file}")
    classes = {}
    for match in LEF_MACRO.finditer(lef_file.read_text()):
        found = LEF_CLASS.search(match.group(2))
        classes[match.group(1)] = " ".join(found.group(1).split()) if found else ""
    if not classes:
        fail(f"no MACRO in {lef_file}")
    return classes


def removal_reason(name, lef_class, set_and_reset):
    short = name[len(PREFIX):]
    match = DRIVE.match(short)
    family = match.group(1) if match else short
    drive = int(match.group(2)) if match else None

    if short.startswith("lpflow_"):
        return "low-power cell (lpflow)"
    if family.endswith("lp"):
        return "low-power variant"
    if family in ("probe_p", "probec_p"):
        return "probe cell"
    if COMPLEX_GATE.match(family):
        return f"complex gate ({family})"
    if family.startswith("mux4"):
        return "four-input multiplexer"
    if set_and_reset:
        return "flip-flop with set and reset"

    # Spacer, tap and antenna cells carry a width in the suffix, not a drive.
    if lef_class == "CORE" and drive in (12, 16) and not family.startswith("clkbuf"):
        return f"drive {drive}"
    return None


def main():
    arguments = sys.argv[1:]
    if "-h" in arguments or "--help" in arguments:
        print(USAGE)
        sys.exit(0)
    options = [argument for argument in arguments if argument.startswith("-")]
    if options:
        fail(f"unknown option {options[0]}\n{USAGE}")
    if len(arguments) != 1:
        fail(f"expected one output folder\n{USAGE}")
    out_dir = Path(arguments[0])
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"

    lib_files, liberty = read_liberty(kit / "lib")
    classes = read_lef(kit / "lef" / "sky130_fd_sc_hd.lef")

    missing = sorted(name for name in liberty if name not in classes)
    if missing:
        fail(f"Liberty cells without a LEF macro: {' '.join(missing)}")

    # Fill and tap cells have no timing view but are placed by the flow.
    physical = {name: False for name, lef_class in classes.items()
                if name not in liberty and lef_class.startswith("CORE ")
                and name.startswith(PREFIX)}

    approved = []
    removed = []
    for name in sorted({**liberty, **physical}):
        reason = removal_reason(name, classes[name], liberty.get(name, False))
        if reason:
            removed.append((name, reason))
        else:
            approved.append(name)

    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "approved_cells.txt").write_text("".join(f"{name}\n" for name in approved))
    width = max(len(name) for name, _ in removed)
    (out_dir / "removed_cells.txt").write_text(
        "".join(f"{name:<{width}}  {reason}\n" for name, reason in removed))
    (out_dir / "dont_use.txt").write_text(" ".join(name for name, _ in removed) + "\n")

    print(f"approved_cells: {len(lib_files)} Liberty files, {len(liberty)} timed and "
          f"{len(physical)} physical-only cells, {len(approved)} approved, "
          f"{len(removed)} removed, in {out_dir}")


if __name__ == "__main__":
    main()

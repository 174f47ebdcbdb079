"""usage: python3 flow/common/handoff.py FOLDER LEVEL... [--signoff build/signoff]"""
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["ss", "ff", "tt"]
MODES = ["func", "shift"]
VIEWS = [("{level}.gds", "layout"),
         ("{level}.lef", "abstract"),
         ("{level}.v", "netlist")] + \
        [(f"{{level}}_{corner}.lib", f"timing model at {corner.upper()}") for corner in CORNERS] + \
        [(f"{{level}}_{corner}.spef", f"parasitics for {corner.upper()}") for corner in CORNERS] + \
        [(f"{{level}}_{mode}.sdc", f"constraints of the {mode} mode") for mode in MODES]

SRAM_NOTE = ("The SRAM fakeram_256x64 has a typical view only, which served this corner "
             "with the derate of the functional constraints, so figures that rest on it are estimates.")
SLICE_NOTE = "The slices were read through their abstract and Liberty views, so arcs through a slice are estimates."


def liberty_note(level):
    return SRAM_NOTE + (" " + SLICE_NOTE if level == "tbu_top" else "")


# LIBERTY
def mark_liberty(path, level, corner):
    """Puts the estimate note into the library's comment attribute."""
    text = path.read_text()
    header = re.search(rf"^library\s*\(\s*{level}_{corner}\s*\)\s*\{{\n", text, re.M)
    if not header:
        raise ValueError(f"{path}: no library ({level}_{corner}) header")
    note = f'  comment : "Estimate. {liberty_note(level)}";\n'
    comment = re.compile(r"^\s*comment\s*:.*;\n", re.M)
    first = comment.search(text, header.end())
    if first and not re.search(r"^\s*\w+\s*\(", text[header.end():first.start()], re.M):
        text = text[:first.start()] + note + text[first.end():]
    else:
        text = text[:header.end()] + note + text[header.end():]
    path.write_text(text)


# PARASITICS
def spef_body(path):
    """The file without its date line, which is all that a second extraction changes."""
    return [line for line in path.read_text().splitlines() if not line.startswith("*DATE")]


def spef_note(folder, level):
    first = spef_body(folder / f"{level}_{CORNERS[0]}.spef")
    same = all(spef_body(folder / f"{level}_{corner}.spef") == first for corner in CORNERS[1:])
    if same:
        names = [corner.upper() for corner in CORNERS]
        return (f"The {', '.join(names[:-1])} and {names[-1]} files carry the same parasitics "
                "and differ only in their date, because the kit's extraction rules hold one process corner.")
    return "The SPEF files differ between corners."


# SIGN-OFF
def verdict(signoff, level):
    report = signoff / level / "report.json"
    if not report.is_file():
        return f"no sign-off report in {report.parent}, so these views are not shown to come from a signed-off database"
    result = json.loads(report.read_text()).get("verdict", "none")
    if result == "PASS":
        return f"SIGNOFF PASS ({report})"
    return f"SIGNOFF {result} ({report}), so this level is not signed off"


def revision():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("folder", type=Path)
    parser.add_argument("levels", nargs="+", choices=["tbu_slice", "tbu_top"])
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    args = parser.parse_args()

    # CONTENTS
    expected = {level: [name.format(level=level) for name, _ in VIEWS] for level in args.levels}
    problems = []
    for entry in sorted(args.folder.iterdir()):
        if entry.name not in args.levels and entry.name not in ("README", "MANIFEST"):
            problems.append(f"{entry} is not part of this hand-off; remove it")
    for level, names in expected.items():
        found = sorted(path.name for path in (args.folder / level).glob("*"))
        problems += [f"{args.folder / level / name} is missing or empty" for name in names
                     if not (args.folder / level / name).is_file() or (args.folder / level / name).stat().st_size == 0]
        problems += [f"{args.folder / level / name} is not a hand-off view" for name in found if name not in names]
    if problems:
        print("\n".join(f"handoff: {problem}" for problem in problems))
        return 1

    for level in args.levels:
        for corner in CORNERS:
            mark_liberty(args.folder / level / f"{level}_{corner}.lib", level, corner)

    # README
    lines = ["Rigaudon-TBU hand-off views", "",
             f"Written by make handoff at revision {revision()} from the final databases of each level.", ""]
    for level in args.levels:
        lines += [level, "-" * len(level), f"Sign-off: {verdict(args.signoff, level)}.", ""]
        lines += [f"  {name.format(level=level):<22} {kind}" for name, kind in VIEWS]
        lines += ["", "Notes:",
                  f"* Liberty: {liberty_note(level)} Each file says so in its comment attribute.",
                  f"* SPEF: {spef_note(args.folder / level, level)}",
                  f"* SDC: written by write_sdc from constraints/{level}_MODE.sdc on the final database. "
                  "Port budgets refer to the register nearest the mean clock arrival of the layout. "
                  "The reasons for the exceptions are given in the source files.", ""]
    (args.folder / "README").write_text("\n".join(lines))

    # MANIFEST
    files = ["README"] + [f"{level}/{name}" for level in args.levels for name in expected[level]]
    manifest = [f"{hashlib.sha256((args.folder / name).read_bytes()).hexdigest()}  {name}" for name in files]
    (args.folder / "MANIFEST").write_text("\n".join(manifest) + "\n")
    print("\n".join(lines))
    print("\n".join(manifest))
    return 0


if __name__ == "__main__":
    sys.exit(main())

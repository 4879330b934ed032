#!/usr/bin/env python3
"""Hand-off views of both revisions in build/handoff, with their manifest."""
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "handoff"
CORNERS = ("slow", "typical", "fast")

# Build folder of each level, and the period that each revision's functional constraints take
REVISIONS = {
    "base": {
        "clock": "clk 1.149 ns (870 MHz)",
        "rfe_slice": "build/rfe_slice",
        "rfe_top": "build/rfe_top",
        "period": None,
    },
    "900": {
        "clock": "clk 1.111 ns (900 MHz)",
        "rfe_slice": "build/rfe_slice_900",
        "rfe_top": "build/rfe_top_900",
        "period": {"rfe_slice": ("CLK_PERIOD", 1111, "eco/rfe_slice_900.func.sdc"),
                   "rfe_top": ("CLK_PERIOD_PS", 1111, "eco/rfe_top_900.func.sdc")},
    },
}


def spef_sources(final, level):
    """One SPEF per corner where the flow writes them, else the single one."""
    by_corner = [final / f"{level}_{corner}.spef" for corner in CORNERS]
    if all(path.exists() for path in by_corner):
        return [("spef", corner, path) for corner, path in zip(CORNERS, by_corner)]
    return [("spef", "all", final / f"{level}.spef")]


def plan(settings, level):
    """(view, corner, sources, file name) of every file of one level."""
    build = ROOT / settings[level]
    final = build / "final"
    items = [
        ("gds", "-", [final / f"{level}.gds"], f"{level}.gds"),
        ("netlist", "-", [final / f"{level}.v"], f"{level}.v"),
    ]
    for view, corner, path in spef_sources(final, level):
        name = f"{level}.spef" if corner == "all" else f"{level}_{corner}.spef"
        items.append((view, corner, [path], name))

    # Constraints by mode; the 900 MHz functional file is the base file at the new period, then
    # the revision's own file
    func = [ROOT / "constraints" / f"{level}.func.sdc"]
    if settings["period"]:
        func.append(ROOT / settings["period"][level][2])
    items.append(("sdc func", "-", func, f"{level}.func.sdc"))
    items.append(("sdc shift", "-", [ROOT / "constraints" / f"{level}.shift.sdc"], f"{level}.shift.sdc"))

    if level == "rfe_slice":
        views = build / "views"
        items.append(("lef", "-", [views / "rfe_slice.lef"], "rfe_slice.lef"))
        for corner in CORNERS:
            name = f"rfe_slice_{corner}.lib"
            items.append(("liberty", corner, [views / name], name))
    return items


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    return str(path.relative_to(ROOT))


def main():
    # Check every input before anything is copied
    work = [(revision, level, item) for revision, settings in REVISIONS.items()
            for level in ("rfe_slice", "rfe_top") for item in plan(settings, level)]
    missing = sorted({relative(source) for _, _, (_, _, sources, _) in work
                      for source in sources if not source.is_file()})
    if missing:
        print(f"FAIL  {len(missing)} hand-off input(s) missing; build them first (make signoff builds every one):")
        for path in missing:
            print(f"  missing {path}")
        return 1

    if OUT.exists():
        shutil.rmtree(OUT)
    rows = []
    extraction = {}
    for revision, level, (view, corner, sources, name) in work:
        target = OUT / revision / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if view == "sdc func" and len(sources) > 1:
            variable, period, _ = REVISIONS[revision]["period"][level]
            with open(target, "w") as out:
                out.write(f"# {level} functional mode, {REVISIONS[revision]['clock']}\n")
                out.write(f"set ::env({variable}) {period}\n")
                for source in sources:
                    out.write(f"\n# {relative(source)}\n")
                    out.write(source.read_text())
        else:
            shutil.copyfile(sources[0], target)
        if view == "spef":
            extraction.setdefault(f"{revision} {level}", []).append(corner)
        size = target.stat().st_size
        print(f"{revision:5s} {level:10s} {view:10s} {corner:8s} {size / 1e6:9.1f} MB  {relative(target)}", flush=True)
        rows.append((revision, level, view, corner, relative(target), size, sha256(target),
                     " + ".join(relative(source) for source in sources)))

    # Manifest
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty"],
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "not a git checkout"
    if all(corners == ["all"] for corners in extraction.values()):
        spef_notes = ["The platform's extraction rules (rcx_patterns.rules) have one corner, so each level has "
                      "one SPEF, which serves the slow, typical and fast corners alike."]
    else:
        spef_notes = [f"SPEF of {key}: " + ("one file for every corner" if corners == ["all"] else ", ".join(corners))
                      for key, corners in extraction.items()]
    manifest = OUT / "manifest.tsv"
    with open(manifest, "w") as out:
        out.write("# Ntcheu-RFE hand-off views, written by scripts/handoff.py\n")
        out.write(f"# Commit: {commit}\n")
        for revision, settings in REVISIONS.items():
            out.write(f"# Revision {revision}: {settings['clock']}, from {settings['rfe_slice']} and {settings['rfe_top']}\n")
        for note in spef_notes:
            out.write(f"# {note}\n")
        out.write("# The 900 MHz functional constraints are the base file with the period set ahead of it, then the "
                  "revision's own file.\n")
        out.write("revision\tlevel\tview\tcorner\tfile\tbytes\tsha256\tsource\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"PASS  {len(rows)} files in {relative(OUT)}, manifest {relative(manifest)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write designs/rfe_slice.json and designs/rfe_top.json from the source tree.

Generated files: run `python3 scripts/design_json.py` after adding or removing a source file.
"""
import json
import pathlib
import re

root = pathlib.Path(__file__).resolve().parent.parent


def sources(*folders):
    files = []
    for folder in folders:
        found = sorted((root / folder).glob("*.sv"), key=lambda p: (not p.stem.endswith("_pkg"), p.name))
        files += [str(p.relative_to(root)) for p in found]
    return files


def plusargs(bench):
    text = (root / bench).read_text()
    block = re.search(r"case \(test_name\)(.*?)endcase", text, re.S)
    names = re.findall(r'^\s*"([a-z0-9_]+)"\s*:', block.group(1), re.M) if block else []
    if not names:
        raise SystemExit(f"no test names found in {bench}")
    return [f"+test={name}" for name in names]


def design(top, files, bench_top, bench_files, bench_plusargs, platform_flow, sdc):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.149, "target_ns": 1.149}],
        "reset": {"port": "rst_n", "active": "low", "sync": top == "rfe_slice"},
        "bench": {
            "top": bench_top,
            "files": bench_files,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": bench_plusargs,
        },
        "spec": "doc/specification.rst",
        "model": "model/ref/slice.py",
        "macros": ["fakeram_256x128", "fakeram_256x64"] + (["rfe_slice"] if top == "rfe_top" else []),
        "platform": "asap7",
        "flow": {"config": platform_flow, "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


slice_files = sources("rtl/slice")
top_files = sources("rtl/common", "rtl/slice", "rtl/top")

slice_design = design(
    "rfe_slice", slice_files, "rfe_slice_tb",
    sources("tb/slice"), plusargs("tb/slice/rfe_slice_tb.sv"),
    "flow/slice/config.mk", ["constraints/rfe_slice.func.sdc"])

# Run the two tests of the crossing after a late or partial reset in one simulation, from an
# all-ones start, which keeps the bench within sign-off's 12 runs and powers the APB side up
# holding a request
combined = ["pclk_late", "apb_reset_command"]
top_plusargs = [arg for arg in plusargs("tb/top/rfe_top_tb.sv") if arg.removeprefix("+test=") not in combined]
top_plusargs.append(f"+test={','.join(combined)} +verilator+rand+reset+1")

top_design = design(
    "rfe_top", top_files, "rfe_top_tb",
    sources("tb/top"), top_plusargs,
    "flow/top/config.mk", ["constraints/rfe_top.func.sdc"])
top_design["more_resets"] = [{"port": "presetn", "active": "low", "sync": False}]
top_design["clocks"].append({"port": "pclk", "period_ns": 10.0, "target_ns": 10.0})

(root / "designs").mkdir(exist_ok=True)
for name, data in (("rfe_slice", slice_design), ("rfe_top", top_design)):
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(data, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}: {len(data['files'])} sources, {len(data['bench']['plusargs'])} runs")

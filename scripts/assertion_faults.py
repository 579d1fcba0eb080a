#!/usr/bin/env python3
# ============================================================================
# assertion_faults.py  Each RTL assertion fires on its planted fault
# ============================================================================

import argparse
import json
import re
import shutil
import sys
from collections import OrderedDict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import PROJECT, CheckError, cell_models, main_guard, simulate  # noqa: E402

BASE_DESIGN = "design.json"


def read_cases(path):
    """Cases in file order, each with its assertion, file, run, design and
    edits. The design column is optional and names the design file."""
    cases = OrderedDict()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (6, 7):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, not 6 or 7")
        name, assertion, file, run, pattern, replacement = fields[:6]
        design = fields[6] if len(fields) == 7 else BASE_DESIGN
        case = cases.setdefault(name, {"assertion": assertion, "file": file, "run": run, "design": design,
                                       "edits": []})
        if (case["assertion"], case["file"], case["run"], case["design"]) != (assertion, file, run, design):
            raise CheckError(f"{path}:{number}: case {name} changes its assertion, file, run or design")
        case["edits"].append((pattern, replacement))
    if not cases:
        raise CheckError(f"{path}: no case")
    return cases


def read_design(name):
    """A design file, with the core period of its first clock and the text
    of its defines, RTL and bench together."""
    path = PROJECT / name
    if not path.is_file():
        raise CheckError(f"design file {name} not found")
    design = json.loads(path.read_text())
    design["period_ns"] = float(design["clocks"][0]["period_ns"])
    lines = []
    for define in (design.get("defines") or []) + (design["bench"].get("defines") or []):
        macro, _, value = define.partition("=")
        lines.append(f"`define {macro} {value}".rstrip() + "\n")
    design["define_text"] = "".join(lines)
    return design


def simulate_copy(work, design, run, file=None, edits=()):
    """A copy of the design's RTL with the edits applied to one file, run
    once; returns the exit code and the log, or None and the failed edit."""
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    files = []
    for source in design["files"]:
        target = work / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(PROJECT / source, target)
        files.append(target)
    if edits:
        edited = work / "rtl" / file
        text = edited.read_text()
        for pattern, replacement in edits:
            text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
            if count != 1:
                return None, pattern
        edited.write_text(text)

    # Defines stand in a file ahead of the sources, which form one
    # compilation unit, so no option of the simulator is needed.
    defines = work / "defines.sv"
    defines.write_text(design["define_text"])
    bench = [PROJECT / source for source in design["bench"]["files"]]
    return simulate(work, [defines, design["cells"], *files, *bench], design["bench"]["top"],
                    [f"+test={run}", f"+period_ns={design['period_ns']}"], work / "run.log")


def verdict_of(log):
    return "BENCH PASS" if "BENCH PASS" in log else "BENCH FAIL" if "BENCH FAIL" in log else "no verdict"


def run_case(name, case, designs, out_dir):
    code, log = simulate_copy(out_dir / name, designs[case["design"]], case["run"], case["file"], case["edits"])
    if code is None:
        return f"FAULT: {name}: the edit '{log}' matches nothing in {case['file']}"
    fired = re.search(rf"\.{re.escape(case['assertion'])}\b", log)
    if code == 0 or not fired:
        return f"FAULT: {name}: {case['assertion']} did not fire in run {case['run']} (exit {code}, {verdict_of(log)})"
    return (f"caught  {name:18s} {case['assertion']:17s} run {case['run']:10s} {case['design']:16s} "
            f"exit {code}, {verdict_of(log)}")


def run_reference(design_name, run, designs, out_dir, asserted):
    """The unedited design in a run of the cases: it must pass with no
    assertion fired, or a case could be caught by a failure of its own."""
    work = out_dir / f"reference_{Path(design_name).stem}_{run}"
    code, log = simulate_copy(work, designs[design_name], run)
    fired = sorted(name for name in asserted if re.search(rf"\.{re.escape(name)}\b", log))
    if code != 0 or verdict_of(log) != "BENCH PASS" or fired:
        return (f"FAULT: unedited {design_name} in run {run}: exit {code}, {verdict_of(log)}, "
                f"assertions fired: {', '.join(fired) or 'none'}")
    return f"clean   {'unedited':18s} {'none fired':17s} run {run:10s} {design_name:16s} exit 0, BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="each RTL assertion against its planted fault")
    parser.add_argument("--cases", required=True, help="case table, one edit a line")
    parser.add_argument("--out", required=True, help="folder for the edited copies and their logs")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    cases = read_cases(args.cases)
    designs = {name: read_design(name) for name in sorted({BASE_DESIGN} | {case["design"] for case in cases.values()})}
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    cells = cell_models(out_dir)
    for design in designs.values():
        design["cells"] = cells
    asserted = set()
    for source in sorted({source for design in designs.values() for source in design["files"]}):
        asserted.update(re.findall(r"^\s*(\w+)\s*:\s*assert\s+property", (PROJECT / source).read_text(), re.M))
    references = sorted({(case["design"], case["run"]) for case in cases.values()})

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = [pool.submit(run_reference, *reference, designs, out_dir, asserted) for reference in references]
        caught = [pool.submit(run_case, *item, designs, out_dir) for item in cases.items()]
        results = [job.result() for job in clean + caught]
    faults = 0
    for line in results:
        print(line)
        faults += line.startswith("FAULT")
    untested = sorted(asserted - {case["assertion"] for case in cases.values()})
    for name in untested:
        print(f"FAULT: assertion {name} has no planted fault")
    faults += len(untested)
    if faults:
        print(f"FAIL: {faults} of {len(cases)} cases, {len(references)} unedited runs or assertions failed")
        return 1
    print(f"PASS: all {len(cases)} planted faults fired their assertions, and {len(references)} unedited runs fired none")
    return 0


if __name__ == "__main__":
    main_guard(main)

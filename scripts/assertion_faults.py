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

PERIOD_NS = 0.8889


def read_cases(path):
    """Cases in file order, each with its assertion, file, run and edits."""
    cases = OrderedDict()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}:{number}: {len(fields)} fields, not 6")
        name, assertion, file, run, pattern, replacement = fields
        case = cases.setdefault(name, {"assertion": assertion, "file": file, "run": run, "edits": []})
        if (case["assertion"], case["file"], case["run"]) != (assertion, file, run):
            raise CheckError(f"{path}:{number}: case {name} changes its assertion, file or run")
        case["edits"].append((pattern, replacement))
    if not cases:
        raise CheckError(f"{path}: no case")
    return cases


def run_case(name, case, design, out_dir, cells):
    work = out_dir / name
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    files = []
    for source in design["files"]:
        target = work / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(PROJECT / source, target)
        files.append(target)
    edited = work / "rtl" / case["file"]
    text = edited.read_text()
    for pattern, replacement in case["edits"]:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
        if count != 1:
            return f"FAULT: {name}: the edit '{pattern}' matches nothing in {case['file']}"
    edited.write_text(text)

    bench = [PROJECT / source for source in design["bench"]["files"]]
    code, log = simulate(work, [cells, *files, *bench], design["bench"]["top"],
                         [f"+test={case['run']}", f"+period_ns={PERIOD_NS}"], work / "run.log")
    fired = re.search(rf"\.{re.escape(case['assertion'])}\b", log)
    verdict = "BENCH PASS" if "BENCH PASS" in log else "BENCH FAIL" if "BENCH FAIL" in log else "no verdict"
    if code == 0 or not fired:
        return f"FAULT: {name}: {case['assertion']} did not fire in run {case['run']} (exit {code}, {verdict})"
    return f"caught  {name:18s} {case['assertion']:17s} run {case['run']:10s} exit {code}, {verdict}"


def main():
    parser = argparse.ArgumentParser(description="each RTL assertion against its planted fault")
    parser.add_argument("--cases", required=True, help="case table, one edit a line")
    parser.add_argument("--out", required=True, help="folder for the edited copies and their logs")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    cases = read_cases(args.cases)
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    cells = cell_models(out_dir)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_case(*item, design, out_dir, cells), cases.items()))
    faults = 0
    for line in results:
        print(line)
        faults += line.startswith("FAULT")
    asserted = set()
    for source in design["files"]:
        asserted.update(re.findall(r"^\s*(\w+)\s*:\s*assert\s+property", (PROJECT / source).read_text(), re.M))
    untested = sorted(asserted - {case["assertion"] for case in cases.values()})
    for name in untested:
        print(f"FAULT: assertion {name} has no planted fault")
    faults += len(untested)
    if faults:
        print(f"FAIL: {faults} of {len(cases)} cases or assertions failed")
        return 1
    print(f"PASS: all {len(cases)} planted faults fired their assertions")
    return 0


if __name__ == "__main__":
    main_guard(main)

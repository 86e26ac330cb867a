#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ci_summary.py: outcome of the integration steps
# ----------------------------------------------------------------------

import sys
from pathlib import Path

STEPS = ["model", "function", "bench_runs", "layout", "equiv"]

folder = Path(sys.argv[1])
passed = []
failed = []
for step in STEPS:
    if (folder / f"{step}.pass").exists() and not (folder / f"{step}.fail").exists():
        passed.append(step)
    else:
        failed.append(step)

# A step that left no outcome file did not run, which counts as a failure.
for step in failed:
    print(f"FAILED {step}")
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ci_summary.py: outcome of the integration steps
# ----------------------------------------------------------------------

import sys
from pathlib import Path

STEPS = ["model", "function", "function_eco", "function_r2", "rtl_equiv_r2", "patches_r21", "function_r21", "causes_r21",
         "layout", "equiv", "layout_938", "equiv_938", "layout_r2", "equiv_r2"]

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

#!/usr/bin/env python3
# ============================================================================
# ci_steps.py : run make targets in turn and count the results
# ============================================================================
import subprocess
import sys
import time

passed = []
failed = []

for target in sys.argv[1:]:
    start = time.time()
    print(f"==== make {target}", flush=True)
    result = subprocess.run(["make", "--no-print-directory", target])
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed.append(target)
        print(f"==== make {target}: passed in {minutes:.1f} min", flush=True)
    else:
        failed.append(target)
        print(f"==== make {target}: FAILED (exit {result.returncode}) in {minutes:.1f} min", flush=True)

if failed:
    print("failed: " + " ".join(failed))
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed or not passed else 0)

#!/usr/bin/env python3
"""Run the landing checks in order and print one closing count."""

import subprocess
import sys
import time


def main(steps):
    passed = 0
    failed = 0
    for step in steps:
        name, _, command = step.partition("=")
        if not command:
            print(f"bad step '{step}': expected NAME=COMMAND")
            return 2
        print(f"=== {name}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        minutes = (time.time() - start) / 60
        verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"=== {name}: {verdict} in {minutes:.1f} min", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Run the landing checks, in lanes side by side, and print one closing count."""

import argparse
import os
import re
import subprocess
import sys
import threading
import time


class Lanes:
    def __init__(self, log_dir):
        self.log_dir = log_dir
        self.lock = threading.Lock()
        self.results = []

    def run_step(self, name, command, cpus, threads):
        os.makedirs(self.log_dir, exist_ok=True)
        log_path = os.path.join(self.log_dir, re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_") + ".log")
        environment = dict(os.environ)
        if cpus:
            environment["CPUS"] = cpus
            environment["THREADS"] = str(threads)
            command = f"taskset -c {cpus} {command}"
        start = time.time()
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, env=environment)
        minutes = (time.time() - start) / 60
        verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        # A step's output is printed whole once it ends, so that lanes do not interleave.
        with self.lock:
            print(f"=== {name} (cores {cpus or 'all'})", flush=True)
            with open(log_path) as log:
                sys.stdout.write(log.read())
            print(f"=== {name}: {verdict} in {minutes:.1f} min", flush=True)
            self.results.append((name, result.returncode == 0, minutes))

    def run_lane(self, steps, cpus, threads):
        for name, command in steps:
            self.run_step(name, command, cpus, threads)


def parse(arguments):
    """Steps before the first lane run alone and first; each '@CPUS:THREADS' starts a lane."""
    first, lanes = [], []
    for argument in arguments:
        if argument.startswith("@"):
            found = re.fullmatch(r"@([\d,-]+):(\d+)", argument)
            if not found:
                raise ValueError(f"bad lane '{argument}': expected @CPUS:THREADS")
            lanes.append((found.group(1), int(found.group(2)), []))
            continue
        name, _, command = argument.partition("=")
        if not command:
            raise ValueError(f"bad step '{argument}': expected NAME=COMMAND")
        (lanes[-1][2] if lanes else first).append((name, command))
    return first, lanes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", default="build/ci_logs", help="folder of the steps' logs")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()
    try:
        first, lanes = parse(args.steps)
    except ValueError as error:
        print(error)
        return 2

    start = time.time()
    runner = Lanes(args.logs)
    runner.run_lane(first, None, None)
    threads = [threading.Thread(target=runner.run_lane, args=(steps, cpus, count)) for cpus, count, steps in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    passed = sum(1 for _, ok, _ in runner.results if ok)
    failed = len(runner.results) - passed
    print(f"{passed} passed, {failed} failed in {(time.time() - start) / 60:.1f} min")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

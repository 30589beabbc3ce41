#!/usr/bin/env python3
# ==============================================================================
# reset_x.py: no unknown control output after reset
# ==============================================================================

import argparse
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # Simulation
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {args.level}: simulation timed out after {args.timeout} s")
        return 2
    except OSError as error:
        print(f"FAIL {args.level}: simulation could not start: {error}")
        return 2
    with open(args.log, "w") as log:
        log.write(shlex.join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL {args.level}: simulation exited {result.returncode}, see {args.log}")
        return 2

    # Watched outputs
    failed = 0
    items = 0
    expected = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["end"] and len(words) == 2 and words[1].isdigit():
            expected = int(words[1])
        elif words[:1] == ["item"]:
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                print(f"FAIL {args.level}: unparsed line '{line}'")
                return 2
            name, unknown, samples = words[1], int(words[2]), int(words[3])
            items += 1
            verdict = "PASS" if unknown == 0 and samples > 0 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {args.level} {name}: unknown in {unknown} of {samples} cycles after reset (limit 0)")
    if expected is None or items != expected or items == 0:
        print(f"FAIL {args.level}: {items} outputs reported, {expected} watched, see {args.log}")
        return 2

    print(f"four-state {args.level}:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

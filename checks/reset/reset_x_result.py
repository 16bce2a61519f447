#!/usr/bin/env python3
# ============================================================================
# reset_x_result.py : verdict of the four-state reset run
# ============================================================================
"""Usage: reset_x_result.py RUN_DIR

Passes on the simulator's exit status 0 together with the bench's pass
line. Prints each distinct error once, with its count.
"""

import collections
import re
import sys


def main():
    folder = sys.argv[1]
    try:
        status = int(open(f"{folder}/status").read())
        lines = open(f"{folder}/run.log").read().splitlines()
    except (OSError, ValueError):
        print(f"reset x: FAIL, no complete run in {folder}")
        return 1

    errors = collections.Counter()
    for index, line in enumerate(lines):
        if not line.startswith("ERROR: "):
            continue
        message = line[len("ERROR: "):]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        scope = re.search(r"Scope: (\S+)", following)
        if scope:
            message += " " + re.sub(r"\[\d+\]", "[*]", scope.group(1)).rsplit(".", 1)[-1]
        errors[message] += 1
    for message, count in errors.most_common():
        print(f"{count:>5}  {message}")
    verdicts = [line for line in lines if line.startswith("RESET X CHECK")]
    for line in verdicts:
        print(line)
    bench = any(line.startswith("RESET X CHECK PASS") for line in verdicts)
    passed = status == 0 and bench
    print(f"reset x: {'PASS' if passed else 'FAIL'}, simulator exit {status}, {sum(errors.values())} errors, "
          f"{'bench passed' if bench else 'no pass line from the bench'} ({folder}/run.log)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

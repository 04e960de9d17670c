#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_log.py   Fails a stage whose constraints match nothing
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# The timer warns, and goes on, where an SDC object or an exception list is
# empty; the flow treats both as errors
FAULTS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found"),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_log.py LOG...")
    faults = []
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"check_log.py: missing log {name}")
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if any(pattern.search(line) for pattern in FAULTS):
                faults.append(f"{name}:{number}: {line.strip()}")
    for fault in faults[:40]:
        print(f"CHECK FAIL constraint matches nothing: {fault}")
    if faults:
        return 1
    print(f"CHECK PASS constraints: every object and exception matches ({', '.join(sys.argv[1:])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

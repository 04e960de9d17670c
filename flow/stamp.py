#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py   Runs a stage when the content of its inputs changes
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def digest(inputs, outputs, settings, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    total.update(b"\0")
    total.update(settings.encode())
    # The core period reaches every stage through the SDC, from make's
    # environment, so it counts as a setting of each
    total.update(b"\0period\0" + os.environ.get("CORE_PERIOD", "").encode())
    for name in outputs:
        total.update(b"\0out\0" + name.encode())
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        content = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        total.update(f"\0{name}\0{content.hexdigest()}".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="content-hash stamp around one command")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stamp.py: no command after --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        sys.exit("stamp.py: no command")

    stamp = Path(arguments.stamp)
    current = digest(arguments.inputs, arguments.outputs, arguments.settings, command)
    done = stamp.is_file() and stamp.read_text().strip() == current
    if done and all(Path(name).exists() for name in arguments.outputs):
        print(f"stamp.py: {stamp.name} is up to date")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(["bash", "-o", "pipefail", "-c", " ".join(command)])
    if result.returncode != 0:
        print(f"stamp.py: {stamp.name} failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    for name in arguments.outputs:
        if not Path(name).exists():
            print(f"stamp.py: {stamp.name} did not write {name}", file=sys.stderr)
            return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

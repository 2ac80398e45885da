#!/usr/bin/env python3
# =====================================================================
# stage.py
# Runs a flow stage when its inputs' content changed
# =====================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--stamp", required=True)
parser.add_argument("--outputs", nargs="+", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--settings", default="")
parser.add_argument("command", nargs=argparse.REMAINDER)
options = parser.parse_args()

# Content hash
digest = hashlib.sha256(options.settings.encode())
for name in options.inputs:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stage input missing: {name}")
    digest.update(name.encode())
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
wanted = digest.hexdigest()

stamp = Path(options.stamp)
built = all(Path(name).is_file() for name in options.outputs)
if built and stamp.is_file() and stamp.read_text().strip() == wanted:
    print(f"{stamp.stem}: inputs unchanged, kept")
    sys.exit(0)

# Run
stamp.unlink(missing_ok=True)
command = options.command[1:] if options.command[:1] == ["--"] else options.command
result = subprocess.run(command)
if result.returncode != 0:
    sys.exit(result.returncode)
missing = [name for name in options.outputs if not Path(name).is_file()]
if missing:
    sys.exit(f"stage left no {' '.join(missing)}")
stamp.write_text(wanted + "\n")

#!/usr/bin/env python3
# =====================================================================
# design_files.py
# Prints a design description's RTL file list
# =====================================================================

import json
import sys
from pathlib import Path

description = Path(sys.argv[1]).resolve()
root = description.parent.parent
design = json.loads(description.read_text())

# Macro models are simulation only; synthesis takes macros from Liberty.
models = set()
for macro in design.get("macros") or []:
    if isinstance(macro, dict):
        models.update(macro.get("model") or [])

print(" ".join(str(root / name) for name in design["files"] if name not in models))

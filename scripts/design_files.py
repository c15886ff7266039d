#!/usr/bin/env python3
import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1]).resolve()
files = json.loads(design.read_text())["files"]
root = design.parent
print(" ".join(str((root / name).resolve()) for name in files))

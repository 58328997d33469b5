#!/usr/bin/env python3
"""Design description of the patched sources, with paths from the project's root."""
import json
import os
import sys

design_file, source_root = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(source_root)


# point every path that the copy holds at the copy
def relocate(value):
    if isinstance(value, dict):
        return {key: relocate(item) for key, item in value.items()}
    if isinstance(value, list):
        return [relocate(item) for item in value]
    if isinstance(value, str) and os.path.exists(os.path.join(source_root, value)):
        return os.path.join(prefix, value)
    return value


design = relocate(json.load(open(design_file)))
json.dump(design, sys.stdout, indent=2)
print()

#!/usr/bin/env python3
# Content stamp of a stage's inputs

import hashlib
import os
import sys

# Usage: stamp.py STAMP INPUT... where an INPUT of the form NAME=VALUE is a setting, not a file.
# The stamp is rewritten only when the digest changes, so its date moves with the content of the
# inputs and not with their dates. The path of the stamp is printed for make.
stamp, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
missing = []
for item in inputs:
    if os.path.isfile(item):
        digest.update(item.encode() + b"\0")
        with open(item, "rb") as handle:
            digest.update(handle.read())
    elif "=" in item and not os.path.exists(item):
        digest.update(item.encode() + b"\0")
    else:
        missing.append(item)
if missing:
    # Name a file that no rule makes, so that make stops on the missing input.
    print(" ".join(f"missing-input:{item}" for item in missing))
    sys.exit(0)
value = digest.hexdigest() + "\n"
os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != value:
    with open(stamp, "w") as handle:
        handle.write(value)
print(stamp)

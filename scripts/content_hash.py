#!/usr/bin/env python3
import hashlib
import os
import sys

# hash over file contents and plain words, so a stage reruns only when what it reads changes
digest = hashlib.sha256()
for item in sys.argv[1:]:
    digest.update(item.encode() + b"\0")
    if os.path.isfile(item):
        with open(item, "rb") as handle:
            digest.update(handle.read())
print(digest.hexdigest()[:24])

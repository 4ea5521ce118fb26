# ============================================================================
# tool_id.py
# Hashes of KLayout's executable and libraries
# ============================================================================
# Run by KLayout for the stage stamps (flow/flow.mk): klayout -zz -r this.

import hashlib
import os

files = {os.path.realpath("/proc/self/exe")}
with open("/proc/self/maps") as maps:
    for line in maps:
        fields = line.split(None, 5)
        if len(fields) == 6:
            path = fields[5].strip()
            if ".so" in os.path.basename(path) and os.path.isfile(path):
                files.add(path)

for path in sorted(files):
    with open(path, "rb") as handle:
        print(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}")

import glob
import json
import os
import sys

design_list, root = sys.argv[1], sys.argv[2]
with open(design_list) as handle:
    patterns = json.load(handle)["files"]
files = []
for pattern in patterns:
    matches = sorted(glob.glob(os.path.join(root, pattern)))
    if not matches:
        sys.exit(f"{design_list}: {pattern} matches no file")
    files.extend(match for match in matches if match not in files)
print(" ".join(files))

"""Design description of the patched copy, with every source and bench path moved into that copy.

The sign-off and the flow run from the project's root, so the copy's RTL and bench are named by their path
from there. The bench reads its data files by their path from the root, so those, the specification and the
flow settings stay those of the project.
"""

import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))
prefix = copy.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
for key in ("files", "inc"):
    bench[key] = [prefix + path for path in bench.get(key, [])]
json.dump(design, open(target, "w"), indent=2)
print(f"{target}: {len(design['files'])} design files and {len(bench['files'])} bench files from {prefix}")

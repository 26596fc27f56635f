# Point a patched copy's design description at the copy

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
prefix = copy.as_posix().rstrip("/") + "/"
path = copy / "design.json"
design = json.loads(path.read_text())


def moved(entry):
    return prefix + entry


# Move the sources, the bench, its data and the model
# The specification stays the project's, which describes every revision.
design["files"] = [moved(entry) for entry in design["files"]]
design["inc"] = [moved(entry) for entry in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(entry) for entry in bench["files"]]
bench["inc"] = [moved(entry) for entry in bench["inc"]]
bench["data"] = [moved(entry) for entry in bench["data"]]
if design.get("model"):
    design["model"] = moved(design["model"])

# Tell every bench run where the copy's cases are
cases = prefix + "tests/cases/"
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

path.write_text(json.dumps(design, indent=2) + "\n")
print(f"relocate: {path} now names the sources, bench and cases under {prefix}")

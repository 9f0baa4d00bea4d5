"""Point a patched copy's design file at the copy's own files."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design_path = copy / "design.json"
design = json.loads(design_path.read_text())


def moved(name):
    return str(copy / name) if (copy / name).exists() else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
design_path.write_text(json.dumps(design, indent=2) + "\n")

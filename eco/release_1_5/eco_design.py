"""Write a design description whose RTL, bench and model paths name the
patched copies under a folder of the build."""

import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN.json COPY_FOLDER OUT.json")
source, folder, out = sys.argv[1:]
design = json.load(open(source))
moved = 0


def copy_path(path):
    global moved
    if path.startswith(("rtl/", "tb/")):
        moved += 1
        return folder.rstrip("/") + "/" + path
    return path


design["files"] = [copy_path(path) for path in design["files"]]
design["model"] = copy_path(design["model"])
bench = design["bench"]
bench["files"] = [copy_path(path) for path in bench["files"]]
if moved == 0:
    sys.exit(f"eco_design.py: no rtl/ or tb/ path in {source}")
json.dump(design, open(out, "w"), indent=2)
open(out, "a").write("\n")
print(f"{out}: {moved} paths moved to {folder}")

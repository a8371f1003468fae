#!/usr/bin/env python3
import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")

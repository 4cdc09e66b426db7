#!/usr/bin/env python3
import json
import pathlib
import sys


# The design description of the patched copy: every RTL and bench file under
# the copy's folder, the rest as in the project's own.
def main():
    source, target, folder = sys.argv[1:]
    design = json.loads(pathlib.Path(source).read_text())
    moved = lambda names: [f"{folder}/{name}" if name.startswith(("rtl/", "tb/")) else name for name in names]
    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["model"] = moved([design["model"]])[0]
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"{target}: {name} is missing")
    pathlib.Path(target).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

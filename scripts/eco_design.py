#!/usr/bin/env python3
"""Design file of a change's RTL

Usage: eco_design.py DESIGN RTL_DIR OUT

Writes a copy of DESIGN whose RTL files are the copies under RTL_DIR, for
sign-off and the function checks of a layout that carries the change.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    design_path, rtl_dir, out_path = sys.argv[1:]
    with open(design_path) as stream:
        design = json.load(stream)

    # Point every RTL file at its copy, which must exist
    files = [os.path.join(rtl_dir, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"eco_design: FAIL, no copy {' '.join(missing)}")
    design["files"] = files

    with open(out_path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: {out_path} names {len(files)} files under {rtl_dir}")


if __name__ == "__main__":
    main()

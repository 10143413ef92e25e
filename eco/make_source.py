#!/usr/bin/env python3
"""Copy the sources, apply patches in the order given, and point design.json at the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["design.json", "rtl", "tb", "model", "tests/cases"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, action="append",
                        help="patch for patch -p1; repeat to apply several in order")
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the root")
    args = parser.parse_args()

    out = Path(args.out)
    if out.is_absolute():
        sys.exit("make_source.py: --out must be relative to the project root")
    if out.exists():
        shutil.rmtree(out)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, out / name)

    for patch_name in args.patch:
        with open(patch_name, "rb") as patch:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=patch, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"make_source.py: {patch_name} does not apply\n{result.stderr}")

    # The checks run from the project root, so every source path gets the
    # copy's folder in front. Documents and flow files stay the project's.
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"make_source.py: {design_path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["rtl", "tb", "model", "tests", "doc", "design.json"]


def prefixed(prefix, name):
    return f"{prefix}/{name}"


def main():
    parser = argparse.ArgumentParser(
        description="Copy the frozen sources, apply an ECO's patches to the copy and write its design.json.")
    parser.add_argument("--patches", type=Path, required=True, action="append",
                        help="folder of the ECO's patches (eco/NAME); repeated, the folders apply in the order given")
    parser.add_argument("--out", type=Path, required=True, help="build folder of the ECO, relative to the root")
    args = parser.parse_args()

    if args.out.is_absolute():
        sys.exit("eco_source: --out must be relative to the project's root, as design.json paths are")
    out = ROOT / args.out
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in SOURCES:
        if (ROOT / name).is_dir():
            shutil.copytree(ROOT / name, source / name)
        else:
            shutil.copy2(ROOT / name, source / name)

    patches = []
    for folder in args.patches:
        found = sorted((ROOT / folder).glob("*.patch"))
        if not found:
            sys.exit(f"eco_source: no patch in {folder}")
        patches += found
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(source), "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(source.rglob("*.rej")):
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {patch.name} does not apply")

    # paths of the patched copy, relative to the root, where sign-off reads them
    design = json.loads((source / "design.json").read_text())
    prefix = (args.out / "src").as_posix()
    design["files"] = [prefixed(prefix, name) for name in design["files"]]
    design["bench"]["files"] = [prefixed(prefix, name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefixed(prefix, name) for name in design["bench"]["data"]]
    design["model"] = prefixed(prefix, design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(patches)} patches applied in {source}")


if __name__ == "__main__":
    main()

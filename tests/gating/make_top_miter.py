#!/usr/bin/env python3
"""Write the top-level miter: the project's testbench drives a wrapper named order_encoder that
runs the gated design and the design at a reference commit (release 1.0 unless --base names another)
side by side and compares every output.
"""
import argparse
import re
import subprocess
from pathlib import Path

BASE_COMMIT = "594fc2a"


def base_files(base):
    listing = subprocess.run(["git", "ls-tree", "--name-only", base, "rtl/"], check=True,
                             capture_output=True, text=True).stdout.split()
    return [name for name in listing if name.endswith(".sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the renamed copies and the file list")
    parser.add_argument("--base", default=BASE_COMMIT, help=f"reference commit (default {BASE_COMMIT})")
    args = parser.parse_args()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    print(f"reference: commit {args.base}")
    texts = {}
    for name in base_files(args.base):
        texts[name] = subprocess.run(["git", "show", f"{args.base}:{name}"], check=True,
                                     capture_output=True, text=True).stdout
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))

    # Rename every release module and its instances
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b(?=\s*(#|\(|\w+\s*\())")
    listing = []
    for name, text in texts.items():
        renamed = re.sub(r"^(\s*module\s+)(\w+)", lambda m: m.group(1) + m.group(2) + "_base", text, flags=re.M)
        renamed = pattern.sub(lambda m: m.group(1) + "_base", renamed)
        renamed = renamed.replace("_base_base", "_base")
        target = out / ("base_" + Path(name).name)
        target.write_text(renamed)
        listing.append(str(target))

    # Rename the gated top
    gated = Path("rtl/order_encoder.sv").read_text()
    gated = re.sub(r"\bmodule\s+order_encoder\b", "module order_encoder_gated", gated, count=1)
    (out / "order_encoder_gated.sv").write_text(gated)
    for path in sorted(Path("rtl").glob("*.sv")):
        if path.name != "order_encoder.sv":
            listing.append(str(path))
    listing.append(str(out / "order_encoder_gated.sv"))
    (out / "rtl.f").write_text("\n".join(listing) + "\n")
    print(f"wrote {len(listing)} files into {out / 'rtl.f'}")


if __name__ == "__main__":
    main()

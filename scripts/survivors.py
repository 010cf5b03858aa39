#!/usr/bin/env python3
"""Surviving mutants: mutated RTL and their proofs"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each mutant as sign-off drew it: the file, the line, the text there and its replacement.
# Sign-off mutates one lane; these copies mutate both lanes, which the lanes' independence makes
# the stricter test.
MUTANTS = {
    "value_byte": {
        "file": "rtl/assembly.sv",
        "line": 73,
        "old": "3'(d) + pass_offset[d][2:0]",
        "new": "3'(d) + (d == 30 ? {1'b0, pass_offset[d][1:0]} : pass_offset[d][2:0])",
        "what": "bit 2 of destination byte 30's offset stuck at 0 in the value byte sum",
    },
    "end_bytes": {
        "file": "rtl/byte_aligner.sv",
        "line": 109,
        "old": "~(32'hffff_ffff << place_offset)",
        "new": "~(32'hffff_fffb << place_offset)",
        "what": "bit 2 of the end mask constant inverted",
    },
    "valid_reset": {
        "file": "rtl/template_directory.sv",
        "line": 93,
        "old": "|| !rst_n)",
        "new": "|| rst_n)",
        "what": "the reset term of the directory valid gate's enable inverted",
    },
    "produce": {
        "file": "rtl/byte_aligner.sv",
        "line": 123,
        "old": ".enable(produce)",
        "new": ".enable(1'b1)",
        "what": "the output registers' gate enable held true",
    },
    # The condition keeps the change to the one synchronizer of this shape, the beat read pointer's
    "beat_reset": {
        "file": "rtl/sync_cell.sv",
        "line": 21,
        "old": "stage_q[i] <= '0;",
        "new": "stage_q[i] <= WIDTH'(WIDTH == 8 && STAGES == 2 && i == 1);",
        "what": "bit 0 of the beat read pointer synchronizer's second stage reset to 1",
        "parent": "rtl/egress_write.sv",
    },
}

PROOFS = [
    ("value_byte", "tests/formal/value_byte_offset.sby"),
    ("end_bytes", "tests/formal/aligner_end_bytes.sby"),
    ("produce", "tests/formal/aligner_produce.sby"),
    ("beat_reset", "tests/formal/egress_write_beat_reset.sby"),
]


def renamed(text, module, rename):
    text, count = re.subn(rf"^module {module}\b", f"module {rename}", text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"survivors: no module {module} to rename")
    return text


def mutated_text(name, rename=None, mutant=None):
    mutant = mutant or MUTANTS[name]
    lines = (ROOT / mutant["file"]).read_text().splitlines(keepends=True)
    index = mutant["line"] - 1
    if lines[index].count(mutant["old"]) != 1:
        raise SystemExit(f"survivors: {mutant['file']} line {mutant['line']} no longer holds {mutant['old']!r}")
    lines[index] = lines[index].replace(mutant["old"], mutant["new"])
    text = "".join(lines)
    if rename:
        text = renamed(text, Path(mutant["file"]).stem, rename)
    return text


def parent_text(name, mutant):
    # Copy the unit that holds the mutated cell, with every instance of the cell taken from the mutant
    module = Path(mutant["file"]).stem
    parent = Path(mutant["parent"]).stem
    text = (ROOT / mutant["parent"]).read_text()
    text, count = re.subn(rf"^(\s*){module}\b", rf"\g<1>{module}_{name}", text, flags=re.MULTILINE)
    if count == 0:
        raise SystemExit(f"survivors: {mutant['parent']} holds no instance of {module}")
    return renamed(text, parent, f"{parent}_{name}")


def write_rtl(name, out):
    # Copy the RTL and the macro models, then apply the mutation
    out.mkdir(parents=True, exist_ok=True)
    for folder in ("rtl", "models"):
        shutil.copytree(ROOT / folder, out / folder, dirs_exist_ok=True)
    mutant = MUTANTS[name]
    (out / mutant["file"]).write_text(mutated_text(name))
    print(f"survivors: {out} holds the RTL with {name} ({mutant['file']}:{mutant['line']}, {mutant['what']})")


def prove(out, names, edits=(), changes=None):
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    for name, job in PROOFS:
        if names and name not in names:
            continue

        # Put the mutated unit, and the unit that holds it, beside the job under their own module names
        mutant = dict(MUTANTS[name], **(changes or {}))
        module = Path(mutant["file"]).stem
        (out / f"{module}_{name}.sv").write_text(mutated_text(name, rename=f"{module}_{name}", mutant=mutant))
        if "parent" in mutant:
            (out / f"{Path(mutant['parent']).stem}_{name}.sv").write_text(parent_text(name, mutant))

        # Resolve the job's files: the RTL from the checkout, the mutated unit from this folder
        text = (ROOT / job).read_text()
        for before, after in edits:
            if before in text:
                text = text.replace(before, after)
        text = text.replace("../../", f"{ROOT}/").replace("MUTANTS/", f"{out}/")
        text = "\n".join(f"{ROOT / Path(job).parent / line}" if line.endswith(".sv") and "/" not in line else line
                         for line in text.splitlines()) + "\n"
        local_job = out / Path(job).name
        local_job.write_text(text)

        print(f"survivors: proving {name} ({job})", flush=True)
        command = ["sby", "-f", "--prefix", str(out / Path(job).stem), str(local_job)]
        result = subprocess.run(command, cwd=out, capture_output=True, text=True)
        (out / f"{Path(job).stem}.log").write_text(result.stdout + result.stderr)
        done = [line for line in result.stdout.splitlines() if "] DONE (" in line]
        for line in done:
            print(f"  {line.split(' ', 2)[-1]}")
        if result.returncode != 0 or not done or not all("DONE (PASS" in line for line in done):
            failed.append(name)
            print(f"survivors: {name} FAIL (exit {result.returncode}, log {out / Path(job).stem}.log)")
        else:
            print(f"survivors: {name} PASS")
    ran = len([n for n, _ in PROOFS if not names or n in names])
    print(f"{ran - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    rtl = commands.add_parser("rtl", help="write a copy of the RTL with one mutant applied")
    rtl.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    rtl.add_argument("--out", required=True, type=Path)
    proofs = commands.add_parser("prove", help="prove that no port shows the mutants")
    proofs.add_argument("--out", required=True, type=Path)
    proven = [name for name, _ in PROOFS]
    proofs.add_argument("names", nargs="*", help=f"mutants to prove, of {', '.join(proven)}; all when none")
    args = parser.parse_args()
    if args.command == "prove" and set(args.names) - set(proven):
        parser.error(f"no proof for: {' '.join(sorted(set(args.names) - set(proven)))}")

    if args.command == "rtl":
        write_rtl(args.mutant, args.out.resolve())
        return 0
    return prove(args.out.resolve(), args.names)


if __name__ == "__main__":
    sys.exit(main())

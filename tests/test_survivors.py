#!/usr/bin/env python3
"""Survivor proofs against bad inputs"""
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import survivors  # noqa: E402

# Each case weakens one job, or swaps its mutant for one that reaches an output, so that its proof must fail
CASES = [
    ("end_bytes", "the whole mask compared on the final beat",
     [("-G WHOLE_MASK=0", "-G WHOLE_MASK=1")]),
    ("value_byte", "the template check's slot rules dropped from the proof",
     [("value_byte_offset.sv --top value_byte_offset\nlegal_cover",
       "value_byte_offset.sv --top value_byte_offset -G LEGAL=0 -G ASSERT_ALWAYS=1\nlegal_cover")]),
    ("beat_reset", "the acknowledgement synchronizer's last stage reset to 1 in place of the beat pointer's",
     [("[tasks]\nprove\ndiffer", "[tasks]\nprove"), ("differ: mode cover\ndiffer: depth 12\n", "")],
     {"new": "stage_q[i] <= WIDTH'(WIDTH == 1 && STAGES == 4 && i == 3);"}),
]

failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, what, edits, *changes in CASES:
        job = dict(survivors.PROOFS)[name]
        text = (survivors.ROOT / job).read_text()
        if not all(before in text for before, _ in edits):
            print(f"test: {name}: the job no longer holds the text to weaken, so the case cannot run")
            failed += 1
            continue
        print(f"test: {name} with {what}", flush=True)
        status = survivors.prove(Path(folder) / name, [name], edits, *changes)
        log = (Path(folder) / name / f"{Path(job).stem}.log").read_text()

        # Count only a proof that ran and failed, not a job that could not start
        if status == 0:
            print(f"test: FAIL, the weakened {name} proof passed")
            failed += 1
        elif f"{Path(job).stem}_prove] DONE (FAIL" not in log:
            print(f"test: FAIL, the weakened {name} job did not run its proof to a failure")
            failed += 1
        else:
            print(f"test: PASS, the weakened {name} proof failed")

print(f"{len(CASES) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)

#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
build = root / "build" / "formal" / "round_overflow"

line = "assign overflow = !exponent[9] && exponent >= 10'd255;"

# the surviving mutant and a change that the block does show
variants = {
    "mutant": "assign overflow = exponent[9] && exponent >= 10'd255;",
    "visible": "assign overflow = !exponent[9] && exponent >= 10'd200;",
}

edits = {
    "rtu_fp_round": [
        ("module rtu_fp_round (", "module rtu_fp_round_mutated ("),
        (line, None),
    ],
    "rtu_drain": [
        ("module rtu_drain (", "module rtu_drain_mutated ("),
        ("  rtu_fp_round u_round (", "  rtu_fp_round_mutated u_round ("),
    ],
}


def substitute(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"round_overflow: expected '{old}' once in {source}, found it {count} times")
    return text.replace(old, new)


def make_copies():
    for variant, changed in variants.items():
        folder = build / variant
        folder.mkdir(parents=True, exist_ok=True)
        for module, pairs in edits.items():
            source = root / "rtl" / f"{module}.sv"
            text = source.read_text()
            for old, new in pairs:
                text = substitute(text, old, changed if new is None else new, source)
            (folder / f"{module}_mutated.sv").write_text(text)


def run(task, sby):
    start = time.time()
    prefix = build / sby.stem
    # sby takes the paths under [files] from its working folder
    result = subprocess.run(["sby", "-f", "--prefix", str(prefix), sby.name, task], cwd=sby.parent, capture_output=True, text=True)
    status_file = prefix.parent / f"{prefix.name}_{task}" / "status"
    if not status_file.exists():
        print(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"round_overflow: sby wrote no status for {task}")
    status = status_file.read_text().split()[0]
    print(f"{sby.name} {task}: {status} in {time.time() - start:.0f} s, exit {result.returncode}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copies-only", action="store_true")
    arguments = parser.parse_args()

    make_copies()
    if arguments.copies_only:
        return

    # each proof with a change that it must catch
    checks = [
        ("round_overflow_drain.sby", "mutant", "PASS", "the mutated drain differs from the original"),
        ("round_overflow_drain.sby", "visible", "FAIL", "the visible change was not found, so the drain proof checks nothing"),
        ("round_overflow_base.sby", "range", "PASS", "the accumulator drives a base outside 111 to 238"),
        ("round_overflow_base.sby", "narrow", "FAIL", "a base of 238 was not found, so the range proof checks nothing"),
    ]
    failed = False
    for name, task, expected, message in checks:
        if run(task, root / "formal" / name) != expected:
            print(f"round_overflow: {message}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

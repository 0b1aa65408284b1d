"""Regenerates the test cases and compares them byte for byte with tests/cases."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FILES = ["afe.hex", "regs.hex", "reports.hex", "noise.hex", "events.hex", "case.txt"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "model" / "cases")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    command = [sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(args.out)]
    try:
        subprocess.run(command, check=True, timeout=900)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: make_cases.py: {error}")
        print("0 passed, 1 failed")
        return 1

    committed = sorted(p.name for p in args.cases.iterdir() if p.is_dir()) if args.cases.is_dir() else []
    generated = sorted(p.name for p in args.out.iterdir() if p.is_dir())
    passed = 0
    failed = 0
    for name in sorted(set(committed) | set(generated)):
        problems = []
        for file in FILES:
            old = args.cases / name / file
            new = args.out / name / file
            if not old.is_file():
                problems.append(f"{old} is missing")
            elif not new.is_file():
                problems.append(f"{new} was not generated")
            elif old.read_bytes() != new.read_bytes():
                problems.append(f"{old} differs from {new}")
        extra = sorted(p.name for p in (args.cases / name).glob("*") if p.name not in FILES)
        problems += [f"{args.cases / name / file} is not a case file" for file in extra]
        if problems:
            failed += 1
            print(f"FAIL: case {name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"ok: case {name}")
    if not generated:
        failed += 1
        print("FAIL: no case was generated")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

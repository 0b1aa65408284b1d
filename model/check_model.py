"""Regenerates the test cases of every bin count and compares them byte for byte with the committed ones."""

import argparse
import pathlib
import shutil
import subprocess
import sys

import chain
import floor_bins
import make_cases

ROOT = pathlib.Path(__file__).resolve().parent.parent
FILES = ["afe.hex", "regs.hex", "reports.hex", "noise.hex", "events.hex", "case.txt"]


def compare(committed_folder, generated_folder, others):
    """Passed and failed cases of one folder, with a line printed for each.

    ``others`` holds the case folders of the other bin counts, which may lie
    inside this one and are not its cases.
    """
    committed = []
    if committed_folder.is_dir():
        committed = sorted(p.name for p in committed_folder.iterdir() if p.is_dir() and p not in others)
    generated = sorted(p.name for p in generated_folder.iterdir() if p.is_dir())
    passed = 0
    failed = 0
    for name in sorted(set(committed) | set(generated)):
        problems = []
        for file in FILES:
            old = committed_folder / name / file
            new = generated_folder / name / file
            if not old.is_file():
                problems.append(f"{old} is missing")
            elif not new.is_file():
                problems.append(f"{new} was not generated")
            elif old.read_bytes() != new.read_bytes():
                problems.append(f"{old} differs from {new}")
        extra = sorted(p.name for p in (committed_folder / name).glob("*") if p.name not in FILES)
        problems += [f"{committed_folder / name / file} is not a case file" for file in extra]
        if problems:
            failed += 1
            print(f"FAIL: case {label(committed_folder)}/{name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"ok: case {label(committed_folder)}/{name}")
    if not generated:
        failed += 1
        print(f"FAIL: no case was generated for {label(committed_folder)}")
    return passed, failed


def label(folder):
    return folder.relative_to(ROOT).as_posix()


def check_floor_bins(folder, num_bins):
    """Every floor case must change its reports when the floor minimum stops at the stylus chip's last bin."""
    last = chain.NUM_BINS - 1
    passed = 0
    failed = 0
    for name in make_cases.FLOOR_CASES:
        try:
            windows = floor_bins.changed_windows(folder / name, num_bins, last)
        except (OSError, ValueError) as error:
            failed += 1
            print(f"FAIL: case {label(folder)}/{name} could not be run with a short floor minimum: {error}")
            continue
        if windows:
            passed += 1
            print(f"ok: case {label(folder)}/{name} changes windows {', '.join(map(str, windows))} "
                  f"when the floor minimum stops at bin {last}")
        else:
            failed += 1
            print(f"FAIL: case {label(folder)}/{name} gives the same reports when the floor minimum "
                  f"stops at bin {last}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "model",
                        help="folder for the regenerated case folders")
    args = parser.parse_args()

    passed = 0
    failed = 0
    folders = {bins: ROOT / folder for bins, folder in make_cases.CASE_FOLDERS.items()}
    for bins, folder in folders.items():
        out = args.out / f"bins{bins}"
        if out.exists():
            shutil.rmtree(out)
        command = [sys.executable, str(ROOT / "model" / "make_cases.py"), "--bins", str(bins), "--out", str(out)]
        try:
            subprocess.run(command, check=True, timeout=900)
        except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
            print(f"FAIL: make_cases.py at {bins} bins: {error}")
            failed += 1
            continue
        others = [other for other in folders.values() if other != folder]
        result = compare(folder, out, others)
        passed += result[0]
        failed += result[1]
        if bins > chain.NUM_BINS:
            result = check_floor_bins(folder, bins)
            passed += result[0]
            failed += result[1]

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

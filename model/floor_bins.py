"""Runs a case with the threshold's floor minimum cut short and shows where its reports change."""

import argparse
import sys

import chain

FLAG_NAMES = ["tip X", "tip Y", "ring X", "ring Y"]


class ShortMinimum(chain.Chain):
    """Chain whose threshold takes the lowest floor of bins 2 to ``last_bin`` only."""

    def __init__(self, num_bins, last_bin):
        super().__init__(num_bins)
        self.last_bin = last_bin

    # The floors that the threshold reads are replaced by the next window's
    # before the window's result is built, so the reported floors stay true.
    def _finish_window(self):
        self.noise_floor[self.last_bin + 1:] = chain.MAG_MAX
        return super()._finish_window()


def run(directory, num_bins, last_bin):
    samples, writes, late, skips, cuts = chain.read_case(directory)
    model = ShortMinimum(num_bins, last_bin)
    for address, data in writes:
        model.write(address, data)
    model.schedule(late)
    return model.run([samples], skips, cuts)


def found_text(result):
    found = [FLAG_NAMES[2 * e + a] for e in range(2) for a in range(2) if result["found"][e, a]]
    return ", ".join(found) or "none"


def changed_windows(directory, num_bins, last_bin):
    """Windows whose report differs from the full minimum's when the scan stops at ``last_bin``."""
    full = run(directory, num_bins, num_bins - 1)
    short = run(directory, num_bins, last_bin)
    return [w for w, (a, b) in enumerate(zip(full, short)) if a["report"] != b["report"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder, for example tests/cases/b8/approach")
    parser.add_argument("--bins", type=int, default=8, help="demodulation bins of the case (default 8)")
    args = parser.parse_args()

    lasts = list(range(args.bins - 1, chain.NUM_BINS - 2, -1))
    runs = {last: run(args.case, args.bins, last) for last in lasts}
    full = runs[args.bins - 1]

    print(f"{'window':>6}  {'minimum over':>12}  {'threshold':>9}  {'tip peak X/Y':>12}  found")
    for window, result in enumerate(full):
        corr = result["corr"]
        peaks = "/".join(str(int(corr[0, a * chain.AXIS_LINES:(a + 1) * chain.AXIS_LINES].max())) for a in range(2))
        for last in lasts:
            other = runs[last][window]
            same = "" if other["report"] == result["report"] else "  (report differs)"
            print(f"{window:>6}  {f'bins 2 to {last}':>12}  {other['threshold']:>9}  {peaks:>12}  "
                  f"{found_text(other)}{same}")

    changed = {last: [w for w in range(len(full)) if runs[last][w]["report"] != full[w]["report"]] for last in lasts[1:]}
    for last, windows in changed.items():
        print(f"minimum over bins 2 to {last}: {len(windows)} of {len(full)} reports differ "
              f"(windows {', '.join(map(str, windows)) or 'none'})")
    return 0 if all(changed.values()) else 1


if __name__ == "__main__":
    sys.exit(main())

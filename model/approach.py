"""Slow-approach study: how far the baselines follow a pen that comes down slowly."""

import argparse

import chain
import make_cases
import panel

X = 14.3
Y = 17.6
START_HEIGHT = 30.0
END_HEIGHT = 12.0


def approach(windows, base_rate, seed):
    """Runs one approach up to the first window in which the tip is found.

    The drift is the largest rise of a tip baseline since the learning window,
    in counts.
    """
    board = panel.Panel(panel.PanelConfig(seed=seed))
    motion = make_cases.keys(
        (0.0, X, Y, make_cases.FAR, 20, 250),
        (1.0, X, Y, START_HEIGHT, 20, 250),
        (1.0 + windows, X, Y, END_HEIGHT, 20, 250),
    )
    stream = panel.Stream(board, motion, [(0, make_cases.TIP_FREQ, make_cases.RING_FREQ)])
    model = chain.Chain()
    for address, data in make_cases.trim_writes(board.trims()):
        model.write(address, data)
    model.write(chain.BASE_RATE, base_rate)

    learned = None
    for w in range(windows + 1):
        result = model.run([stream.sweeps(w * panel.SWEEPS_PER_WINDOW, panel.SWEEPS_PER_WINDOW)])[0]
        if w == 0:
            learned = model.base[0].copy()
            continue
        drift = (model.base[0] - learned).max() / 256.0
        if result["found"][0].any():
            truth = stream.truth(result["first_sample"], result["last_sample"])
            return {
                "window": w,
                "height": truth["height"],
                "peak": int(result["corr"][0].max()),
                "drift": drift,
            }
    return {"window": None, "drift": drift}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", default="1000,4000,16000", help="approach lengths in windows")
    parser.add_argument("--rates", default="0,1,65535", help="BASE_RATE values")
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()

    print("windows  seconds  BASE_RATE  found in window  height  peak corr  baseline drift")
    for windows in [int(w) for w in args.windows.split(",")]:
        for rate in [int(r) for r in args.rates.split(",")]:
            outcome = approach(windows, rate, args.seed)
            seconds = windows * panel.WINDOW * panel.SAMPLE_PERIOD
            if outcome["window"] is None:
                print(f"{windows:7d}  {seconds:7.2f}  {rate:9d}  {'never':>15}  {'':6}  {'':9}  {outcome['drift']:14.1f}")
            else:
                print(f"{windows:7d}  {seconds:7.2f}  {rate:9d}  {outcome['window']:15d}  "
                      f"{outcome['height']:6.2f}  {outcome['peak']:9d}  {outcome['drift']:14.1f}")


if __name__ == "__main__":
    main()

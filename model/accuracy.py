"""Accuracy of the fixed-point chain against the panel model's pen poses."""

import argparse

import numpy as np

import chain
import make_cases
import panel

HEIGHTS = [1.5, 2.5, 4.0]
TILTS = [0, 15, 30, 45, 60]


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def wrap_degrees(angle):
    return (angle + 180.0) % 360.0 - 180.0


def exact_magnitude(i_sum, q_sum):
    m = np.sqrt(i_sum.astype(float) ** 2 + q_sum.astype(float) ** 2)
    return np.minimum(m.astype(np.int64) >> 10, chain.MAG_MAX)


def poses(rng, per_group, edge):
    """Random pen poses: every height with every tilt, positions inside the panel or at an edge."""
    chosen = []
    for height in HEIGHTS:
        for tilt in TILTS:
            for _ in range(per_group):
                if edge:
                    x = rng.choice([rng.uniform(0.0, 2.5), rng.uniform(28.5, 31.0)])
                    y = rng.uniform(3.0, 28.0)
                else:
                    x, y = rng.uniform(3.0, 28.0, 2)
                chosen.append((x, y, height, tilt, rng.uniform(0.0, 360.0)))
    order = rng.permutation(len(chosen))
    return [chosen[k] for k in order]


def held_poses(first, *pose_list):
    """Window 0 holds FIRST, and window w holds pose w, from the window's first sample."""
    frames = [(0.0, *first), (1.0, *first)]
    for w, pose in enumerate(pose_list, start=1):
        frames += [(w + 1e-6, *pose), (w + 1.0, *pose)]
    return make_cases.keys(*frames)


def measure(pose_list, config):
    board = panel.Panel(config)
    motion = held_poses((16.0, 16.0, make_cases.FAR, 0, 0), *pose_list)
    stream = panel.Stream(board, motion, [(0, make_cases.TIP_FREQ, make_cases.RING_FREQ)])
    model = chain.Chain()
    for address, data in make_cases.trim_writes(board.trims()):
        model.write(address, data)

    rows = []
    for w in range(len(pose_list) + 1):
        result = model.run([stream.sweeps(w * panel.SWEEPS_PER_WINDOW, panel.SWEEPS_PER_WINDOW)])[0]
        if w == 0:
            continue
        truth = stream.truth(result["first_sample"], result["last_sample"])
        words = result["report"]
        flags = (words[0] >> 8) & 0xFF
        _, ring = panel.electrodes(board.config, truth["x"], truth["y"], truth["height"],
                                   truth["tilt"], truth["azimuth"])
        rows.append({
            "height": truth["height"],
            "tilt": truth["tilt"],
            "found": flags & 0x0F == 0x0F,
            "angles": bool(flags & 0x20),
            "tip": np.hypot(signed16(words[1] >> 16) / 256 - truth["x"],
                            signed16(words[1] & 0xFFFF) / 256 - truth["y"]),
            "ring": np.hypot(signed16(words[2] >> 16) / 256 - ring[0],
                             signed16(words[2] & 0xFFFF) / 256 - ring[1]),
            "tilt_error": (words[7] >> 16) * 360.0 / 65536 - truth["tilt"],
            "azimuth_error": wrap_degrees((words[7] & 0xFFFF) * 360.0 / 65536 - truth["azimuth"]),
        })
    return rows


def summary(values):
    values = np.abs(np.asarray(values))
    if values.size == 0:
        return "       -"
    return f"{np.sqrt(np.mean(values ** 2)):6.2f} {np.percentile(values, 95):6.2f} {values.max():6.2f}"


def table(rows, key, groups, label):
    print(f"{label:>8}  {'poses':>5}  {'tip pitch rms p95 max':>21}  {'ring pitch rms p95 max':>22}  "
          f"{'tilt deg rms p95 max':>20}  {'azimuth deg rms p95 max':>23}")
    for group in groups:
        chosen = [r for r in rows if abs(r[key] - group) < 1e-6 and r["found"]]
        tilted = [r for r in chosen if r["tilt"] >= 15]
        print(f"{group:8.1f}  {len(chosen):5d}  {summary([r['tip'] for r in chosen]):>21}  "
              f"{summary([r['ring'] for r in chosen]):>22}  {summary([r['tilt_error'] for r in chosen]):>20}  "
              f"{summary([r['azimuth_error'] for r in tilted]):>23}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--per-group", type=int, default=40, help="poses for each height and tilt")
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--edge", action="store_true", help="put the tip within 2.5 pitches inside the first or last X line")
    parser.add_argument("--background", type=float, default=panel.PanelConfig.background_max,
                        help="largest background amplitude, counts (the smallest is a quarter of it)")
    parser.add_argument("--noise", type=float, default=panel.PanelConfig.noise_sigma, help="noise rms, counts")
    parser.add_argument("--exact-magnitude", action="store_true", help="replace the magnitude approximation")
    args = parser.parse_args()

    if args.exact_magnitude:
        chain.magnitude = exact_magnitude
    rng = np.random.default_rng(args.seed)
    config = panel.PanelConfig(seed=args.seed, background_min=args.background / 4,
                               background_max=args.background, noise_sigma=args.noise)
    rows = measure(poses(rng, args.per_group, args.edge), config)
    missed = sum(not r["found"] for r in rows)
    print(f"{len(rows)} poses, {missed} with an electrode not found on an axis, "
          f"background {config.background_min:g} to {config.background_max:g}, noise {config.noise_sigma:g}"
          + (", exact magnitude" if args.exact_magnitude else ""))
    table(rows, "height", HEIGHTS, "height")
    table(rows, "tilt", TILTS, "tilt")


if __name__ == "__main__":
    main()

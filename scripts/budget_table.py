#!/usr/bin/env python3
"""Mean memory budget over the workload logs of several seeds."""

import sys

GOAL = 2.5
FRAME = 565.0
WINDOWED = {"tag_lookups", "score_banks"}
ORDER = ["token_ports", "arc_pairs", "tag_lookups", "read_channel", "score_banks", "lanes"]
TITLES = {
    "token_ports": "token bank ports (8 macros)",
    "arc_pairs": "arc macro pair ports (2 pairs)",
    "tag_lookups": "emitting tag lookups (walk window)",
    "read_channel": "read channel lines",
    "score_banks": "score bank reads (walk window)",
    "lanes": "lane relaxations",
}


def read_log(path):
    loads = {}
    run = None
    model = None
    with open(path) as log:
        for line in log:
            words = line.split()
            if line.startswith("budget load ") and len(words) == 6:
                loads[words[2]] = (float(words[3]), float(words[4]))
            elif line.startswith("budget run "):
                run = dict(zip(words[2::2], words[3::2]))
            elif line.startswith("FIGURE relax_model "):
                model = float(words[2])
    missing = [name for name in ORDER if name not in loads]
    if missing or run is None or model is None:
        raise ValueError(f"{path}: no budget lines for {', '.join(missing) or 'the run or relax_model'}")
    run["goal_frame"] = f"{model / float(run['frames']) / GOAL:.1f}"
    return loads, run


# capacity in the frame that the goal allows, from the one at 565 cycles
def at_goal(name, capacity, run):
    goal = float(run["goal_frame"])
    if name in WINDOWED:
        window = float(run["window_565"])
        return capacity * (window + goal - FRAME) / window
    return capacity * goal / FRAME


def main(paths):
    if not paths:
        print("FAIL budget table: no logs given")
        return 1
    try:
        logs = [read_log(path) for path in paths]
    except (OSError, ValueError) as error:
        print(f"FAIL budget table: {error}")
        return 1

    count = len(logs)
    seeds = " ".join(run["seed"] for _, run in logs)
    lanes = {run["lanes"] for _, run in logs}
    print(f"budget over seeds {seeds}, LANES {', '.join(sorted(lanes))}, mean per frame of the measured frames")
    print(f"{'resource':36s} {'capacity at 565':>16s} {'demand a frame':>15s} {'load':>7s}"
          f" {'capacity at goal':>17s} {'load':>7s}")
    for name in ORDER:
        capacity = sum(loads[name][0] for loads, _ in logs) / count
        demand = sum(loads[name][1] for loads, _ in logs) / count
        goal = sum(at_goal(name, loads[name][0], run) for loads, run in logs) / count
        print(f"{TITLES[name]:36s} {capacity:16.1f} {demand:15.1f} {100.0 * demand / capacity:6.1f}%"
              f" {goal:17.1f} {100.0 * demand / goal:6.1f}%")
    for key in ["cycles", "goal_frame", "window", "window_565", "hit", "present", "latency", "outstanding", "most"]:
        values = [float(run[key].rstrip("%")) for _, run in logs]
        print(f"{key:36s} mean {sum(values) / count:.1f}, seeds {' '.join(run[key] for _, run in logs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

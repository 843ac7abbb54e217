# ------------------------------------------------------------------
# workload_saving.py   Workload power of a layout against an earlier one
# ------------------------------------------------------------------

# Reads the power ratio's folders of two layouts, each with its passing
# workload and virus runs, and fails unless the new layout's workload
# power lies at least the given share below the earlier one's. Both runs
# must pass the power ratio's own checks of activity and parasitics.

import argparse
import sys
from pathlib import Path

from power_ratio import Unusable, measure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="power folder of the earlier layout")
    parser.add_argument("--after", type=Path, required=True, help="power folder of the new layout")
    parser.add_argument("--saving", type=float, required=True, help="least saving, as a share (0.05 for 5%%)")
    options = parser.parse_args()
    try:
        before = measure("workload", options.before)["total"]
        after = measure("workload", options.after)["total"]
        virus = measure("virus", options.after)["total"]
    except (Unusable, ValueError) as problem:
        print(f"WORKLOAD SAVING FAIL: {problem}")
        return 1
    if before <= 0.0:
        print(f"WORKLOAD SAVING FAIL: the earlier workload power {before} W is not positive")
        return 1
    saving = 1.0 - after / before
    bound = before * (1.0 - options.saving)
    print(f"WORKLOAD SAVING before {before * 1e3:.3f} mW ({options.before}), after {after * 1e3:.3f} mW "
          f"({options.after}), saving {saving:.2%}, at least {options.saving:.2%} ({bound * 1e3:.3f} mW); "
          f"virus after {virus * 1e3:.3f} mW")
    if saving < options.saving:
        print(f"WORKLOAD SAVING FAIL: {saving:.2%} is below {options.saving:.2%}, "
              f"{(after - bound) * 1e3:.3f} mW over the bound")
        return 1
    print("WORKLOAD SAVING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

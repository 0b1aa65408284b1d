"""Print the sign-off's [power] workload of a configuration, following its include."""

import sys
import tomllib


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"{path} cannot be read: {error}")


def workload(path, seen):
    if path in seen:
        sys.exit(f"{path} includes itself")
    config = load(path)
    found = config.get("power", {}).get("workload")
    if found is not None:
        return found
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        found = workload(name, seen | {path})
        if found is not None:
            return found
    return None


def main(path):
    found = workload(path, set())
    if not isinstance(found, str) or not found:
        sys.exit(f"{path} gives no [power] workload, neither itself nor through its include")
    print(found)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_workload.py CONFIG")
    main(sys.argv[1])

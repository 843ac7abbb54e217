# ------------------------------------------------------------------
# release_defs.py   Final DEFs of the releases against committed sums
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path

RELEASE_DEFS = ("build/tfe/final.def", "build/tfe-eco/final.def", "build/tfe-lp/final.def")
SUM_LINE     = re.compile(r"^([0-9a-f]{32}) [ *](\S.*)$")


class Unusable(Exception):
    pass


# ---------------- Committed sums
def read_sums(path):
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    sums = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SUM_LINE.match(line)
        if not match:
            raise Unusable(f"{path} line {number} is not an md5sum line")
        digest, name = match.groups()
        if name.startswith("/") or ".." in Path(name).parts:
            raise Unusable(f"{path} line {number} names {name}, not a path inside the repository")
        if name in sums:
            raise Unusable(f"{path} lists {name} twice")
        sums[name] = digest
    for name in RELEASE_DEFS:
        if name not in sums:
            raise Unusable(f"{path} has no sum for {name}")
    return sums


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    options = parser.parse_args()

    try:
        sums = read_sums(options.sums)
    except (Unusable, OSError, UnicodeDecodeError) as problem:
        print(f"RELEASE DEFS FAIL: {problem}")
        return 1

    failures = []
    found = []
    for name, expected in sums.items():
        path = options.root / name
        if not path.is_file():
            failures.append(f"{name} is missing under {options.root}")
            continue
        try:
            actual = md5(path)
        except OSError as problem:
            failures.append(f"{name} cannot be read ({problem.strerror})")
            continue
        if actual != expected:
            failures.append(f"{name} has sum {actual}, committed {expected}")
        found.append(f"{name} {actual}")

    if failures:
        print(f"RELEASE DEFS FAIL: {', '.join(failures)}")
        return 1
    print(f"RELEASE DEFS PASS: {', '.join(found)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

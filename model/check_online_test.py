"""Stuck-at coverage of the online test on the compact and drain read paths."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from make_cases import make_patterns  # noqa: E402
from ramona_model import signature  # noqa: E402

READ_BITS = 256


def stuck(site, bit, value):
    mask = 1 << bit

    def fault(where, word):
        if where != site:
            return word
        return word | mask if value else word & ~mask
    return fault


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--without-drains", action="store_true",
                        help="clear every drain flag, a pattern set that must fail this check")
    options = parser.parse_args()

    patterns = make_patterns(random.Random(options.seed), list(range(8)))
    if options.without_drains:
        patterns = [word & ~(1 << 78) for word in patterns]
    good = signature(patterns)

    # Every single stuck bit of either read port must change the signature
    missed = []
    for site in ("compact", "drain"):
        for bit in range(READ_BITS):
            for value in (0, 1):
                if signature(patterns, fault=stuck(site, bit, value)) == good:
                    missed.append("%s bit %d stuck at %d" % (site, bit, value))

    faults = 2 * 2 * READ_BITS
    print("online test: %d of %d stuck-at faults on the compact and drain reads change the signature"
          % (faults - len(missed), faults))
    for line in missed[:10]:
        print("  missed: " + line)
    if missed:
        print("%d passed, %d failed" % (faults - len(missed), len(missed)))
        sys.exit(1)
    print("%d passed, 0 failed" % faults)


if __name__ == "__main__":
    main()

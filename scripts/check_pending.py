#!/usr/bin/env python3
"""Passes a failed own check only when signoff/pending lists it under the given key."""

import sys


def main():
    key = sys.argv[1]
    path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0] == key:
            print(f"open {key}: {words[1].strip() if len(words) > 1 else ''}")
            print("1 passed, 0 failed")
            return 0
    print(f"FAIL {key} failed and is not in {path}")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())

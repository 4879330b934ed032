"""Escape rate of the reassembly tiling test for a same-length duplicate.

For every fragment length of 8 to 4,088 bytes (and four common MTU payloads) and every datagram of 3 to 44
fragments, a duplicate of fragment i standing in for a missing fragment j of the same length escapes the test
when both add the same H(end) - H(start). Prints the share of such pairs that escape.
"""
import sys

from model.ref.hashes import MASK16, mix16


def escape_rate(mix):
    escapes = 0
    pairs = 0
    for length in list(range(8, 4096, 8)) + [1480, 1448, 1232, 1472]:
        for count in range(3, 45):
            if count * length > 65535:
                break
            steps = [(mix((i + 1) * length) - mix(i * length)) & MASK16 for i in range(count)]
            for i in range(count - 1):
                for j in range(count - 1):
                    if i != j:
                        pairs += 1
                        escapes += steps[i] == steps[j]
    return escapes, pairs


def main():
    print("counting duplicate and missing fragment pairs")
    escapes, pairs = escape_rate(mix16)
    rate = 100.0 * escapes / pairs
    print(f"FIGURE tiling_escape_pct {rate:.4f} ({escapes} of {pairs} pairs)")
    return 0 if rate < 0.1 else 1


if __name__ == "__main__":
    sys.exit(main())

# Generated directed cases

import argparse
import os

from .hashes import context_tag
from .params import CONTEXTS, FRAGMENT_ENTRIES, FRAGMENT_RESERVE


def distinct_keys(tunnel, first_id, count, taken=()):
    """Fragment IDs of one tunnel whose context tags differ from each other and from taken."""
    tags = set(taken)
    keys = []
    frag_id = first_id
    while len(keys) < count:
        tag = context_tag(tunnel, frag_id)
        if tag not in tags:
            tags.add(tag)
            keys.append(frag_id)
        frag_id += 1
    return keys, tags


def clash(tunnel, frag_id, other_tunnel):
    tag = context_tag(tunnel, frag_id)
    candidate = 0x10000
    while context_tag(other_tunnel, candidate) != tag:
        candidate += 1
    return candidate


def fragment(sa, seq, tunnel, frag_id, offset, length, more, passed, status):
    return f"F {sa:03x} {seq:08x} {tunnel:03x} {frag_id:08x} {offset:x} {length:x} {more} {passed} {status}"


def context_full():
    admitted = FRAGMENT_ENTRIES - FRAGMENT_RESERVE
    lines = [f"# Review 2 and 3: of {FRAGMENT_ENTRIES} open first fragments, {admitted} are admitted in their own "
             f"contexts and {FRAGMENT_RESERVE} are FRAG_FULL at once; a packet after them is tested at once",
             "G 2000", "I 0f0 1000000000000100"]
    keys, tags = distinct_keys(0x020, 0x1000, FRAGMENT_ENTRIES)
    for n, frag_id in enumerate(keys):
        lines.append(fragment(0x0f0, 0x101 + n, 0x020, frag_id, 0, 0x5b8, 1, 1, 7 if n < admitted else 9))
    lines.append(f"# {admitted} entries are held and {FRAGMENT_RESERVE} kept back, with "
                 f"{CONTEXTS - admitted} context rows free: a fragment of an open datagram and a new datagram "
                 "are FRAG_FULL")
    lines.append(fragment(0, 0, 0x020, keys[5], 0xb7, 0x40, 0, 1, 9))
    new, _ = distinct_keys(0x021, 0x1000, 1, tags)
    lines.append(fragment(0x0f0, 0x400, 0x021, new[0], 0, 0x5b8, 1, 1, 9))
    lines.append("D 30")
    lines.append(fragment(0x0f0, 0x401, 0x021, new[0], 0, 0x5b8, 1, 1, 9))
    lines.append("# A packet takes a kept-back entry and does not wait: its replay 60 cycles later is dropped at "
                 "the test")
    lines.append("P 0f0 00000500 1 0")
    lines.append("D 60")
    lines.append("P 0f0 00000500 1 2")
    lines.append("# Age everything out, then a datagram completes again")
    lines += ["G 1", "A 6000"]
    lines.append(fragment(0x0f0, 0x402, 0x022, 0x77, 0, 0x5b8, 1, 1, 0))
    lines.append(fragment(0, 0, 0x022, 0x77, 0xb7, 0x40, 0, 1, 0))
    return lines


def fragment_full(packets=8):
    lines = [f"# FRAG_FULL with free context rows: fragments are admitted only while more than "
             f"{FRAGMENT_RESERVE} entries are free, counting those held by {packets} packets in flight",
             "G 2000", "I 0f1 1000000000000100"]
    admitted = FRAGMENT_ENTRIES - FRAGMENT_RESERVE
    pairs = (admitted - packets) // 2
    refused = FRAGMENT_RESERVE // 2
    later = packets // 2
    keys, tags = distinct_keys(0x030, 0x2000, pairs + refused + later)
    lines.append(f"# The completions of {packets} packets are held until a packet after the fragments is "
                 "dispatched, so each holds its entry meanwhile")
    lines.append(f"H {packets + 1:x}")
    for n in range(packets):
        lines.append(f"P 0f1 {0x201 + n:08x} 1 0")
    lines.append(f"# {pairs} datagrams of two open fragments take {2 * pairs} entries, and the "
                 f"{2 * refused} fragments after them are FRAG_FULL at once")
    for n, frag_id in enumerate(keys[:pairs + refused]):
        status = 7 if n < pairs else 9
        lines.append(fragment(0x0f1, 0x101 + n, 0x030, frag_id, 0, 0x5b8, 1, 1, status))
        lines.append(fragment(0, 0, 0x030, frag_id, 0xb7, 0x5b8, 1, 1, status))
    lines.append("# A packet needs one entry, and its dispatch returns the held completions")
    lines.append(f"P 0f1 {0x201 + packets:08x} 1 0")
    lines.append("D 500")
    lines.append(f"# The packets have left: their {packets} entries go to {later} more datagrams, and then "
                 "the reserve holds again")
    for n, frag_id in enumerate(keys[pairs + refused:]):
        lines.append(fragment(0x0f1, 0x181 + n, 0x030, frag_id, 0, 0x5b8, 1, 1, 7))
        lines.append(fragment(0, 0, 0x030, frag_id, 0xb7, 0x5b8, 1, 1, 7))
    lines.append(f"# A new datagram and a fragment of an open one both find no entry, with "
                 f"{CONTEXTS - pairs - later} context rows free")
    new, _ = distinct_keys(0x031, 0x2000, 1, tags)
    lines.append(fragment(0x0f1, 0x300, 0x031, new[0], 0, 0x5b8, 1, 1, 9))
    lines.append(fragment(0, 0, 0x030, keys[100], 0x16e, 0x40, 0, 1, 9))
    lines += ["G 1", "A 6000"]
    lines.append(fragment(0x0f1, 0x301, 0x032, 0x78, 0, 0x5b8, 1, 1, 0))
    lines.append(fragment(0, 0, 0x032, 0x78, 0xb7, 0x40, 0, 1, 0))
    return lines


def tag_clash():
    lines = ["# Review 3: a fragment whose tag matches a live context of another key is CTX_FULL, "
             "and that context is untouched",
             "I 0f2 1000000000000100"]
    x_id = 0x4321
    y_id = clash(0x040, x_id, 0x041)
    z_id = clash(0x040, x_id, 0x7ff)
    lines.append(fragment(0x0f2, 0x101, 0x040, x_id, 0, 0x5b8, 1, 1, 0))
    lines.append(fragment(0x0f2, 0x102, 0x041, y_id, 0, 0x5b8, 1, 1, 10))
    lines.append(fragment(0, 0, 0x7ff, z_id, 0xb7, 0x40, 0, 1, 10))
    lines.append(fragment(0, 0, 0x040, x_id, 0xb7, 0x40, 0, 1, 0))
    lines.append("# Once the first datagram has completed, the other key gets the tag")
    lines.append(fragment(0, 0, 0x041, y_id, 0xb7, 0x40, 0, 1, 0))
    lines.append(fragment(0x0f2, 0x102, 0x041, y_id, 0, 0x5b8, 1, 1, 0))
    return lines


def age_race(count=64, first_gap=300, spacing=7):
    lines = ["# R10: last fragments reach their rows across the sweep's second visit; either outcome, "
             "each buffer released once",
             "I 0f3 1000000000000100"]
    keys, _ = distinct_keys(0x050, 0x3000, count)
    for n, frag_id in enumerate(keys):
        lines.append(fragment(0x0f3, 0x101 + n, 0x050, frag_id, 0, 0x5b8, 1, 1, "0/7"))
    lines.append(f"A {first_gap}")
    for n, frag_id in enumerate(keys):
        if n:
            lines.append(f"D {spacing - 1}")
        lines.append(fragment(0, 0, 0x050, frag_id, 0xb7, 0x40, 0, 1, "0/7"))
    return lines


CASES = {
    "review2_context_full.case": context_full,
    "frag_full_free_rows.case": fragment_full,
    "review3_tag_clash.case": tag_clash,
    "r10_age_race.case": age_race,
}


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.ref.make_cases")
    parser.add_argument("directory", nargs="?", default="tests/cases")
    args = parser.parse_args()
    for name, build in CASES.items():
        path = os.path.join(args.directory, name)
        with open(path, "w") as stream:
            stream.write("\n".join(build()) + "\n")
        print(f"wrote {path}")


if __name__ == "__main__":
    main()

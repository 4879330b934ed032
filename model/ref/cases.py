# Directed case reader

from dataclasses import dataclass

from . import params as P
from .slice import Descriptor

PACKET_LENGTH = 0x40


class CaseError(Exception):
    pass


@dataclass
class Step:
    kind: str
    line: int
    text: str
    descriptor: Descriptor = None
    passed: int = 0
    expected: tuple = ()
    value: int = 0
    data: int = 0


def parse_status(token, where):
    codes = []
    for part in token.split("/"):
        if not part.isdigit() or int(part) >= len(P.STATUS_NAMES):
            raise CaseError(f"{where}: bad status '{token}'")
        codes.append(int(part))
    return tuple(codes)


def parse_bit(token, where):
    if token not in ("0", "1"):
        raise CaseError(f"{where}: expected 0 or 1, got '{token}'")
    return int(token)


def hex_field(token, width, where):
    try:
        value = int(token, 16)
    except ValueError:
        raise CaseError(f"{where}: bad hex number '{token}'") from None
    if value >> width:
        raise CaseError(f"{where}: '{token}' is wider than {width} bits")
    return value


def decimal(token, where):
    if not token.isdigit():
        raise CaseError(f"{where}: bad decimal number '{token}'")
    return int(token)


ARITY = {"I": 2, "P": 4, "F": 9, "H": 1, "D": 1, "A": 1, "G": 1}


def read_case(path):
    steps = []
    title = None
    handle = 0
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            text = raw.strip()
            where = f"{path}:{number}"
            if not text:
                continue
            if text.startswith("#"):
                if title is None:
                    title = text.lstrip("#").strip()
                continue
            tokens = text.split()
            kind = tokens[0]
            if kind not in ARITY:
                raise CaseError(f"{where}: unknown directive '{kind}'")
            if len(tokens) != ARITY[kind] + 1:
                raise CaseError(f"{where}: '{kind}' takes {ARITY[kind]} fields")
            args = tokens[1:]
            step = Step(kind, number, text)

            if kind == "I":
                step.value = hex_field(args[0], 11, where)
                step.data = hex_field(args[1], 64, where)
                if step.data >> 61:
                    raise CaseError(f"{where}: valid and gen must be given as zero")
            elif kind == "P":
                handle += 1
                step.descriptor = Descriptor(handle=handle, length=PACKET_LENGTH,
                                             sa=hex_field(args[0], 11, where),
                                             seq=hex_field(args[1], 32, where))
                step.passed = parse_bit(args[2], where)
                step.expected = parse_status(args[3], where)
            elif kind == "F":
                handle += 1
                offset = hex_field(args[4], 13, where)
                more = parse_bit(args[6], where)
                if offset == 0 and not more:
                    raise CaseError(f"{where}: offset 0 without more fragments is not a fragment")
                step.descriptor = Descriptor(handle=handle, frag=1, more=more, offset=offset,
                                             length=hex_field(args[5], 16, where),
                                             sa=hex_field(args[0], 11, where),
                                             seq=hex_field(args[1], 32, where),
                                             tunnel=hex_field(args[2], 12, where),
                                             frag_id=hex_field(args[3], 32, where))
                step.passed = parse_bit(args[7], where)
                step.expected = parse_status(args[8], where)
            elif kind == "H":
                step.value = hex_field(args[0], 8, where)
            else:
                step.value = decimal(args[0], where)
            steps.append(step)
    if title is None:
        raise CaseError(f"{path}: no title comment")
    return title, steps

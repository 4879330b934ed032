# Anti-replay rules

from . import params as P

W = P.WINDOW_BITS
MASK32 = 0xFFFFFFFF
TOP_MASK = (1 << P.TOP_BITS) - 1
GEN_MASK = (1 << P.GEN_BITS) - 1


class HighWater:
    __slots__ = ("top", "esn", "valid", "gen")

    def __init__(self, top=0, esn=0, valid=0, gen=0):
        self.top = top
        self.esn = esn
        self.valid = valid
        self.gen = gen

    @classmethod
    def from_row(cls, row):
        return cls(top=row & TOP_MASK, esn=(row >> 60) & 1, valid=(row >> 61) & 1, gen=(row >> 62) & 3)

    def row(self):
        return (self.top & TOP_MASK) | (self.esn << 60) | (self.valid << 61) | (self.gen << 62)


def infer(hw, seq):
    """Return the 64-bit number for the 32-bit field, or None when it lies before zero."""
    seq &= MASK32
    if not hw.esn:
        return seq
    top_lo = hw.top & MASK32
    top_hi = hw.top >> 32
    if top_lo >= W - 1:
        high = top_hi if seq >= top_lo - W + 1 else top_hi + 1
    else:
        if seq >= ((top_lo - W + 1) & MASK32):
            high = top_hi - 1
        else:
            high = top_hi
    # A borrow below high half zero names a number before zero, which is too old
    if high < 0:
        return None
    return (high << 32) | seq


def window_test(hw, window, number):
    """True when the number passes the window test."""
    if number is None:
        return False
    top = hw.top
    if number == 0 and top == 0:
        return False
    if number > top:
        return True
    if number <= top - W:
        return False
    return not (window >> (number % W)) & 1


def window_update(hw, window, number):
    """Return the new window after a passed re-test; the caller checks the test first."""
    top = hw.top
    if number > top:
        if number - top >= W:
            window = 0
        else:
            for n in range(top + 1, number):
                window &= ~(1 << (n % W))
        hw.top = number & TOP_MASK
    window |= 1 << (number % W)
    return window


class SaTable:
    def __init__(self, rows=P.SA_ROWS):
        self.high_water = [HighWater() for _ in range(rows)]
        self.window = [0] * rows

    def install(self, row, data):
        old = self.high_water[row]
        new = HighWater.from_row(data)
        new.valid = 1
        new.gen = (old.gen + 1) & GEN_MASK
        self.high_water[row] = new
        self.window[row] = 0
        return new.row()

    def read(self, row):
        return self.high_water[row].row()

    def test(self, row, seq):
        """Return (status or None, number, gen) for a packet at the test."""
        hw = self.high_water[row]
        if not hw.valid:
            return P.NO_SA, None, hw.gen
        number = infer(hw, seq)
        if not window_test(hw, self.window[row], number):
            return P.REPLAY, number, hw.gen
        return None, number, hw.gen

    def update(self, row, number, gen, passed):
        """Return the release status of a completion."""
        if not passed:
            return P.INTEGRITY
        hw = self.high_water[row]
        if not hw.valid or hw.gen != gen:
            return P.STALE_SA
        if not window_test(hw, self.window[row], number):
            return P.REPLAY_LATE
        self.window[row] = window_update(hw, self.window[row], number)
        return P.DECRYPTED

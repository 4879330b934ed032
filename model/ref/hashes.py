# Ntcheu-RFE hash functions

MASK16 = 0xFFFF


def mix16(x):
    x &= MASK16
    x ^= x >> 8
    x = (x * 0x9E37) & MASK16
    x ^= x >> 7
    x = (x * 0x2A6B) & MASK16
    return x ^ (x >> 8)


def context_tag(tunnel, frag_id):
    # XOR of the ID's three 12-bit fields and the tunnel index with its halves swapped; the context row keeps
    # the tunnel and ID bits 31:12, so tag and row together give the whole key
    frag_id &= 0xFFFFFFFF
    tunnel &= 0xFFF
    swapped = ((tunnel & 0x3F) << 6) | (tunnel >> 6)
    return (frag_id & 0xFFF) ^ ((frag_id >> 12) & 0xFFF) ^ (frag_id >> 24) ^ swapped


def toeplitz_slice(key98, src, dst):
    # Input bit x[0] is dst[47], x[95] is src[0]; key bit 97 is the first key bit
    x = ((dst & ((1 << 48) - 1)) << 48) | (src & ((1 << 48) - 1))
    result = 0
    for i in range(3):
        bit = 0
        for j in range(96):
            if (x >> (95 - j)) & 1 and (key98 >> (97 - i - j)) & 1:
                bit ^= 1
        result |= bit << i
    return result

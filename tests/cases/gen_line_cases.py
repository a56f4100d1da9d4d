#!/usr/bin/env python3
# a second implementation of the code, the transcoding and the scrambler, kept apart from
# model/pcs_model_pkg.sv, whose vectors tb/pcs_model_tb.sv checks the model against

import os

HERE = os.path.dirname(os.path.abspath(__file__))
FIELD_POLY = 0x409
N = 544
K = 514
PARITY = 30

BLOCK_TYPES = {0x1: 0xE1, 0x2: 0xD2, 0x3: 0x33, 0x4: 0xB4, 0x5: 0x55, 0x6: 0x66, 0x7: 0x87,
               0x8: 0x78, 0x9: 0x99, 0xA: 0xAA, 0xB: 0x4B, 0xC: 0xCC, 0xD: 0x2D, 0xE: 0x1E,
               0xF: 0xFF}


class Lcg:
    def __init__(self, seed):
        self.state = seed & (2**64 - 1)

    def next(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) % 2**64
        return self.state >> 11

    def bits(self, count):
        value = 0
        for _ in range((count + 52) // 53):
            value = (value << 53) | self.next()
        return value & ((1 << count) - 1)


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= FIELD_POLY
    return product


def gf_pow(a, n):
    result = 1
    for _ in range(n):
        result = gf_mul(result, a)
    return result


ALPHA = [gf_pow(2, i) for i in range(1023)]


def generator():
    poly = [1]
    for j in range(PARITY):
        shifted = [0] + poly
        scaled = [gf_mul(c, ALPHA[j]) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


GENERATOR = generator()


def encode(message):
    # long division, coefficients highest degree first
    remainder = list(message) + [0] * PARITY
    top = GENERATOR[::-1]
    for i in range(K):
        factor = remainder[i]
        if factor:
            for j in range(PARITY + 1):
                remainder[i + j] ^= gf_mul(factor, top[j])
    return list(message) + remainder[K:]


def syndromes(word):
    result = []
    for j in range(PARITY):
        total = 0
        for k, symbol in enumerate(word):
            total ^= gf_mul(symbol, ALPHA[(j * (N - 1 - k)) % 1023])
        result.append(total)
    return result


class Scrambler:
    def __init__(self, state):
        self.line = [(state >> i) & 1 for i in range(58)]

    def state(self):
        return sum(bit << i for i, bit in enumerate(self.line))

    def push(self, bit):
        self.line = [bit] + self.line[:57]

    def scramble(self, bit):
        out = bit ^ self.line[38] ^ self.line[57]
        self.push(out)
        return out

    def descramble(self, bit):
        out = bit ^ self.line[38] ^ self.line[57]
        self.push(bit)
        return out


def payload_bits(block):
    return [(block >> (2 + i)) & 1 for i in range(64)]


def transmit_slot(blocks, scrambler, invalid):
    lines = [[scrambler.scramble(bit) for bit in payload_bits(block)] for block in blocks]
    data = [(block & 3) == 2 for block in blocks]
    slot = []
    if all(data) and not invalid:
        slot.append(1)
        for line in lines:
            slot += line
    else:
        slot.append(0)
        slot += [1] * 4 if invalid else [int(flag) for flag in data]
        first = 0 if invalid else data.index(False)
        for j, line in enumerate(lines):
            slot += line[:4] + line[8:] if j == first else line
    assert len(slot) == 257
    return slot


def receive_slot(slot, scrambler):
    blocks = []
    if slot[0]:
        for j in range(4):
            bits = [scrambler.descramble(bit) for bit in slot[1 + 64 * j:65 + 64 * j]]
            blocks.append(pack_block(bits, 0b10))
        return blocks
    flags = slot[1:5]
    invalid = all(flags)
    first = 0 if invalid else flags.index(0)
    stream = iter(slot[5:])
    for j in range(4):
        bits = []
        for i in range(64):
            if j == first and 4 <= i < 8:
                low = sum(bits[b] << b for b in range(4))
                high = BLOCK_TYPES.get(low, 0) >> 4
                bit = (high >> (i - 4)) & 1
                scrambler.push(bit ^ scrambler.line[38] ^ scrambler.line[57])
                bits.append(bit)
            else:
                bits.append(scrambler.descramble(next(stream)))
        sync = 0b11 if invalid else (0b10 if flags[j] else 0b01)
        blocks.append(pack_block(bits, sync))
    return blocks


def pack_block(bits, sync):
    return sync | sum(bit << (2 + i) for i, bit in enumerate(bits))


def random_block(rng, data):
    payload = rng.bits(64)
    if data:
        return (payload << 2) | 0b10
    low = 1 + rng.next() % 15
    payload = (payload & ~0xFF) | BLOCK_TYPES[low]
    return (payload << 2) | 0b01


def write(name, values, digits):
    with open(os.path.join(HERE, name), "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    rng = Lcg(2024)

    # codewords and received words with their syndromes
    codewords = []
    received = []
    for case in range(6):
        message = [rng.next() % 1024 for _ in range(K)]
        word = encode(message)
        assert syndromes(word) == [0] * PARITY
        codewords += word
        errors = [3, 15, 16, 1, 0, 40][case]
        noisy = list(word)
        for position in sorted({rng.next() % N for _ in range(errors)}):
            noisy[position] ^= 1 + rng.next() % 1023
        received += noisy + syndromes(noisy)
    write("rs_codewords.hex", codewords, 3)
    write("rs_received.hex", received, 3)

    # slots, from a known scrambler state, with every slot kind
    start = rng.bits(58)
    transmit = Scrambler(start)
    receive = Scrambler(start)
    kinds = [(True, True, True, True), (False, True, True, True), (True, True, False, False),
             (False, False, False, False), (True, True, True, False), (True, True, True, True)]
    invalids = [False, False, False, False, False, True]
    blocks_in = []
    slots = []
    blocks_out = []
    for kind, invalid in zip(kinds, invalids):
        blocks = [random_block(rng, data) for data in kind]
        slot = transmit_slot(blocks, transmit, invalid)
        blocks_in += blocks
        slots.append(sum(bit << i for i, bit in enumerate(slot)))
        blocks_out += receive_slot(slot, receive)
    write("transcode_state.hex", [start], 15)
    write("transcode_blocks.hex", blocks_in, 17)
    write("transcode_slots.hex", slots, 65)
    write("transcode_received.hex", blocks_out, 17)


if __name__ == "__main__":
    main()
